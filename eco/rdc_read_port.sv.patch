--- a/rtl/rdc_read_port.sv
+++ b/rtl/rdc_read_port.sv
@@ -3,6 +3,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
+  input  logic             read_hold,       // CTRL.read_hold, rclk
   input  logic [7:0]       available,
   input  logic [7:0]       take,
   input  logic [7:0][9:0]  desc_words,
@@ -91,7 +92,19 @@
     end
   end
 
-  assign select = ~loading & ~active & (head_ready != 4'd0);
+  // CTRL.read_hold through a two-stage synchronizer: while it reads 1 no new
+  // segment is selected, and the segment being read and every word in flight
+  // leave as usual. The synchronizer starts at 0 after a dclk reset.
+  logic hold;
+
+  rdc_sync u_hold_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (read_hold),
+    .q     (hold)
+  );
+
+  assign select = ~loading & ~active & ~hold & (head_ready != 4'd0);
   assign select_buffer = {select_head, head_pick[select_head]};
 
   // ISSUE
