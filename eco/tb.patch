--- a/tb/ldpc_decoder_tb.sv
+++ b/tb/ldpc_decoder_tb.sv
@@ -15,7 +15,11 @@
 
   localparam logic [31:0] CONFIG_RESET = 32'h0001_0601;
   localparam logic [31:0] CONFIG_BITS = 32'h0001_0F03;
+  localparam logic [31:0] STATUS_BITS = 32'h0000_0003;
+  localparam logic [31:0] STATUS_DROPPED = 32'h0000_0001;
+  localparam logic [31:0] STATUS_FAILED = 32'h0000_0002;
   localparam logic [7:0] ADDR_CONFIG = 8'h00;
+  localparam logic [7:0] ADDR_STATUS = 8'h04;
   localparam logic [7:0] ADDR_FRAMES_OUT = 8'h10;
   localparam logic [7:0] ADDR_FRAMES_FAILED = 8'h14;
   localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h18;
@@ -472,6 +476,7 @@
   int model_frames_failed;
   int model_frames_dropped;
   longint model_iterations;
+  logic [31:0] model_status;
   longint last_progress;
   bit ready_fell;
   int worst_latency;
@@ -496,6 +501,7 @@
     model_frames_failed = 0;
     model_frames_dropped = 0;
     model_iterations = 0;
+    model_status = 0;
     previous_hold = 0;
   endfunction
 
@@ -563,12 +569,14 @@
           expect_frame(track_id, edge_index);
       end else begin
         model_frames_dropped++;
+        model_status |= STATUS_DROPPED;
         expect_frame(BLANK_FRAME, edge_index);
         $display("input: frame %0d dropped at beat %0d (early sym_last), cycle %0d", next_seq - 1, track_count - 1, edge_index);
       end
       track_count = 0;
     end else if (track_count == FRAME_BEATS) begin
       model_frames_dropped++;
+      model_status |= STATUS_DROPPED;
       expect_frame(BLANK_FRAME, edge_index);
       track_discard = 1;
       track_count = 0;
@@ -663,6 +671,8 @@
             frames_offered++;
             model_frames_out++;
             model_frames_failed += expected_fail(expected_id[0]);
+            if (expected_fail(expected_id[0]))
+              model_status |= STATUS_FAILED;
             model_iterations += expected_iterations(expected_id[0]);
           end
           if (dec_ready === 1'b1) begin
@@ -801,12 +811,12 @@
 
   // Response of each access by its address
   function automatic bit register_listed(logic [7:0] address);
-    return address == ADDR_CONFIG || address == ADDR_FRAMES_OUT || address == ADDR_FRAMES_FAILED
+    return address == ADDR_CONFIG || address == ADDR_STATUS || address == ADDR_FRAMES_OUT || address == ADDR_FRAMES_FAILED
            || address == ADDR_FRAMES_DROPPED || address == ADDR_ITERATIONS;
   endfunction
 
   function automatic logic [1:0] write_response(logic [7:0] address);
-    return (address == ADDR_CONFIG) ? RESP_OKAY : RESP_SLVERR;
+    return (address == ADDR_CONFIG || address == ADDR_STATUS) ? RESP_OKAY : RESP_SLVERR;
   endfunction
 
   function automatic logic [1:0] read_response(logic [7:0] address);
@@ -872,8 +882,10 @@
 
   // Follow the channels and check every response against its prediction
   // A read of CONFIG is predicted from the writes seen before its edge, a
-  // read of an unlisted offset or of a counter during the core reset gives
-  // zero, and a counter read at other times is left to the runs.
+  // read of an unlisted offset or of a counter or STATUS during the core
+  // reset gives zero, and a counter read at other times is left to the runs.
+  // STATUS reads as zero above its flags. A clearing write clears the model's
+  // flags at once, so the model holds only where no event comes near a clear.
   function automatic void follow_axi_channels(longint edge_index);
     // Match responses to requests
     if (s_axi_bvalid === 1'b1) begin
@@ -896,6 +908,8 @@
           error($sformatf("read of 0x%02h: rresp %b, expected %b", ar_address, s_axi_rresp, expected_rresp));
         if (rdata_known && s_axi_rdata !== expected_rdata)
           error($sformatf("read of 0x%02h: rdata 0x%08h, expected 0x%08h", ar_address, s_axi_rdata, expected_rdata));
+        if (ar_address == ADDR_STATUS && (s_axi_rdata & ~STATUS_BITS) !== 0)
+          error($sformatf("read of STATUS: rdata 0x%08h, bits 31:2 not zero", s_axi_rdata));
       end
       if (!r_seen && read_open) begin
         note_latency(int'(axi_cycle - read_edge + 1), "read");
@@ -963,6 +977,8 @@
       expected_bresp = write_response(aw_address);
       if (aw_address == ADDR_CONFIG)
         config_model = ((config_model & ~strobe_mask(w_strobe)) | (w_data & strobe_mask(w_strobe))) & CONFIG_BITS;
+      if (aw_address == ADDR_STATUS && w_strobe[0])
+        model_status &= ~(w_data & STATUS_BITS);
     end
   endfunction
 
@@ -1184,13 +1200,14 @@
 
   // Counters
   task automatic check_counters(string when);
-    logic [31:0] value [4];
+    logic [31:0] value [5];
     axi_read(ADDR_FRAMES_OUT, value[0]);
     axi_read(ADDR_FRAMES_FAILED, value[1]);
     axi_read(ADDR_FRAMES_DROPPED, value[2]);
     axi_read(ADDR_ITERATIONS, value[3]);
-    $display("counters %s: FRAMES_OUT %0d FRAMES_FAILED %0d FRAMES_DROPPED %0d ITERATIONS %0d",
-             when, value[0], value[1], value[2], value[3]);
+    axi_read(ADDR_STATUS, value[4]);
+    $display("counters %s: FRAMES_OUT %0d FRAMES_FAILED %0d FRAMES_DROPPED %0d ITERATIONS %0d STATUS %0h",
+             when, value[0], value[1], value[2], value[3], value[4]);
     if (value[0] !== 32'(model_frames_out))
       error($sformatf("FRAMES_OUT %0d, expected %0d (%s)", value[0], model_frames_out, when));
     if (value[1] !== 32'(model_frames_failed))
@@ -1199,6 +1216,8 @@
       error($sformatf("FRAMES_DROPPED %0d, expected %0d (%s)", value[2], model_frames_dropped, when));
     if (value[3] !== 32'(model_iterations))
       error($sformatf("ITERATIONS %0d, expected %0d (%s)", value[3], model_iterations, when));
+    if (value[4] !== model_status || taken_rresp !== RESP_OKAY)
+      error($sformatf("STATUS read %b with 0x%08h, expected OKAY with 0x%08h (%s)", taken_rresp, value[4], model_status, when));
   endtask
 
   // Read a counter in mid-traffic and bound it by the model before and after
@@ -1268,6 +1287,22 @@
     axi_wait(3);
   endtask
 
+  // Reset both domains again between two parts of a run
+  // Each domain's model clears itself as the domain enters its reset, so only
+  // the traffic counts that a part reads from zero are cleared here.
+  task automatic restart_resets();
+    wait_until_idle();
+    $display("restart: both resets at cycle %0d", cycle);
+    frames_offered = 0;
+    blank_frames_done = 0;
+    start_resets();
+    last_progress = cycle;
+
+    // Check that the registers start again from their reset values
+    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after both resets");
+    check_counters("after both resets");
+  endtask
+
   // Workload
   task automatic run_workload();
     int rate_frames;
@@ -1589,11 +1624,11 @@
   // The register's value is then left in the read data register, so a refused
   // read that returns it shows.
   task automatic read_near_registers(string when);
-    logic [7:0] registers [5];
+    logic [7:0] registers [6];
     logic [7:0] address;
     logic [31:0] data;
-    registers = '{ADDR_CONFIG, ADDR_FRAMES_OUT, ADDR_FRAMES_FAILED, ADDR_FRAMES_DROPPED, ADDR_ITERATIONS};
-    for (int index = 0; index < 5; index++)
+    registers = '{ADDR_CONFIG, ADDR_STATUS, ADDR_FRAMES_OUT, ADDR_FRAMES_FAILED, ADDR_FRAMES_DROPPED, ADDR_ITERATIONS};
+    for (int index = 0; index < 6; index++)
       for (int bit_index = 0; bit_index < 8; bit_index++) begin
         address = registers[index] ^ (8'd1 << bit_index);
         if (!register_listed(address)) begin
@@ -1622,11 +1657,12 @@
     expect_read(ADDR_FRAMES_FAILED, 0, "FRAMES_FAILED reset value");
     expect_read(ADDR_FRAMES_DROPPED, 0, "FRAMES_DROPPED reset value");
     expect_read(ADDR_ITERATIONS, 0, "ITERATIONS reset value");
+    expect_read(ADDR_STATUS, 0, "STATUS reset value");
     model_config = CONFIG_RESET;
 
     // Read unlisted offsets
     $display("axi: unlisted reads");
-    expect_read(8'h04, 0, "unlisted read", RESP_SLVERR);
+    expect_read(ADDR_STATUS, 0, "STATUS read among unlisted reads");
     expect_read(8'h08, 0, "unlisted read", RESP_SLVERR);
     expect_read(8'h0C, 0, "unlisted read", RESP_SLVERR);
     expect_read(8'h20, 0, "unlisted read", RESP_SLVERR);
@@ -1662,7 +1698,7 @@
 
     // Write where nothing may change
     $display("axi: unlisted and read-only writes");
-    expect_write(8'h04, 32'hFFFF_FFFF, RESP_SLVERR, "unlisted write");
+    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "STATUS write among refused writes");
     expect_write(8'h40, 32'h1234_5678, RESP_SLVERR, "unlisted write");
     expect_write(8'hFC, 32'hFFFF_FFFF, RESP_SLVERR, "unlisted write");
     expect_write(ADDR_FRAMES_OUT, 32'hFFFF_FFFF, RESP_SLVERR, "counter write");
@@ -1670,7 +1706,7 @@
     expect_write(ADDR_FRAMES_DROPPED, 32'hFFFF_FFFF, RESP_SLVERR, "counter write");
     expect_write(ADDR_ITERATIONS, 32'h8000_0001, RESP_SLVERR, "counter write");
     expect_read(ADDR_CONFIG, model_config, "CONFIG after refused writes");
-    expect_read(8'h04, 0, "unlisted read after a write", RESP_SLVERR);
+    expect_read(ADDR_STATUS, 0, "STATUS after a write");
     expect_read(8'h40, 0, "unlisted read after a write", RESP_SLVERR);
     expect_read(ADDR_FRAMES_OUT, 0, "FRAMES_OUT after a write");
     expect_read(ADDR_FRAMES_FAILED, 0, "FRAMES_FAILED after a write");
@@ -1683,7 +1719,7 @@
     for (int bit_index = 0; bit_index < 8; bit_index++) begin
       logic [7:0] address;
       address = 8'd1 << bit_index;
-      expect_write(address, ~model_config, RESP_SLVERR, "write one bit away from CONFIG",
+      expect_write(address, ~model_config, write_response(address), "write one bit away from CONFIG",
                    (bit_index % 3 == 1) ? 2 : 0, (bit_index % 3 == 2) ? 2 : 0);
       expect_read(ADDR_CONFIG, model_config, $sformatf("CONFIG after a write to 0x%02h", address));
     end
@@ -1819,7 +1855,7 @@
     for (int offset = 4; offset < 256; offset += 4) begin
       logic [31:0] value;
       value = ({8'(offset), 8'(~offset), 16'h0} & ~CONFIG_BITS) | (~model_config & CONFIG_BITS);
-      expect_write(8'(offset), value, RESP_SLVERR, "address-first write", 0, 1 + offset % 3, offset % 2);
+      expect_write(8'(offset), value, write_response(8'(offset)), "address-first write", 0, 1 + offset % 3, offset % 2);
       expect_read(ADDR_CONFIG, model_config, $sformatf("CONFIG after an address-first write of 0x%08h to 0x%02h", value, offset));
       expect_read(8'(offset), 0, "read after an address-first write", read_response(8'(offset)));
     end
@@ -2212,7 +2248,7 @@
     finish_traffic();
 
     // Reset twice more, each time after accesses with the other responses, so that a response kept over a reset shows
-    expect_write(8'h04, 32'hFFFF_FFFF, RESP_SLVERR, "unlisted write before the second AXI reset");
+    expect_write(8'h08, 32'hFFFF_FFFF, RESP_SLVERR, "unlisted write before the second AXI reset");
     expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG before the second AXI reset");
     pulse_axi_reset();
     access_after_axi_release(ADDR_CONFIG, set_config[0], 8'h01, RESP_OKAY, RESP_SLVERR, 0);
@@ -2248,6 +2284,479 @@
     check_pair("reset_axi: first cycle after the AXI reset", write_address, read_address, bresp, rresp, data, expected);
   endtask
 
+  // STATUS flags
+  // A frame of one beat with sym_last is dropped at once and its blank frame
+  // follows, so one such frame sets both flags within a short pass.
+  task automatic run_status();
+    int failed_frame;
+    logic [31:0] data;
+    longint write_edge;
+    longint read_edge;
+
+    load_set(0, "clean");
+    load_set(1, "noisy");
+    if ((set_config[0] & CONFIG_BITS) != (set_config[1] & CONFIG_BITS))
+      error("bench: sets clean and noisy have different CONFIG values");
+    program_config(set_config[0]);
+    cycle_limit = cycle + 400000;
+    failed_frame = -1;
+    for (int frame = 0; frame < set_frames[1]; frame++)
+      if (failed_frame < 0 && expected_fail(frame_id(1, frame)))
+        failed_frame = frame_id(1, frame);
+    if (failed_frame < 0)
+      error("bench: set noisy has no failed frame");
+
+    // Read the reset value and write ones with no flag set
+    expect_read(ADDR_STATUS, 0, "STATUS reset value");
+    expect_status_write(32'hFFFF_FFFF, 4'hF, 0, "a write of ones with no flag set");
+    expect_read(ADDR_CONFIG, set_config[0] & CONFIG_BITS, "CONFIG after a STATUS write");
+
+    // Decode a whole frame, then a failed one
+    $display("status: flags from decoded frames");
+    queue_frame(frame_id(0, 0));
+    finish_traffic();
+    expect_read(ADDR_STATUS, 0, "STATUS after a decoded frame");
+    queue_frame(failed_frame);
+    finish_traffic();
+    expect_read(ADDR_STATUS, STATUS_FAILED, "STATUS after a failed frame");
+
+    // Keep FAILED through reads and whole frames
+    queue_frame(frame_id(0, 1));
+    queue_frame(frame_id(0, 2));
+    finish_traffic();
+    expect_read(ADDR_STATUS, STATUS_FAILED, "STATUS after whole frames that follow a failed one");
+    expect_status_write(STATUS_FAILED, 4'hF, 0, "a write that clears FAILED");
+
+    // Set both flags with a dropped frame
+    $display("status: flags from a dropped frame");
+    set_status_flags("STATUS after a dropped frame");
+
+    // Write where the flags must stay
+    $display("status: writes that leave the flags");
+    expect_status_write(32'h0000_0000, 4'hF, STATUS_BITS, "a write of zeros");
+    expect_status_write(32'hFFFF_FFFF, 4'hE, STATUS_BITS, "a write of ones with wstrb[0] low");
+    expect_status_write(32'hFFFF_FFFC, 4'hF, STATUS_BITS, "a write of ones above the flags");
+    expect_status_write(32'hFFFF_FFFC, 4'h1, STATUS_BITS, "a write of ones above the flags with wstrb 0001");
+    expect_status_write(32'h0000_0003, 4'h0, STATUS_BITS, "a write of the flags with no strobe");
+    expect_read(ADDR_CONFIG, set_config[0] & CONFIG_BITS, "CONFIG after STATUS writes");
+    check_counters("after writes that leave the flags");
+
+    // Clear one flag at a time, with the other strobes and bits set or clear
+    $display("status: writes that clear one flag");
+    expect_status_write(32'hFFFF_FFFE, 4'h1, STATUS_DROPPED, "a write of 0xFFFF_FFFE with wstrb 0001");
+    expect_status_write(32'h0000_0001, 4'hF, 0, "a write of DROPPED");
+    set_status_flags("STATUS after a second dropped frame");
+    expect_status_write(32'h0000_0001, 4'h1, STATUS_FAILED, "a write of DROPPED with wstrb 0001");
+    expect_status_write(32'h8000_0002, 4'h9, 0, "a write of 0x8000_0002 with wstrb 1001");
+
+    // Clear with the address first, then with the data first
+    $display("status: clears in both channel orders");
+    set_status_flags("STATUS before an address-first clear");
+    expect_status_write(STATUS_BITS, 4'hF, 0, "an address-first clear", 0, 4);
+    set_status_flags("STATUS before a data-first clear");
+    expect_status_write(STATUS_BITS, 4'hF, 0, "a data-first clear", 5, 0);
+
+    // Meet a read and a clear at one edge
+    $display("status: read and clear at one edge");
+    set_status_flags("STATUS before a read and a clear at one edge");
+    @(axi_drive);
+    access_pair(ADDR_STATUS, STATUS_BITS, ADDR_STATUS, write_edge, read_edge, data);
+    if (write_edge != read_edge)
+      error($sformatf("bench: clear at AXI edge %0d and read at %0d, not at one edge", write_edge, read_edge));
+    check_pair("status: read and clear at one edge", ADDR_STATUS, ADDR_STATUS, RESP_OKAY, RESP_OKAY, data, STATUS_BITS);
+    expect_read(ADDR_STATUS, 0, "STATUS after a read and a clear at one edge");
+    check_counters("after the clears");
+
+    status_timing();
+    status_core_reset();
+    status_axi_reset();
+
+    // Decode again after all
+    queue_frame(frame_id(0, 3));
+    finish_traffic();
+  endtask
+
+  // Set both flags with a dropped frame and see them
+  task automatic set_status_flags(string what);
+    queue_frame(frame_id(0, 0), 0, 0, 1);
+    wait_until_idle();
+    core_wait(8);
+    expect_read(ADDR_STATUS, STATUS_BITS, what);
+  endtask
+
+  // Write STATUS, see OKAY and read the flags back
+  task automatic expect_status_write(input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] expected, input string what,
+                                     input int address_delay = 0, input int data_delay = 0);
+    axi_write(ADDR_STATUS, data, strobe, address_delay, data_delay);
+    if (taken_bresp !== RESP_OKAY)
+      error($sformatf("STATUS write of 0x%08h with wstrb %b answered %b", data, strobe, taken_bresp));
+    expect_read(ADDR_STATUS, expected, $sformatf("STATUS after %s", what));
+  endtask
+
+  // Replays of a dropped frame
+  // Each replay starts at an AXI edge (its anchor) with a core reset. Its AXI
+  // edges are counted from the anchor, and its core edges too, so AXI edge k
+  // falls on core edge 2k. rst_n falls shift cycles after the anchor and
+  // rises four cycles later, and the one beat is offered for core edge
+  // REPLAY_BEAT_EDGE + shift. The core's own schedule starts at its reset,
+  // so the reset moves with the beat and every core event moves by shift. A
+  // read at AXI edge k sees the events up to core edge 2k - 1. A clear
+  // accepted at AXI edge k acts at core edge 2k + 1 and leaves the events
+  // from there on.
+  localparam int REPLAY_BEAT_EDGE = 16;
+  localparam int REPLAY_NONE = -1;
+  localparam int ORDER_TOGETHER = 0;
+  localparam int ORDER_ADDRESS_FIRST = 1;
+  localparam int ORDER_DATA_FIRST = 2;
+
+  task automatic replay_drop(input int shift, input logic [7:0] read_address, input int read_at, input int clear_order, input int clear_at,
+                             output logic [31:0] read_value, output logic [31:0] status, output longint valid_edge,
+                             input logic [31:0] clear_data = STATUS_BITS);
+    longint anchor;
+    longint anchor_core;
+    int seq;
+    int address_delay;
+    int data_delay;
+    longint edges [5];
+    bit dropped [5];
+    read_value = 'x;
+    edges = '{0, 0, 0, 0, 0};
+    address_delay = clear_at - ((clear_order == ORDER_ADDRESS_FIRST) ? 3 : 1);
+    data_delay = clear_at - ((clear_order == ORDER_DATA_FIRST) ? 4 : 1);
+    @(axi_drive);
+    anchor = axi_cycle;
+    anchor_core = core_edge_of(anchor);
+    seq = next_seq;
+    fork
+      begin
+        core_wait(shift);
+        rst_n = 0;
+        core_wait(4);
+        rst_n = 1;
+        blank_frames_done = 0;
+        queue_frame(frame_id(0, 0), anchor_core + REPLAY_BEAT_EDGE + shift, 0, 1);
+        wait_until_idle();
+      end
+      begin
+        if (read_at != REPLAY_NONE)
+          fork
+            send_read_address(read_address, read_at - 1, edges[0], dropped[0]);
+            take_read_data(0, read_value, edges[1], dropped[1]);
+          join
+      end
+      begin
+        if (clear_order != REPLAY_NONE)
+          fork
+            send_write_address(ADDR_STATUS, address_delay, edges[2], dropped[2]);
+            send_write_data(clear_data, 4'hF, data_delay, edges[3], dropped[3]);
+            take_write_response(0, edges[4], dropped[4]);
+          join
+      end
+    join
+    core_wait(4);
+    axi_read(ADDR_STATUS, status);
+    valid_edge = seq_offer_edge[seq] - 1 - anchor_core;
+
+    // Check that each access met its edge
+    if (read_at != REPLAY_NONE && edges[0] != anchor + read_at)
+      error($sformatf("bench: replay read accepted at AXI edge %0d, not %0d", edges[0] - anchor, read_at));
+    if (clear_order != REPLAY_NONE && (edges[2] != anchor + address_delay + 1 || edges[3] != anchor + data_delay + 1))
+      error($sformatf("bench: replay clear accepted at AXI edges %0d and %0d, not %0d and %0d",
+                      edges[2] - anchor, edges[3] - anchor, address_delay + 1, data_delay + 1));
+    if (clear_order != REPLAY_NONE && taken_bresp !== RESP_OKAY)
+      error($sformatf("STATUS clear in a replay answered %b", taken_bresp));
+    if (next_seq != seq + 1 || blank_frames_done != 1)
+      error("bench: a replay did not give exactly one blank frame");
+    else if (seq_first_edge[seq] != anchor_core + REPLAY_BEAT_EDGE + shift)
+      error($sformatf("bench: replay beat taken at core edge %0d, not %0d", seq_first_edge[seq] - anchor_core, REPLAY_BEAT_EDGE + shift));
+  endtask
+
+  // Flags that a replay predicts from the core edges of its two events
+  function automatic logic [31:0] flags_read(longint dropped_edge, longint failed_edge, longint read_at);
+    return {30'b0, failed_edge <= 2 * read_at - 1, dropped_edge <= 2 * read_at - 1};
+  endfunction
+
+  function automatic logic [31:0] flags_kept(longint dropped_edge, longint failed_edge, longint clear_at);
+    return {30'b0, failed_edge >= 2 * clear_at + 1, dropped_edge >= 2 * clear_at + 1};
+  endfunction
+
+  // A read at the AXI edge after a clear sees only an event at the clearing core edge
+  function automatic logic [31:0] flags_after_clear(longint dropped_edge, longint failed_edge, longint clear_at);
+    return {30'b0, failed_edge == 2 * clear_at + 1, dropped_edge == 2 * clear_at + 1};
+  endfunction
+
+  // Find the first AXI edge of a replay at which a counter read sees the count
+  task automatic find_count_read(input int shift, input logic [7:0] address, input int low, input int high, output int first);
+    logic [31:0] value;
+    logic [31:0] status;
+    longint valid_edge;
+    int middle;
+    first = high;
+    replay_drop(shift, address, low, REPLAY_NONE, 0, value, status, valid_edge);
+    if (value !== 0)
+      error($sformatf("bench: counter 0x%02h read %0d at AXI edge %0d of a replay, before its event", address, value, low));
+    replay_drop(shift, address, high, REPLAY_NONE, 0, value, status, valid_edge);
+    if (value !== 1)
+      error($sformatf("bench: counter 0x%02h read %0d at AXI edge %0d of a replay, after its event", address, value, high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      replay_drop(shift, address, middle, REPLAY_NONE, 0, value, status, valid_edge);
+      if (status !== STATUS_BITS)
+        error($sformatf("STATUS 0x%08h after a replayed dropped frame with no clear", status));
+      if (value === 1) begin
+        high = middle;
+      end else if (value === 0) begin
+        low = middle;
+      end else begin
+        error($sformatf("counter 0x%02h read 0x%08h in a replay with one event", address, value));
+        break;
+      end
+    end
+    first = high;
+  endtask
+
+  // Place an event on its core edge from the first reads that see it at shifts 0, 1 and 2
+  // The core does not depend on the phase of s_axi_aclk, so the event moves
+  // with the core's stimulus, one core edge for each step of shift. An event
+  // on an AXI edge (even) is first seen at the same AXI edge at shift 1, and
+  // an event between AXI edges (odd) one AXI edge later than at shift 0.
+  function automatic longint place_event(string name, int first_read [3]);
+    if (first_read[2] != first_read[0] + 1)
+      error($sformatf("bench: %s first seen at AXI edges %0d and %0d at shifts 0 and 2, not one apart",
+                      name, first_read[0], first_read[2]));
+    if (first_read[1] == first_read[0])
+      return 2 * first_read[0] - 2;
+    if (first_read[1] != first_read[0] + 1)
+      error($sformatf("bench: %s first seen at AXI edges %0d and %0d at shifts 0 and 1", name, first_read[0], first_read[1]));
+    return 2 * first_read[0] - 1;
+  endfunction
+
+  // Time a clear against each event, at two shifts so that each event falls on an AXI edge once and between AXI edges once
+  task automatic status_timing();
+    longint valid_edge [3];
+    int dropped_read [3];
+    int failed_read [3];
+    longint dropped_edge [2];
+    longint failed_edge [2];
+    longint event_edge;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] expected;
+    longint unused_edge;
+    int high;
+    int last_kept;
+    int at_clear_edge [2];
+    int at_write_edge [2];
+
+    // Time the blank frame's first beat at each shift
+    $display("status: replays of a dropped frame");
+    for (int shift = 0; shift < 3; shift++) begin
+      replay_drop(shift, 0, REPLAY_NONE, REPLAY_NONE, 0, value, status, valid_edge[shift]);
+      if (status !== STATUS_BITS)
+        error($sformatf("STATUS 0x%08h after a replayed dropped frame with no clear", status));
+      if (valid_edge[shift] != valid_edge[0] + shift)
+        error($sformatf("bench: the blank frame's first beat at core edge %0d at shift %0d, %0d at shift 0",
+                        valid_edge[shift], shift, valid_edge[0]));
+    end
+
+    // Find the first reads that see each count
+    high = int'(valid_edge[0] / 2) + 32;
+    for (int shift = 0; shift < 3; shift++) begin
+      find_count_read(shift, ADDR_FRAMES_DROPPED, 4, high, dropped_read[shift]);
+      find_count_read(shift, ADDR_FRAMES_FAILED, 4, high, failed_read[shift]);
+    end
+    dropped_edge[0] = place_event("FRAMES_DROPPED", dropped_read);
+    failed_edge[0] = place_event("FRAMES_FAILED", failed_read);
+    dropped_edge[1] = dropped_edge[0] + 1;
+    failed_edge[1] = failed_edge[0] + 1;
+    $display("status: at shift 0 the beat is taken at core edge %0d, FRAMES_DROPPED counts at %0d, the blank frame is offered after edge %0d and FRAMES_FAILED counts at %0d",
+             REPLAY_BEAT_EDGE, dropped_edge[0], valid_edge[0], failed_edge[0]);
+    if (failed_edge[0] != valid_edge[0] && failed_edge[0] != valid_edge[0] + 1)
+      error($sformatf("FRAMES_FAILED counts at core edge %0d, the blank frame's first beat is offered from edge %0d",
+                      failed_edge[0], valid_edge[0]));
+
+    // Read STATUS just before and at the first edge that sees each count
+    for (int shift = 0; shift < 2; shift++) begin
+      int read_points [4];
+      read_points = '{dropped_read[shift] - 1, dropped_read[shift], failed_read[shift] - 1, failed_read[shift]};
+      foreach (read_points[point]) begin
+        replay_drop(shift, ADDR_STATUS, read_points[point], REPLAY_NONE, 0, value, status, unused_edge);
+        expected = flags_read(dropped_edge[shift], failed_edge[shift], read_points[point]);
+        if (value !== expected)
+          error($sformatf("STATUS read 0x%08h at AXI edge %0d of a replay at shift %0d, expected 0x%08h (events at core edges %0d and %0d)",
+                          value, read_points[point], shift, expected, dropped_edge[shift], failed_edge[shift]));
+      end
+    end
+
+    // Sweep the clear over each event in every channel order
+    // A read comes with each clear at the same AXI edge (together), at the
+    // next edge (address first) or not at all (data first).
+    at_clear_edge = '{0, 0};
+    at_write_edge = '{0, 0};
+    for (int shift = 0; shift < 2; shift++)
+      for (int flag = 0; flag < 2; flag++) begin
+        string flag_name;
+        flag_name = "DROPPED";
+        event_edge = dropped_edge[shift];
+        if (flag == 1) begin
+          flag_name = "FAILED";
+          event_edge = failed_edge[shift];
+        end
+        last_kept = int'((event_edge - 1) / 2);
+        for (int clear_at = last_kept - 1; clear_at <= last_kept + 2; clear_at++)
+          for (int order = 0; order < 3; order++) begin
+            int read_at;
+            read_at = (order == ORDER_TOGETHER) ? clear_at : (order == ORDER_ADDRESS_FIRST) ? clear_at + 1 : REPLAY_NONE;
+            replay_drop(shift, ADDR_STATUS, read_at, order, clear_at, value, status, unused_edge);
+            expected = flags_kept(dropped_edge[shift], failed_edge[shift], clear_at);
+            if (status !== expected)
+              error($sformatf("STATUS 0x%08h after a clear at AXI edge %0d (order %0d, shift %0d), expected 0x%08h (events at core edges %0d and %0d)",
+                              status, clear_at, order, shift, expected, dropped_edge[shift], failed_edge[shift]));
+            if (order == ORDER_TOGETHER)
+              expected = flags_read(dropped_edge[shift], failed_edge[shift], clear_at);
+            else
+              expected = flags_after_clear(dropped_edge[shift], failed_edge[shift], clear_at);
+            if (read_at != REPLAY_NONE && value !== expected)
+              error($sformatf("STATUS read 0x%08h at AXI edge %0d with a clear at %0d (shift %0d), expected 0x%08h (events at core edges %0d and %0d)",
+                              value, read_at, clear_at, shift, expected, dropped_edge[shift], failed_edge[shift]));
+            at_clear_edge[flag] += (event_edge == 2 * clear_at + 1);
+            at_write_edge[flag] += (event_edge == 2 * clear_at);
+          end
+        $display("status: %s at core edge %0d (shift %0d) kept by clears up to AXI edge %0d and cleared from %0d",
+                 flag_name, event_edge, shift, last_kept, last_kept + 1);
+      end
+    for (int flag = 0; flag < 2; flag++)
+      if (at_clear_edge[flag] == 0 || at_write_edge[flag] == 0)
+        error($sformatf("bench: the sweep of STATUS bit %0d met no event at the clearing edge or none at the write's edge", flag));
+
+    // Clear each flag alone at the core edge of its event, which must keep it
+    for (int shift = 0; shift < 2; shift++)
+      for (int flag = 0; flag < 2; flag++) begin
+        event_edge = (flag == 0) ? dropped_edge[shift] : failed_edge[shift];
+        if (event_edge % 2 == 1) begin
+          replay_drop(shift, 0, REPLAY_NONE, ORDER_TOGETHER, int'((event_edge - 1) / 2), value, status, unused_edge, 32'(1) << flag);
+          $display("status: clear of bit %0d alone at its event's core edge %0d (shift %0d) left 0x%0h", flag, event_edge, shift, status);
+          if (status !== STATUS_BITS)
+            error($sformatf("STATUS 0x%08h after a clear of bit %0d alone at core edge %0d of its event (shift %0d), expected 0x%08h",
+                            status, flag, event_edge, shift, STATUS_BITS));
+        end
+      end
+  endtask
+
+  // Core reset with both flags set while the AXI side runs
+  // rst_n falls just after an AXI edge, so the core enters its reset at the
+  // next AXI edge, where the first read still sees the flags.
+  task automatic status_core_reset();
+    logic [31:0] value [2];
+    logic [31:0] kept_config;
+    longint edges [4];
+    bit dropped [4];
+
+    $display("status: core reset with the flags set");
+    set_status_flags("STATUS before the core reset");
+    axi_read(ADDR_CONFIG, kept_config);
+    @(axi_drive);
+    fork
+      begin
+        send_read_address(ADDR_STATUS, 0, edges[0], dropped[0]);
+        send_read_address(ADDR_STATUS, 0, edges[2], dropped[2]);
+      end
+      begin
+        take_read_data(0, value[0], edges[1], dropped[1]);
+        take_read_data(0, value[1], edges[3], dropped[3]);
+      end
+      begin
+        rst_n = 0;
+        while (!core_reset)
+          @(core_drive);
+      end
+    join
+    $display("status: core reset entered at edge %0d, STATUS read 0x%0h at edge %0d and 0x%0h at edge %0d",
+             core_entry_edge, value[0], core_edge_of(edges[0]), value[1], core_edge_of(edges[2]));
+    if (core_edge_of(edges[0]) != core_entry_edge)
+      error($sformatf("bench: first STATUS read accepted at edge %0d, not at the entry edge %0d",
+                      core_edge_of(edges[0]), core_entry_edge));
+    if (value[0] !== STATUS_BITS)
+      error($sformatf("STATUS read 0x%08h at the last edge before the core reset, expected 0x%08h", value[0], STATUS_BITS));
+    if (value[1] !== 0 || taken_rresp !== RESP_OKAY)
+      error($sformatf("STATUS read %b with 0x%08h inside the core reset, expected OKAY with 0", taken_rresp, value[1]));
+
+    // Use the AXI side during the reset
+    expect_read(ADDR_STATUS, 0, "STATUS during the core reset");
+    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "STATUS write during the core reset");
+    expect_write(ADDR_CONFIG, kept_config, RESP_OKAY, "CONFIG write during the core reset");
+    expect_read(ADDR_CONFIG, kept_config, "CONFIG during the core reset");
+    expect_write(ADDR_FRAMES_DROPPED, 32'hFFFF_FFFF, RESP_SLVERR, "counter write during the core reset");
+    expect_read(8'h24, 0, "unlisted read during the core reset", RESP_SLVERR);
+    check_counters("during the core reset");
+    rst_n = 1;
+    while (core_reset)
+      @(core_drive);
+    expect_read(ADDR_STATUS, 0, "STATUS after the core reset");
+    set_status_flags("STATUS after a dropped frame that follows the core reset");
+
+    // Enter the core reset between two AXI edges and read STATUS at the next AXI edge
+    @(core_drive);
+    while (cycle % 2 != 0)
+      @(core_drive);
+    fork
+      begin
+        rst_n = 0;
+        core_wait(4);
+        rst_n = 1;
+      end
+      begin
+        @(axi_drive);
+        send_read_address(ADDR_STATUS, 0, edges[0], dropped[0]);
+      end
+      take_read_data(0, value[0], edges[1], dropped[1]);
+    join
+    $display("status: core reset entered at edge %0d, STATUS read 0x%0h at edge %0d", core_entry_edge, value[0], core_edge_of(edges[0]));
+    if (core_edge_of(edges[0]) != core_entry_edge + 1)
+      error($sformatf("bench: STATUS read accepted at edge %0d, not just after the entry edge %0d",
+                      core_edge_of(edges[0]), core_entry_edge));
+    if (value[0] !== 0 || taken_rresp !== RESP_OKAY)
+      error($sformatf("STATUS read %b with 0x%08h at the first AXI edge in the core reset, expected OKAY with 0", taken_rresp, value[0]));
+    while (core_reset)
+      @(core_drive);
+    check_counters("after a core reset entered between AXI edges");
+  endtask
+
+  // AXI resets with the flags set
+  task automatic status_axi_reset();
+    longint edges [3];
+    bit dropped [3];
+
+    $display("status: AXI resets with the flags set");
+    set_status_flags("STATUS before the AXI reset");
+    pulse_axi_reset();
+    @(axi_drive);
+    while (axi_reset)
+      @(axi_drive);
+    expect_read(ADDR_STATUS, STATUS_BITS, "STATUS after an AXI reset");
+
+    // Clear at the last AXI edge before the domain enters its reset
+    @(axi_drive);
+    s_axi_aresetn = 0;
+    fork
+      send_write_address(ADDR_STATUS, 1, edges[0], dropped[0]);
+      send_write_data(STATUS_BITS, 4'hF, 1, edges[1], dropped[1]);
+      take_write_response(0, edges[2], dropped[2]);
+    join
+    $display("status: AXI reset entered at AXI edge %0d, clear accepted at edges %0d and %0d", axi_entry_edge, edges[0], edges[1]);
+    if (dropped[0] || dropped[1] || edges[0] != axi_entry_edge || edges[1] != axi_entry_edge)
+      error("bench: clear not accepted at the last AXI edge before the AXI reset");
+    axi_wait(4);
+    s_axi_aresetn = 1;
+    @(axi_drive);
+    while (axi_reset)
+      @(axi_drive);
+    expect_read(ADDR_STATUS, 0, "STATUS after a clear accepted at the entry edge of an AXI reset");
+    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the AXI resets");
+    set_status_flags("STATUS after a dropped frame that follows the AXI resets");
+    check_counters("after the AXI resets");
+  endtask
+
   // Bench state
   // Every variable is set here at time zero, because gate-level runs start
   // the bench's own variables from random values too.
@@ -2338,7 +2847,11 @@
       "noisy": run_noisy();
       "backpressure": run_backpressure();
       "gaps": run_gaps();
-      "axi": run_axi();
+      "axi": begin
+        run_axi();
+        restart_resets();
+        run_status();
+      end
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
       "last": run_last();
