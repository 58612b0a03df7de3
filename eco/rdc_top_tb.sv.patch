--- a/tb/rdc_top_tb.sv
+++ b/tb/rdc_top_tb.sv
@@ -318,11 +318,18 @@
   int          eq_taps = 10;
   bit          info_known = 1'b0;
 
+  // Release 1.3.1 adds CTRL.read_hold, bit 4 of the top's CTRL.
+  function automatic reg_desc_t bench_reg(int node, int addr);
+    reg_desc_t d = node_reg(node, addr, eq_taps);
+    if (node == TOP_NODE && addr == TOP_CTRL) d.mask = 16'h001F;
+    return d;
+  endfunction
+
   function automatic void model_reset();
     reg_desc_t d;
     for (int n = 0; n <= TOP_NODE; n++)
       for (int a = 0; a < 256; a++) begin
-        d = node_reg(n, a, eq_taps);
+        d = bench_reg(n, a);
         master[n][a] = d.stored ? reg_value(d, d.reset_value) : 16'h0000;
       end
   endfunction
@@ -357,7 +364,7 @@
 
   function automatic void ring_predict(frame_t f, ref ring_slot_t s);
     reg_desc_t d;
-    d = node_reg(f.node, f.addr, eq_taps);
+    d = bench_reg(f.node, f.addr);
     s.expect_ack = f.ack;
     s.check_data = 1'b0;
     s.expect_data = f.data;
@@ -1129,10 +1136,34 @@
   // TESTS
   `include "rdc_top_tests.svh"
 
+  // One test by name. A run may name a second test with +then=NAME, which
+  // follows the first after all three resets, so that a test of a later
+  // release shares a released run instead of adding a run.
+  task automatic run_test(string name);
+    case (name)
+      "workload":   test_workload();
+      "idle":       test_idle();
+      "bursts":     test_bursts();
+      "crosstalk":  test_crosstalk();
+      "ring":       test_ring();
+      "overflow":   test_overflow();
+      "reset_sclk": test_reset_sclk();
+      "reset_dclk": test_reset_dclk();
+      "reset_rclk": test_reset_rclk();
+      "reset_all":  test_reset_all();
+      "drain_edge": test_drain_edge();
+      "phase":      test_phase();
+      "read_hold":  test_read_hold();
+      default:      fail("bench", $sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // MAIN
   initial begin : main
     int value;
+    string then_name = "";
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", sclk_period));
     random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
@@ -1190,26 +1221,22 @@
     join
     repeat (3) @(negedge rclk);
 
-    case (test_name)
-      "workload":   test_workload();
-      "idle":       test_idle();
-      "bursts":     test_bursts();
-      "crosstalk":  test_crosstalk();
-      "ring":       test_ring();
-      "overflow":   test_overflow();
-      "reset_sclk": test_reset_sclk();
-      "reset_dclk": test_reset_dclk();
-      "reset_rclk": test_reset_rclk();
-      "reset_all":  test_reset_all();
-      "drain_edge": test_drain_edge();
-      "phase":      test_phase();
-      default:      fail("bench", $sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
 
     wait_deliveries(200000.0);
     #2000;
     for (int h = 0; h < HEADS; h++)
       if (segment_open[h]) fail("segment_open", $sformatf("head %0d: segment of %0d words never ended", h, segment_words[h].size()));
+    if (then_name != "") begin
+      note($sformatf("then test %s", then_name));
+      pulse_all_resets();
+      repeat (3) @(negedge rclk);
+      run_test(then_name);
+      wait_deliveries(200000.0);
+      #2000;
+      for (int h = 0; h < HEADS; h++)
+        if (segment_open[h]) fail("segment_open", $sformatf("head %0d: segment of %0d words never ended", h, segment_words[h].size()));
+    end
     note($sformatf("%0d words, segments per head %0d %0d %0d %0d, %0d ring frames checked, %0d stalled cycles checked",
          words_seen, segments_matched[0], segments_matched[1], segments_matched[2], segments_matched[3],
          ring_frames_checked, hold_checks));
