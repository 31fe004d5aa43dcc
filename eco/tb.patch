--- a/tb/ldpc_decoder_tb.sv
+++ b/tb/ldpc_decoder_tb.sv
@@ -20,6 +20,8 @@
   localparam logic [7:0] ADDR_FRAMES_FAILED = 8'h14;
   localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h18;
   localparam logic [7:0] ADDR_ITERATIONS = 8'h1C;
+  localparam logic [1:0] RESP_OKAY = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam int NO_FRAME = -1;
   localparam int BLANK_FRAME = -2;
 
@@ -771,6 +773,19 @@
   logic [1:0] previous_rresp;
   bit b_seen;
   bit r_seen;
+  logic [7:0] aw_address;
+  logic [31:0] w_data;
+  logic [3:0] w_strobe;
+  logic [1:0] expected_bresp;
+  logic [7:0] ar_address;
+  logic [1:0] expected_rresp;
+  logic [31:0] expected_rdata;
+  bit rdata_known;
+  logic [31:0] config_model;
+  int write_responses;
+  int read_responses;
+  int slverr_writes;
+  int slverr_reads;
 
   function automatic void clear_axi_model();
     aw_taken = 0;
@@ -781,6 +796,21 @@
     previous_rvalid_hold = 0;
     b_seen = 0;
     r_seen = 0;
+    config_model = CONFIG_RESET;
+  endfunction
+
+  // Response of each access by its address
+  function automatic bit register_listed(logic [7:0] address);
+    return address == ADDR_CONFIG || address == ADDR_FRAMES_OUT || address == ADDR_FRAMES_FAILED
+           || address == ADDR_FRAMES_DROPPED || address == ADDR_ITERATIONS;
+  endfunction
+
+  function automatic logic [1:0] write_response(logic [7:0] address);
+    return (address == ADDR_CONFIG) ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
+  function automatic logic [1:0] read_response(logic [7:0] address);
+    return register_listed(address) ? RESP_OKAY : RESP_SLVERR;
   endfunction
 
   // AXI reset synchronizer model, as for the core, on the edges of s_axi_aclk
@@ -840,24 +870,38 @@
       follow_axi_channels(edge_index);
   end
 
+  // Follow the channels and check every response against its prediction
+  // A read of CONFIG is predicted from the writes seen before its edge, a
+  // read of an unlisted offset or of a counter during the core reset gives
+  // zero, and a counter read at other times is left to the runs.
   function automatic void follow_axi_channels(longint edge_index);
     // Match responses to requests
     if (s_axi_bvalid === 1'b1) begin
       if (!write_open)
         error("bvalid with no write accepted");
-      if (s_axi_bresp !== 2'b00)
-        error($sformatf("bresp %b", s_axi_bresp));
-      if (!b_seen && write_open)
+      else if (s_axi_bresp !== expected_bresp)
+        error($sformatf("write to 0x%02h: bresp %b, expected %b", aw_address, s_axi_bresp, expected_bresp));
+      if (!b_seen && write_open) begin
         note_latency(int'(axi_cycle - write_edge + 1), "write");
+        write_responses++;
+        slverr_writes += (expected_bresp == RESP_SLVERR);
+      end
       b_seen = 1;
     end
     if (s_axi_rvalid === 1'b1) begin
-      if (!read_open)
+      if (!read_open) begin
         error("rvalid with no read accepted");
-      if (s_axi_rresp !== 2'b00)
-        error($sformatf("rresp %b", s_axi_rresp));
-      if (!r_seen && read_open)
+      end else begin
+        if (s_axi_rresp !== expected_rresp)
+          error($sformatf("read of 0x%02h: rresp %b, expected %b", ar_address, s_axi_rresp, expected_rresp));
+        if (rdata_known && s_axi_rdata !== expected_rdata)
+          error($sformatf("read of 0x%02h: rdata 0x%08h, expected 0x%08h", ar_address, s_axi_rdata, expected_rdata));
+      end
+      if (!r_seen && read_open) begin
         note_latency(int'(axi_cycle - read_edge + 1), "read");
+        read_responses++;
+        slverr_reads += (expected_rresp == RESP_SLVERR);
+      end
       r_seen = 1;
     end
     if (previous_bvalid_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
@@ -881,27 +925,44 @@
       read_open = 0;
       r_seen = 0;
     end
+
+    // Predict a read before a write at the same edge, which it must not see
+    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+      if (read_open)
+        error("read address accepted before the previous data was taken");
+      read_open = 1;
+      read_edge = edge_index;
+      ar_address = s_axi_araddr;
+      expected_rresp = read_response(s_axi_araddr);
+      rdata_known = 1;
+      if (s_axi_araddr == ADDR_CONFIG)
+        expected_rdata = config_model;
+      else if (!register_listed(s_axi_araddr) || (core_reset_known && core_reset))
+        expected_rdata = 0;
+      else
+        rdata_known = 0;
+    end
     if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
       if (aw_taken)
         error("write address accepted before the previous response was taken");
       aw_taken = 1;
       aw_edge = edge_index;
+      aw_address = s_axi_awaddr;
     end
     if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
       if (w_taken)
         error("write data accepted before the previous response was taken");
       w_taken = 1;
       w_edge = edge_index;
+      w_data = s_axi_wdata;
+      w_strobe = s_axi_wstrb;
     end
     if (aw_taken && w_taken && !write_open) begin
       write_open = 1;
       write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
-    end
-    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
-      if (read_open)
-        error("read address accepted before the previous data was taken");
-      read_open = 1;
-      read_edge = edge_index;
+      expected_bresp = write_response(aw_address);
+      if (aw_address == ADDR_CONFIG)
+        config_model = ((config_model & ~strobe_mask(w_strobe)) | (w_data & strobe_mask(w_strobe))) & CONFIG_BITS;
     end
   endfunction
 
@@ -955,11 +1016,16 @@
     s_axi_wstrb = random_word();
   endtask
 
+  // The response of the last transfer taken, for the runs' own checks
+  logic [1:0] taken_bresp;
+  logic [1:0] taken_rresp;
+
   task automatic take_write_response(input int delay, output longint edge_index, output bit dropped);
     int seen;
     seen = 0;
     edge_index = 0;
     dropped = 0;
+    taken_bresp = 'x;
     s_axi_bready = (delay == 0);
     forever begin
       @(axi_sample);
@@ -969,6 +1035,7 @@
       end
       if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
         edge_index = axi_cycle + 1;
+        taken_bresp = s_axi_bresp;
         break;
       end
       if (s_axi_bvalid === 1'b1)
@@ -1008,6 +1075,7 @@
     edge_index = 0;
     dropped = 0;
     data = 'x;
+    taken_rresp = 'x;
     s_axi_rready = (delay == 0);
     forever begin
       @(axi_sample);
@@ -1018,6 +1086,7 @@
       if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
         edge_index = axi_cycle + 1;
         data = s_axi_rdata;
+        taken_rresp = s_axi_rresp;
         break;
       end
       if (s_axi_rvalid === 1'b1)
@@ -1062,11 +1131,51 @@
     last_progress = cycle;
   endtask
 
-  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
+  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what,
+                             input logic [1:0] response = RESP_OKAY);
     logic [31:0] data;
     axi_read(address, data);
     if (data !== expected)
       error($sformatf("%s: read 0x%02h gave 0x%08h, expected 0x%08h", what, address, data, expected));
+    if (taken_rresp !== response)
+      error($sformatf("%s: read 0x%02h answered %b, expected %b", what, address, taken_rresp, response));
+  endtask
+
+  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] response, input string what,
+                              input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
+    axi_write(address, data, 4'hF, address_delay, data_delay, response_delay);
+    if (taken_bresp !== response)
+      error($sformatf("%s: write 0x%08h to 0x%02h answered %b, expected %b", what, data, address, taken_bresp, response));
+  endtask
+
+  // Offer a write and a read at the coming AXI edge, from an AXI drive event
+  task automatic access_pair(input logic [7:0] write_address, input logic [31:0] write_data, input logic [7:0] read_address,
+                             output longint write_edge, output longint read_edge, output logic [31:0] data);
+    longint edges [5];
+    bit dropped [5];
+    fork
+      send_write_address(write_address, 0, edges[0], dropped[0]);
+      send_write_data(write_data, 4'hF, 0, edges[1], dropped[1]);
+      take_write_response(0, edges[2], dropped[2]);
+      send_read_address(read_address, 0, edges[3], dropped[3]);
+      take_read_data(0, data, edges[4], dropped[4]);
+    join
+    write_edge = (edges[0] > edges[1]) ? edges[0] : edges[1];
+    read_edge = edges[3];
+    last_progress = cycle;
+  endtask
+
+  // Check both responses of a pair and the data read
+  task automatic check_pair(input string what, input logic [7:0] write_address, input logic [7:0] read_address,
+                            input logic [1:0] bresp, input logic [1:0] rresp, input logic [31:0] data, input logic [31:0] expected);
+    $display("%s: write to 0x%02h answered %b, read of 0x%02h answered %b with 0x%08h",
+             what, write_address, taken_bresp, read_address, taken_rresp, data);
+    if (taken_bresp !== bresp)
+      error($sformatf("%s: write to 0x%02h answered %b, expected %b", what, write_address, taken_bresp, bresp));
+    if (taken_rresp !== rresp)
+      error($sformatf("%s: read of 0x%02h answered %b, expected %b", what, read_address, taken_rresp, rresp));
+    if (data !== expected)
+      error($sformatf("%s: read of 0x%02h gave 0x%08h, expected 0x%08h", what, read_address, data, expected));
   endtask
 
   function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
@@ -1106,7 +1215,7 @@
 
   // Traffic helpers
   task automatic program_config(logic [31:0] value);
-    axi_write(ADDR_CONFIG, value);
+    expect_write(ADDR_CONFIG, value, RESP_OKAY, "CONFIG write");
     expect_read(ADDR_CONFIG, value & CONFIG_BITS, "CONFIG after programming");
     $display("CONFIG set to 0x%08h", value);
   endtask
@@ -1476,6 +1585,24 @@
     finish_traffic();
   endtask
 
+  // Read each offset one address bit away from a register, after the register itself
+  // The register's value is then left in the read data register, so a refused
+  // read that returns it shows.
+  task automatic read_near_registers(string when);
+    logic [7:0] registers [5];
+    logic [7:0] address;
+    logic [31:0] data;
+    registers = '{ADDR_CONFIG, ADDR_FRAMES_OUT, ADDR_FRAMES_FAILED, ADDR_FRAMES_DROPPED, ADDR_ITERATIONS};
+    for (int index = 0; index < 5; index++)
+      for (int bit_index = 0; bit_index < 8; bit_index++) begin
+        address = registers[index] ^ (8'd1 << bit_index);
+        if (!register_listed(address)) begin
+          axi_read(registers[index], data);
+          expect_read(address, 0, $sformatf("read one bit away from 0x%02h %s", registers[index], when), RESP_SLVERR);
+        end
+      end
+  endtask
+
   // AXI register accesses
   task automatic run_axi();
     logic [31:0] model_config;
@@ -1497,14 +1624,19 @@
     expect_read(ADDR_ITERATIONS, 0, "ITERATIONS reset value");
     model_config = CONFIG_RESET;
 
-    // Read unmapped offsets
-    expect_read(8'h04, 0, "unmapped read");
-    expect_read(8'h08, 0, "unmapped read");
-    expect_read(8'h0C, 0, "unmapped read");
-    expect_read(8'h20, 0, "unmapped read");
-    expect_read(8'h40, 0, "unmapped read");
-    expect_read(8'h80, 0, "unmapped read");
-    expect_read(8'hFC, 0, "unmapped read");
+    // Read unlisted offsets
+    $display("axi: unlisted reads");
+    expect_read(8'h04, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'h08, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'h0C, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'h20, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'h40, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'h80, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'hFC, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'h01, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'h03, 0, "unlisted read", RESP_SLVERR);
+    expect_read(8'hFF, 0, "unlisted read", RESP_SLVERR);
+    read_near_registers("at reset");
 
     // Write address first, data first, then both together
     $display("axi: write orders");
@@ -1529,22 +1661,33 @@
     end
 
     // Write where nothing may change
-    $display("axi: unmapped and read-only writes");
-    axi_write(8'h04, 32'hFFFF_FFFF);
-    axi_write(8'h40, 32'h1234_5678);
-    axi_write(8'hFC, 32'hFFFF_FFFF);
-    axi_write(ADDR_FRAMES_OUT, 32'hFFFF_FFFF);
-    axi_write(ADDR_FRAMES_FAILED, 32'h0000_0055);
-    axi_write(ADDR_FRAMES_DROPPED, 32'hFFFF_FFFF);
-    axi_write(ADDR_ITERATIONS, 32'h8000_0001);
-    expect_read(ADDR_CONFIG, model_config, "CONFIG after ignored writes");
-    expect_read(8'h04, 0, "unmapped read after a write");
-    expect_read(8'h40, 0, "unmapped read after a write");
+    $display("axi: unlisted and read-only writes");
+    expect_write(8'h04, 32'hFFFF_FFFF, RESP_SLVERR, "unlisted write");
+    expect_write(8'h40, 32'h1234_5678, RESP_SLVERR, "unlisted write");
+    expect_write(8'hFC, 32'hFFFF_FFFF, RESP_SLVERR, "unlisted write");
+    expect_write(ADDR_FRAMES_OUT, 32'hFFFF_FFFF, RESP_SLVERR, "counter write");
+    expect_write(ADDR_FRAMES_FAILED, 32'h0000_0055, RESP_SLVERR, "counter write");
+    expect_write(ADDR_FRAMES_DROPPED, 32'hFFFF_FFFF, RESP_SLVERR, "counter write");
+    expect_write(ADDR_ITERATIONS, 32'h8000_0001, RESP_SLVERR, "counter write");
+    expect_read(ADDR_CONFIG, model_config, "CONFIG after refused writes");
+    expect_read(8'h04, 0, "unlisted read after a write", RESP_SLVERR);
+    expect_read(8'h40, 0, "unlisted read after a write", RESP_SLVERR);
     expect_read(ADDR_FRAMES_OUT, 0, "FRAMES_OUT after a write");
     expect_read(ADDR_FRAMES_FAILED, 0, "FRAMES_FAILED after a write");
     expect_read(ADDR_FRAMES_DROPPED, 0, "FRAMES_DROPPED after a write");
     expect_read(ADDR_ITERATIONS, 0, "ITERATIONS after a write");
 
+    // Write each offset one address bit away from CONFIG, in each channel order
+    // Each value inverts every CONFIG field, so a write that lands shows.
+    $display("axi: writes one address bit away from CONFIG");
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      logic [7:0] address;
+      address = 8'd1 << bit_index;
+      expect_write(address, ~model_config, RESP_SLVERR, "write one bit away from CONFIG",
+                   (bit_index % 3 == 1) ? 2 : 0, (bit_index % 3 == 2) ? 2 : 0);
+      expect_read(ADDR_CONFIG, model_config, $sformatf("CONFIG after a write to 0x%02h", address));
+    end
+
     // Hold the response with a second write waiting
     $display("axi: held bready and rready");
     @(axi_drive);
@@ -1621,6 +1764,33 @@
     if (!same_edge_seen)
       error("no read and write of CONFIG were accepted at one edge");
 
+    // Meet a refused write and a read of CONFIG at one edge
+    $display("axi: refused write and read of CONFIG at one edge");
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      logic [7:0] address;
+      logic [31:0] read_value;
+      longint read_edge_seen;
+      address = (attempt == 0) ? ADDR_FRAMES_OUT : (attempt == 1) ? 8'h01 : (attempt == 2) ? 8'h80 : ADDR_ITERATIONS;
+      @(axi_drive);
+      fork
+        send_write_address(address, (attempt >= 2) ? 2 : 0, edges[0], dropped[0]);
+        send_write_data(~model_config, 4'hF, 0, edges[1], dropped[1]);
+        take_write_response(0, edges[2], dropped[2]);
+        send_read_address(ADDR_CONFIG, (attempt >= 2) ? 2 : 0, read_edge_seen, dropped[3]);
+        take_read_data(0, read_value, edges[4], dropped[4]);
+      join
+      last_write_edge = (edges[0] > edges[1]) ? edges[0] : edges[1];
+      if (last_write_edge != read_edge_seen)
+        error($sformatf("bench: write to 0x%02h at edge %0d and read of CONFIG at edge %0d, not at one edge",
+                        address, last_write_edge, read_edge_seen));
+      if (taken_bresp !== RESP_SLVERR)
+        error($sformatf("write to 0x%02h at the edge of a CONFIG read answered %b", address, taken_bresp));
+      if (taken_rresp !== RESP_OKAY || read_value !== model_config)
+        error($sformatf("read of CONFIG at the edge of a write to 0x%02h answered %b with 0x%08h, expected 0x%08h",
+                        address, taken_rresp, read_value, model_config));
+      expect_read(ADDR_CONFIG, model_config, $sformatf("CONFIG after a refused write to 0x%02h that met a read", address));
+    end
+
     // Hold a write address without its data while a second address waits
     $display("axi: write address held without its data");
     @(axi_drive);
@@ -1649,9 +1819,9 @@
     for (int offset = 4; offset < 256; offset += 4) begin
       logic [31:0] value;
       value = ({8'(offset), 8'(~offset), 16'h0} & ~CONFIG_BITS) | (~model_config & CONFIG_BITS);
-      axi_write(8'(offset), value, 4'hF, 0, 1 + offset % 3, offset % 2);
+      expect_write(8'(offset), value, RESP_SLVERR, "address-first write", 0, 1 + offset % 3, offset % 2);
       expect_read(ADDR_CONFIG, model_config, $sformatf("CONFIG after an address-first write of 0x%08h to 0x%02h", value, offset));
-      expect_read(8'(offset), 0, "read after an address-first write");
+      expect_read(8'(offset), 0, "read after an address-first write", read_response(8'(offset)));
     end
 
     // Change CONFIG between two sets
@@ -1679,9 +1849,12 @@
     finish_traffic();
 
     // Write the counters after traffic
-    axi_write(ADDR_FRAMES_OUT, 0);
-    axi_write(ADDR_ITERATIONS, 0);
+    expect_write(ADDR_FRAMES_OUT, 0, RESP_SLVERR, "counter write after traffic");
+    expect_write(ADDR_ITERATIONS, 0, RESP_SLVERR, "counter write after traffic");
     check_counters("after writes to the counters");
+
+    // Read near the registers again, now that the counters hold counts
+    read_near_registers("after traffic");
     $display("axi: response latency %0d to %0d cycles", response_latency_min, response_latency_max);
   endtask
 
@@ -1758,6 +1931,9 @@
       error($sformatf("FRAMES_OUT read %0d inside the core reset", counter_value[1]));
     check_counters("during the core reset");
     expect_read(ADDR_CONFIG, kept_config, "CONFIG during the core reset");
+    expect_write(ADDR_FRAMES_OUT, 32'hFFFF_FFFF, RESP_SLVERR, "counter write during the core reset");
+    expect_read(8'h94, 0, "unlisted read during the core reset", RESP_SLVERR);
+    expect_write(ADDR_CONFIG, kept_config, RESP_OKAY, "CONFIG write during the core reset");
     core_wait(2);
     rst_n = 1;
     output_hold = 0;
@@ -1814,11 +1990,43 @@
       error($sformatf("bench: %0d frames held before the reset of full slots, expected four", held));
     pulse_core_reset(release_cycle);
     output_hold = 0;
+    access_after_core_release(ADDR_ITERATIONS, 32'hFFFF_FFFF, ADDR_FRAMES_DROPPED, RESP_SLVERR, RESP_OKAY, 32'(model_frames_dropped));
     check_counters("after a core reset with every slot taken");
     restart_after_reset(-1);
 
     // Open every clock gate for one edge while the output is held
     probe_test_mode();
+
+    // Enter the core reset between two AXI edges and read a counter at the AXI edge after the entry
+    // The counters clear at that same edge, so only the zeroing of counter reads in a core reset gives 0 there.
+    counted = model_frames_out;
+    if (counted == 0)
+      error("bench: no frame counted before the reset between AXI edges");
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
+        send_read_address(ADDR_FRAMES_OUT, 0, read_edges[0], read_dropped[0]);
+      end
+      take_read_data(0, counter_value[0], read_edges[1], read_dropped[1]);
+    join
+    $display("reset_core: core reset entered at edge %0d, FRAMES_OUT read %0d at edge %0d", core_entry_edge,
+             counter_value[0], core_edge_of(read_edges[0]));
+    if (core_edge_of(read_edges[0]) != core_entry_edge + 1)
+      error($sformatf("bench: counter read accepted at edge %0d, not just after the entry edge %0d",
+                      core_edge_of(read_edges[0]), core_entry_edge));
+    if (counter_value[0] !== 0 || taken_rresp !== RESP_OKAY)
+      error($sformatf("FRAMES_OUT read answered %b with %0d at the first AXI edge in the core reset, expected OKAY with 0",
+                      taken_rresp, counter_value[0]));
+    core_wait(4);
+    check_counters("after a core reset entered between AXI edges");
   endtask
 
   // Test mode with the output held
@@ -1840,6 +2048,7 @@
     logic [63:0] expected;
     logic [11:0] groups [4];
     logic [31:0] value [3];
+    logic [31:0] config_value;
     bit groups_differ;
 
     // Take a frame whose column 18 has unlike groups
@@ -1900,9 +2109,11 @@
                       groups[0], groups[1], groups[2], groups[3]));
 
     // Clear the block and decode again
+    axi_read(ADDR_CONFIG, config_value);
     pulse_core_reset(release_cycle);
     output_hold = 0;
     output_probed = 0;
+    access_after_core_release(ADDR_CONFIG, config_value, 8'h1D, RESP_OKAY, RESP_SLVERR, 0);
     check_counters("after test mode and a core reset");
     restart_after_reset(-1);
   endtask
@@ -1916,6 +2127,22 @@
       error($sformatf("bench: %0d frames out after the reset at cycle %0d of the pass", model_frames_out, point));
   endtask
 
+  // Offer a write and a read in the first AXI cycle after the core reset ends
+  // Called at the drive event where rst_n rose. The core leaves its reset just
+  // after the second edge from there, so the coming AXI edge is the first after it.
+  task automatic access_after_core_release(input logic [7:0] write_address, input logic [31:0] write_data, input logic [7:0] read_address,
+                                           input logic [1:0] bresp, input logic [1:0] rresp, input logic [31:0] expected);
+    longint write_edge;
+    longint read_edge;
+    logic [31:0] data;
+    @(axi_drive);
+    access_pair(write_address, write_data, read_address, write_edge, read_edge, data);
+    if (write_edge != read_edge || core_edge_of(read_edge) <= core_release_edge || core_edge_of(read_edge) > core_release_edge + 2)
+      error($sformatf("bench: accesses at core edges %0d and %0d, not in the first AXI cycle after the core release at edge %0d",
+                      core_edge_of(write_edge), core_edge_of(read_edge), core_release_edge));
+    check_pair("reset_core: first cycle after the core reset", write_address, read_address, bresp, rresp, data, expected);
+  endtask
+
   // Assert the core reset for four cycles and withdraw the beats not yet taken
   // A beat taken at the first edge with rst_n low is lost with the frame.
   task automatic pulse_core_reset(output longint release_cycle);
@@ -1933,8 +2160,8 @@
   // AXI reset in mid-traffic
   task automatic run_reset_axi();
     int frames;
-    longint edges [5];
-    bit dropped [5];
+    longint edges [3];
+    bit dropped [3];
     logic [31:0] data;
 
     // Frames before the reset use a CONFIG other than the reset value
@@ -1980,23 +2207,45 @@
     s_axi_aresetn = 1;
 
     // Access in the first cycle after the release
+    access_after_axi_release(8'h40, 32'hFFFF_FFFF, ADDR_CONFIG, RESP_SLVERR, RESP_OKAY, CONFIG_RESET);
+    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the AXI reset and an unlisted write");
+    finish_traffic();
+
+    // Reset twice more, each time after accesses with the other responses, so that a response kept over a reset shows
+    expect_write(8'h04, 32'hFFFF_FFFF, RESP_SLVERR, "unlisted write before the second AXI reset");
+    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG before the second AXI reset");
+    pulse_axi_reset();
+    access_after_axi_release(ADDR_CONFIG, set_config[0], 8'h01, RESP_OKAY, RESP_SLVERR, 0);
+    expect_read(ADDR_CONFIG, set_config[0] & CONFIG_BITS, "CONFIG written in the first cycle after the AXI reset");
+    expect_read(8'hFC, 0, "unlisted read before the third AXI reset", RESP_SLVERR);
+    pulse_axi_reset();
+    access_after_axi_release(ADDR_FRAMES_OUT, 32'hFFFF_FFFF, ADDR_FRAMES_OUT, RESP_SLVERR, RESP_OKAY, 32'(model_frames_out));
+    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the third AXI reset");
+    check_counters("after three AXI resets");
+  endtask
+
+  // Assert the AXI reset for four AXI cycles
+  task automatic pulse_axi_reset();
+    @(axi_drive);
+    s_axi_aresetn = 0;
+    axi_wait(4);
+    s_axi_aresetn = 1;
+  endtask
+
+  // Offer a write and a read in the first cycle after the AXI reset ends
+  task automatic access_after_axi_release(input logic [7:0] write_address, input logic [31:0] write_data, input logic [7:0] read_address,
+                                          input logic [1:0] bresp, input logic [1:0] rresp, input logic [31:0] expected);
+    longint write_edge;
+    longint read_edge;
+    logic [31:0] data;
     @(axi_drive);
     while (axi_reset)
       @(axi_drive);
-    fork
-      send_write_address(8'h40, 0, edges[0], dropped[0]);
-      send_write_data(32'hFFFF_FFFF, 4'hF, 0, edges[1], dropped[1]);
-      take_write_response(0, edges[2], dropped[2]);
-      send_read_address(ADDR_CONFIG, 0, edges[3], dropped[3]);
-      take_read_data(0, data, edges[4], dropped[4]);
-    join
-    if (edges[0] != axi_release_edge + 1 || edges[1] != axi_release_edge + 1 || edges[3] != axi_release_edge + 1)
-      error($sformatf("first accesses after the AXI reset accepted at edges %0d %0d %0d, release at edge %0d",
-                      edges[0], edges[1], edges[3], axi_release_edge));
-    if (data !== CONFIG_RESET)
-      error($sformatf("CONFIG 0x%08h after the AXI reset, expected 0x%08h", data, CONFIG_RESET));
-    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the AXI reset and an unmapped write");
-    finish_traffic();
+    access_pair(write_address, write_data, read_address, write_edge, read_edge, data);
+    if (write_edge != axi_release_edge + 1 || read_edge != axi_release_edge + 1)
+      error($sformatf("first accesses after the AXI reset accepted at edges %0d and %0d, release at edge %0d",
+                      write_edge, read_edge, axi_release_edge));
+    check_pair("reset_axi: first cycle after the AXI reset", write_address, read_address, bresp, rresp, data, expected);
   endtask
 
   // Bench state
@@ -2050,6 +2299,10 @@
     response_latency_max = 0;
     last_write_edge = 0;
     last_read_edge = 0;
+    write_responses = 0;
+    read_responses = 0;
+    slverr_writes = 0;
+    slverr_reads = 0;
   endfunction
 
   // Run selection
@@ -2095,6 +2348,10 @@
       default: error($sformatf("unknown run %s", test_name));
     endcase
     $display("run %s: %0d frames checked in %0d cycles", test_name, frames_done, cycle);
+    $display("run %s: %0d write and %0d read responses checked, %0d and %0d of them SLVERR",
+             test_name, write_responses, read_responses, slverr_writes, slverr_reads);
+    if (write_responses == 0 || read_responses == 0)
+      error("bench: no AXI response reached the monitor");
     end_run();
   end
 
