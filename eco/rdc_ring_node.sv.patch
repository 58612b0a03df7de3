--- a/rtl/rdc_ring_node.sv
+++ b/rtl/rdc_ring_node.sv
@@ -33,7 +33,8 @@
   output logic [3:0][15:0] window_delay,
   output logic [3:0][15:0] window_length,
   input  logic [3:0][15:0] overflow,         // sclk
-  input  logic [23:0]      drum_period       // sclk
+  input  logic [23:0]      drum_period,      // sclk
+  output logic             read_hold         // CTRL.read_hold, rclk
 );
 
   localparam int Registers = 13;
@@ -106,7 +107,7 @@
       case (last_addr)
         8'h00: begin
           writable = 1'b1;
-          read_value = {12'd0, ctrl};
+          read_value = {11'd0, read_hold, ctrl};
         end
         8'h05: begin
           writable = 1'b1;
@@ -153,6 +154,16 @@
   end
 
   // MASTER REGISTERS
+  // CTRL.read_hold (bit 4) has no copy on sclk: the read port synchronizes it
+  // to dclk itself.
+
+  always_ff @(posedge rclk or negedge rclk_rst_n) begin
+    if (!rclk_rst_n) begin
+      read_hold <= 1'b0;
+    end else if (store & (last_addr == 8'h00)) begin
+      read_hold <= last_data[4];
+    end
+  end
 
   logic [Registers-1:0] dirty;
   logic [Registers-1:0] written;
