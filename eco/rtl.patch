--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -60,6 +60,9 @@
   logic [2:0]  write_strobes;
   logic        read_take;
   logic [31:0] read_value;
+  logic        read_listed;
+  logic        write_error;
+  logic        read_error;
 
   // Accept each write channel once, and neither again until the response is taken
   assign s_axi_awready = !address_held && !bvalid && rst_n;
@@ -115,22 +118,34 @@
         config_early_stop <= write_fields[6];
     end
 
+  // Answer SLVERR to a write anywhere but CONFIG
+  always_ff @(posedge s_axi_aclk)
+    if (!rst_n)
+      write_error <= 1'b0;
+    else if (write_now)
+      write_error <= !write_config;
+
   assign s_axi_bvalid = bvalid && rst_n;
-  assign s_axi_bresp = 2'b00;
+  assign s_axi_bresp = {write_error, 1'b0};
 
   // Read at the edge where the address is accepted, so a CONFIG write at that edge is not yet seen
   assign s_axi_arready = !rvalid && rst_n;
   assign read_take = s_axi_arvalid && s_axi_arready;
 
-  always_comb
+  always_comb begin
+    read_listed = 1'b1;
     case (s_axi_araddr)
       CONFIG_OFFSET:         read_value = {15'd0, config_early_stop, 4'd0, config_max_iter, 6'd0, config_offset};
       FRAMES_OUT_OFFSET:     read_value = core_reset_active ? 32'd0 : count_frames_out;
       FRAMES_FAILED_OFFSET:  read_value = core_reset_active ? 32'd0 : count_frames_failed;
       FRAMES_DROPPED_OFFSET: read_value = core_reset_active ? 32'd0 : count_frames_dropped;
       ITERATIONS_OFFSET:     read_value = core_reset_active ? 32'd0 : count_iterations;
-      default:               read_value = 32'd0;
+      default: begin
+        read_value = 32'd0;
+        read_listed = 1'b0;
+      end
     endcase
+  end
 
   clock_gate u_read_gate (
     .clk         (s_axi_aclk),
@@ -148,7 +163,14 @@
     else
       rvalid <= read_take || (rvalid && !s_axi_rready);
 
+  // Answer SLVERR to a read outside the map
+  always_ff @(posedge s_axi_aclk)
+    if (!rst_n)
+      read_error <= 1'b0;
+    else if (read_take)
+      read_error <= !read_listed;
+
   assign s_axi_rvalid = rvalid && rst_n;
-  assign s_axi_rresp = 2'b00;
+  assign s_axi_rresp = {read_error, 1'b0};
 
 endmodule
