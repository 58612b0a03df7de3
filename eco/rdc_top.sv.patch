--- a/rtl/rdc_top.sv
+++ b/rtl/rdc_top.sv
@@ -396,6 +396,10 @@
     .drum_period      (drum_period)
   );
 
+  // CTRL.read_hold, from the ring node's rclk register to the read port,
+  // which synchronizes it to dclk
+  logic read_hold;
+
   rdc_ring_node u_ring_node (
     .rclk           (rclk_root),
     .rclk_rst_n     (rclk_reset_n),
@@ -430,7 +434,8 @@
     .window_delay   (window_delay),
     .window_length  (window_length),
     .overflow       (overflow),
-    .drum_period    (drum_period)
+    .drum_period    (drum_period),
+    .read_hold      (read_hold)
   );
 
   // PACKERS AND SEGMENT BUFFERS
@@ -772,6 +777,7 @@
     .clk          (dclk_root),
     .rst_n        (dclk_reset_n),
     .scan_en      (scan_en),
+    .read_hold    (read_hold),
     .available    (available),
     .take         (take),
     .desc_words   (desc_words),
