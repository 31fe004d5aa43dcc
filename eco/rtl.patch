--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -34,10 +34,15 @@
   input  logic [31:0] count_frames_failed,
   input  logic [31:0] count_frames_dropped,
   input  logic [31:0] count_iterations,
-  input  logic        core_reset_active
+  input  logic        core_reset_active,
+
+  // STATUS flags of the core domain
+  output logic [1:0]  status_clear,
+  input  logic [1:0]  status_flags
 );
 
   localparam logic [7:0] CONFIG_OFFSET = 8'h00;
+  localparam logic [7:0] STATUS_OFFSET = 8'h04;
   localparam logic [7:0] FRAMES_OUT_OFFSET = 8'h10;
   localparam logic [7:0] FRAMES_FAILED_OFFSET = 8'h14;
   localparam logic [7:0] FRAMES_DROPPED_OFFSET = 8'h18;
@@ -47,6 +52,7 @@
   logic        clk_read;
   logic        address_held;
   logic        address_config;
+  logic        address_status;
   logic        data_held;
   logic [6:0]  data_fields;
   logic [2:0]  data_strobes;
@@ -56,6 +62,7 @@
   logic        data_take;
   logic        write_now;
   logic        write_config;
+  logic        write_status;
   logic [6:0]  write_fields;
   logic [2:0]  write_strobes;
   logic        read_take;
@@ -73,6 +80,7 @@
   // Write at the edge where the second channel is accepted
   assign write_now = (address_take || address_held) && (data_take || data_held);
   assign write_config = address_take ? (s_axi_awaddr == CONFIG_OFFSET) : address_config;
+  assign write_status = address_take ? (s_axi_awaddr == STATUS_OFFSET) : address_status;
   assign write_fields = data_take ? {s_axi_wdata[16], s_axi_wdata[11:8], s_axi_wdata[1:0]} : data_fields;
   assign write_strobes = data_take ? s_axi_wstrb[2:0] : data_strobes;
 
@@ -88,8 +96,10 @@
     end
 
   always_ff @(posedge s_axi_aclk)
-    if (address_take)
+    if (address_take) begin
       address_config <= s_axi_awaddr == CONFIG_OFFSET;
+      address_status <= s_axi_awaddr == STATUS_OFFSET;
+    end
 
   clock_gate u_data_gate (
     .clk         (s_axi_aclk),
@@ -118,12 +128,18 @@
         config_early_stop <= write_fields[6];
     end
 
-  // Answer SLVERR to a write anywhere but CONFIG
+  // Request the STATUS bits that a write clears for the next AXI cycle
+  // The flags live in the core domain, which acts on the request's first clk edge. A new write is not accepted
+  // before the response is taken, so a request never lasts two AXI cycles in a row.
+  always_ff @(posedge s_axi_aclk)
+    status_clear <= {2{write_now && write_status && write_strobes[0]}} & write_fields[1:0];
+
+  // Answer SLVERR to a write anywhere but CONFIG and STATUS
   always_ff @(posedge s_axi_aclk)
     if (!rst_n)
       write_error <= 1'b0;
     else if (write_now)
-      write_error <= !write_config;
+      write_error <= !(write_config || write_status);
 
   assign s_axi_bvalid = bvalid && rst_n;
   assign s_axi_bresp = {write_error, 1'b0};
@@ -136,6 +152,7 @@
     read_listed = 1'b1;
     case (s_axi_araddr)
       CONFIG_OFFSET:         read_value = {15'd0, config_early_stop, 4'd0, config_max_iter, 6'd0, config_offset};
+      STATUS_OFFSET:         read_value = core_reset_active ? 32'd0 : {30'd0, status_flags};
       FRAMES_OUT_OFFSET:     read_value = core_reset_active ? 32'd0 : count_frames_out;
       FRAMES_FAILED_OFFSET:  read_value = core_reset_active ? 32'd0 : count_frames_failed;
       FRAMES_DROPPED_OFFSET: read_value = core_reset_active ? 32'd0 : count_frames_dropped;
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -42,6 +42,8 @@
   output logic [31:0] count_frames_failed,
   output logic [31:0] count_frames_dropped,
   output logic [31:0] count_iterations,
+  input  logic [1:0]  status_clear,
+  output logic [1:0]  status_flags,
 
   // message memory
   output logic        phase,
@@ -782,4 +784,21 @@
     else
       count_iterations <= count_iterations + 32'(report_iterations[report_read]);
 
+  // Set a STATUS flag with each count of FRAMES_DROPPED or FRAMES_FAILED
+  // A clear request from the AXI domain lasts one AXI cycle, two clk edges. Only the first of them clears, so an
+  // event at the first edge is not cleared again at the second.
+  logic status_clear_seen;
+  logic [1:0] status_events;
+
+  assign status_events = {frame_offered && report_fail[report_read], frame_dropped};
+
+  always_ff @(posedge clk)
+    status_clear_seen <= |status_clear;
+
+  always_ff @(posedge clk)
+    if (!rst_n)
+      status_flags <= 2'b00;
+    else
+      status_flags <= status_events | (status_flags & ~(status_clear & {2{!status_clear_seen}}));
+
 endmodule
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -109,6 +109,8 @@
   logic [31:0]   count_frames_out;
   logic [31:0]   count_frames_failed;
   logic [31:0]   count_frames_dropped;
+  logic [1:0]    status_clear;
+  logic [1:0]    status_flags;
   logic [31:0]   count_iterations;
 
   // decoder core
@@ -298,6 +300,8 @@
     .count_frames_failed    (count_frames_failed),
     .count_frames_dropped   (count_frames_dropped),
     .count_iterations       (count_iterations),
+    .status_clear           (status_clear),
+    .status_flags           (status_flags),
     .phase                  (phase),
     .access_valid           (access_valid),
     .access_load            (access_load),
@@ -501,7 +505,9 @@
     .count_frames_failed  (count_frames_failed),
     .count_frames_dropped (count_frames_dropped),
     .count_iterations     (count_iterations),
-    .core_reset_active    (core_reset_active)
+    .core_reset_active    (core_reset_active),
+    .status_clear         (status_clear),
+    .status_flags         (status_flags)
   );
 
 endmodule
