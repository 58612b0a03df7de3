--- a/tb/rdc_top_tests.svh
+++ b/tb/rdc_top_tests.svh
@@ -334,6 +334,73 @@
   end
 
   test_exact_windows();
+  // after the exact windows, whose noise stays as it was before these runs
+  test_queued_segments();
+  test_ready_gaps();
+endtask
+
+// QUEUED SEGMENTS OF ONE HEAD
+// A segment of 6 words on head 1 goes first behind a stopped reader and
+// keeps every place in flight taken, so both short segments of head 0 are
+// taken before either is issued. Without it, a segment of 5 words or less
+// would be issued whole while rd_ready is low, and head 0's two segments
+// would never wait together. With rd_ready at 1, head 0's second buffer must
+// be selected while the first is still being read. Picking the first again
+// shows as an unexpected segment or one out of order.
+task automatic queued_pair(input int first_decisions, input int second_decisions);
+  int samples [HEADS];
+  int ids [HEADS];
+  ready_mode = READY_RANDOM;
+  ready_percent = 0;
+  samples = '{default: 0};
+  samples[1] = 6 * 32;
+  run_round(4'h2, 0, 17, samples, 64, ids);
+  samples[1] = 0;
+  samples[0] = first_decisions;
+  run_round(4'h1, 0, 17, samples, 0, ids);
+  samples[0] = second_decisions;
+  run_round(4'h1, 0, 17, samples, 0, ids);
+  ready_mode = READY_ALWAYS;
+  wait_deliveries(20000.0);
+endtask
+
+task automatic test_queued_segments();
+  int matched [HEADS] = segments_matched;
+  set_all_windows(1'b0, 0, 17);
+  enable_heads(4'h3);
+  wait_config();
+  queued_pair(20, 50);
+  queued_pair(64, 90);
+  queued_pair(96, 32);
+  if (segments_matched[0] != matched[0] + 6 || segments_matched[1] != matched[1] + 3)
+    fail("queued_segments", $sformatf("heads 0 and 1 delivered %0d and %0d segments, expected 6 and 3",
+         segments_matched[0] - matched[0], segments_matched[1] - matched[1]));
+  enable_heads(4'hF);
+  wait_config();
+endtask
+
+// RD_READY IN GAPS
+// Segments of 16 words on every head are read with rd_ready low for 5 to 9
+// cycles and then high for 2 or 3, so the port's buffer fills behind each
+// gap and is read out across the next.
+task automatic test_ready_gaps();
+  int ids [HEADS];
+  int checks = hold_checks;
+  int resumes = stall_resumes;
+  set_all_windows(1'b0, 0, 40);
+  wait_config();
+  ready_mode = READY_GAPS;
+  gap_count = 0;
+  gap_left = 0;
+  gap_low = 1'b0;
+  run_equal_round(4'hF, 40, 512, ids);
+  run_equal_round(4'hF, 40, 512, ids);
+  wait_deliveries(50000.0);
+  ready_mode = READY_ALWAYS;
+  note($sformatf("rd_ready in gaps: %0d gaps, %0d cycles held, %0d stalls of 5 or more cycles ended by 2 transfers",
+       gap_count, hold_checks - checks, stall_resumes - resumes));
+  if (stall_resumes - resumes < 20)
+    fail("ready_gaps", $sformatf("only %0d stalls of 5 or more cycles were followed by 2 transfers", stall_resumes - resumes));
 endtask
 
 // EXACT WINDOWS
@@ -1101,6 +1168,50 @@
   end
 
   test_overflow_resume();
+  test_read_rate();
+endtask
+
+// READ RATE
+// Two full segments on every head fill all eight buffers behind a stopped
+// reader. With rd_ready then held at 1, the port reads the 4,096 words back
+// to back, two cycles of selection and loading between segments.
+task automatic test_read_rate();
+  int ids [HEADS];
+  int length = (2 * SEG_DECISIONS + 80 + 15) / 16;
+  int trigger;
+  int start;
+  int words;
+  int cycles;
+  real rate;
+  real limit;
+  set_all_windows(1'b0, 0, length);
+  wait_config();
+  ready_mode = READY_RANDOM;
+  ready_percent = 0;
+  trigger = sclk_count + 40;
+  schedule_pulse(trigger, 16);
+  for (int h = 0; h < HEADS; h++) ids[h] = window_burst(h, trigger, 0, length, 0, 2 * SEG_DECISIONS, 64);
+  wait_cycle(trigger + 16 * length + 16 + DRAIN_CYCLES + 200);
+
+  // The read agent drives rd_ready at the falling edge, so the mode is
+  // changed between edges and the first edge with rd_ready at 1 is start + 1.
+  @(posedge dclk);
+  #1.0;
+  words = words_seen;
+  start = dclk_count;
+  ready_mode = READY_ALWAYS;
+  limit = $realtime + 100000.0;
+  while (words_seen - words < 2 * HEADS * SEG_WORDS && $realtime < limit) @(posedge dclk);
+  cycles = last_pop_edge - start;
+  wait_deliveries(20000.0);
+  if (words_seen - words < 2 * HEADS * SEG_WORDS) begin
+    fail("read_rate", $sformatf("%0d of the %0d queued words were read", words_seen - words, 2 * HEADS * SEG_WORDS));
+  end else begin
+    rate = real'(words_seen - words) / real'(cycles);
+    $display("FIGURE read_words_per_cycle %0.4f", rate);
+    note($sformatf("read rate: %0d words in %0d dclk cycles", words_seen - words, cycles));
+    if (rate < 0.99) fail("read_rate", $sformatf("%0.4f words per dclk cycle, under 0.99", rate));
+  end
 endtask
 
 // OVERFLOW ON EVERY HEAD
