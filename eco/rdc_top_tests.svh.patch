--- a/tb/rdc_top_tests.svh
+++ b/tb/rdc_top_tests.svh
@@ -1988,3 +1988,570 @@
     if (status[0] !== 1'b0) fail("phase_sat", $sformatf("STATUS.phase_sat of channel %0d is set", h));
   end
 endtask
+
+// READ HOLD
+// CTRL.read_hold (bit 4) keeps the read port from selecting a segment. A
+// CTRL write posted just after a falling rclk edge goes out in the second
+// slot and lands in the top's master 5 edges later, and the checks below
+// are timed from that edge.
+typedef enum int {HOLD_NONE, HOLD_SET, HOLD_PULSE} hold_kind_t;
+
+logic [3:0] hold_enables = 4'hF;       // CTRL bits 3 to 0 written with the bit
+bit         hold_logging = 1'b0;
+bit         hold_forbid = 1'b0;        // no segment may start at the port
+bit         hold_flagged = 1'b0;
+string      hold_phase = "";
+real        hold_start_time [$];       // every segment start taken at the port
+int         hold_start_head [$];
+real        hold_dclk_edge = 0.0;
+real        hold_free_delay = 0.0;     // freeing pop to the next first word
+real        hold_resume_max = 0.0;
+real        hold_held_ns = 0.0;
+int         hold_waiting [HEADS];      // segments waiting in each head
+int         hold_overflow [HEADS];     // segments dropped since the sclk reset
+
+always @(posedge dclk) hold_dclk_edge <= $realtime;
+
+always @(negedge dclk) begin : hold_monitor
+  if (hold_logging) begin
+    #0.1;
+    if (dclk_rst_n && rd_valid === 1'b1 && rd_first === 1'b1) begin
+      if (hold_forbid && !hold_flagged) begin
+        hold_flagged = 1'b1;
+        fail("read_hold_select", $sformatf("%s: head %0d started a segment while CTRL.read_hold was 1", hold_phase, rd_head));
+      end
+      if (rd_ready) begin
+        hold_start_time.push_back($realtime);
+        hold_start_head.push_back(int'(rd_head));
+      end
+    end
+  end
+end
+
+function automatic int hold_ctrl(bit value);
+  return int'({value, hold_enables});
+endfunction
+
+function automatic int hold_last_head();
+  return (hold_start_head.size() > 0) ? hold_start_head[hold_start_head.size() - 1] : -1;
+endfunction
+
+// CTRL WRITES
+task automatic hold_post(input bit value, output int id, output real landing);
+  int slot;
+  if (ring_requests.size() != 0) fail("bench", "a CTRL write was posted behind other ring requests");
+  @(negedge rclk);
+  #0.1;
+  slot = rclk_count + 2;
+  ring_post(1'b1, TOP_NODE, TOP_CTRL, hold_ctrl(value), id, slot);
+  landing = rclk_edge_at(slot + RING_LATENCY - 1);
+endtask
+
+task automatic hold_finish(input int id);
+  frame_t f;
+  bit lost;
+  ring_wait(id, f, lost);
+  if (lost || f.ack !== 1'b1)
+    fail("read_hold_ctrl", $sformatf("%s: CTRL write came back with ack %b (lost %b)", hold_phase, f.ack, lost));
+endtask
+
+// The bench's forbid follows the master from the landing on.
+task automatic hold_set(input bit value, output real landing);
+  int id;
+  hold_post(value, id, landing);
+  #(landing - $realtime);
+  hold_flagged = 1'b0;
+  hold_forbid = value;
+  hold_finish(id);
+  expect_register(TOP_NODE, TOP_CTRL, hold_ctrl(value), "read_hold_ctrl");
+endtask
+
+// A round on the heads in mask behind a held reader. A head whose two
+// buffers both wait drops the segment and counts it.
+task automatic hold_round(input int mask, input int length, input int count);
+  int samples [HEADS];
+  int ids [HEADS];
+  for (int h = 0; h < HEADS; h++) samples[h] = mask[h] ? count : 0;
+  run_round(mask, 0, length, samples, 64, ids);
+  for (int h = 0; h < HEADS; h++) begin
+    if (!mask[h]) continue;
+    if (hold_waiting[h] < 2) begin
+      hold_waiting[h]++;
+    end else begin
+      drop_burst(ids[h]);
+      hold_overflow[h]++;
+    end
+  end
+endtask
+
+task automatic hold_expect_overflow(input string check);
+  take_snapshot(TOP_NODE);
+  for (int h = 0; h < HEADS; h++) expect_register(TOP_NODE, TOP_SNAP_OVERFLOW + h, hold_overflow[h], check);
+  note($sformatf("read_hold %s: SNAP_OVERFLOW expected %0d %0d %0d %0d", hold_phase,
+       hold_overflow[0], hold_overflow[1], hold_overflow[2], hold_overflow[3]));
+endtask
+
+// The segments waiting at a clear must start head by head from the head
+// after last, or in any order for a last of -1, and the first within 3
+// dclk cycles and the calibrated delay of the landing. With exact set,
+// no other segment may start.
+task automatic hold_expect_resume(input string check, input int from, input int last, input real landing, input bit exact);
+  int expected [$];
+  int left [HEADS];
+  int total = 0;
+  int h = last;
+  real limit;
+  real delay;
+  string seen = "";
+  string wanted = "";
+  left = hold_waiting;
+  foreach (left[i]) total += left[i];
+  if (last >= 0)
+    while (expected.size() < total) begin
+      h = (h + 1) % HEADS;
+      if (left[h] > 0) begin
+        expected.push_back(h);
+        left[h]--;
+      end
+    end
+
+  limit = $realtime + 50000.0;
+  while (hold_start_time.size() < from + total && $realtime < limit) #100;
+  if (exact) #2000;
+  if (hold_start_time.size() < from + total) begin
+    fail(check, $sformatf("%s: %0d of %0d waiting segments started", hold_phase, hold_start_time.size() - from, total));
+    return;
+  end
+  if (exact && hold_start_time.size() != from + total)
+    fail(check, $sformatf("%s: %0d segments started for %0d waiting", hold_phase, hold_start_time.size() - from, total));
+
+  if (last < 0) left = '{default: 0};
+  for (int i = 0; i < total; i++) begin
+    seen = {seen, $sformatf(" %0d", hold_start_head[from + i])};
+    if (last >= 0) wanted = {wanted, $sformatf(" %0d", expected[i])};
+    else left[hold_start_head[from + i]]++;
+  end
+  if (last >= 0 && seen != wanted)
+    fail(check, $sformatf("%s: heads%s started, the round-robin after head %0d gives%s", hold_phase, seen, last, wanted));
+  if (last < 0)
+    for (int i = 0; i < HEADS; i++)
+      if (left[i] != hold_waiting[i])
+        fail(check, $sformatf("%s: head %0d started %0d segments, %0d were waiting", hold_phase, i, left[i], hold_waiting[i]));
+  if (total > 0) begin
+    delay = hold_start_time[from] - landing;
+    if (delay > hold_resume_max) hold_resume_max = delay;
+    if (delay > 3 * DCLK_PERIOD + hold_free_delay)
+      fail(check, $sformatf("%s: the first segment started %0.1f ns after the bit fell, more than 3 cycles and %0.1f ns",
+           hold_phase, delay, hold_free_delay));
+    note($sformatf("read_hold %s: heads%s started, the first %0.1f ns after the bit fell", hold_phase, seen, delay));
+  end
+  hold_waiting = '{default: 0};
+endtask
+
+// Lets the reader take words of the open segment of head until count.
+task automatic hold_take_until(input int head, input int count);
+  real limit = $realtime + 20000.0;
+  ready_mode = READY_ALWAYS;
+  while (segment_words[head].size() < count && $realtime < limit) begin
+    @(negedge dclk);
+    #1.0;
+  end
+  ready_mode = READY_RANDOM;
+  ready_percent = 0;
+  if (!segment_open[head] || segment_words[head].size() != count)
+    fail("bench", $sformatf("head %0d: %0d words taken, not %0d", head, segment_words[head].size(), count));
+endtask
+
+// WINDOW SWEEP
+// Heads a and b close a segment of 300 decisions each behind a stopped
+// reader. The port selects one (x) and issues until 5 words are in flight.
+// The reader takes words until only x's last word is left to issue, then
+// one more on the dclk edge offset cycles after the last edge before the
+// landing. That frees a place for the last word, after which the other
+// segment (y) is selected unless the bit has reached the port. started
+// tells whether y started before the bit was cleared.
+task automatic hold_step(input int step, input hold_kind_t kind, input int offset, output bit started);
+  int samples [HEADS];
+  int ids [HEADS];
+  int a = step % HEADS;
+  int b = (a + 1 + (step / HEADS) % 3) % HEADS;
+  int words = (300 + 31) / 32;
+  int x;
+  int y;
+  int from;
+  int slot;
+  int set_id;
+  int clear_id;
+  real landing;
+  real clear_landing;
+  real edge_time;
+  real pop_time;
+  real start_time;
+  real limit;
+  started = 1'b0;
+  ready_mode = READY_RANDOM;
+  ready_percent = 0;
+  samples = '{default: 0};
+  samples[a] = 300;
+  samples[b] = 300;
+  run_round((1 << a) | (1 << b), 0, 24, samples, 64, ids);
+  if (rd_valid !== 1'b1 || rd_first !== 1'b1) begin
+    fail("bench", $sformatf("sweep step %0d: no segment waits at the port", step));
+    ready_mode = READY_ALWAYS;
+    wait_deliveries(20000.0);
+    return;
+  end
+  x = rd_head;
+  y = (x == a) ? b : a;
+  hold_take_until(x, words - 6);
+  repeat (10) @(negedge dclk);
+  from = hold_start_time.size();
+
+  if (kind == HOLD_NONE) begin
+    landing = $realtime + 100.0;
+  end else begin
+    @(negedge rclk);
+    #0.1;
+    slot = rclk_count + 2;
+    ring_post(1'b1, TOP_NODE, TOP_CTRL, hold_ctrl(1'b1), set_id, slot);
+    if (kind == HOLD_PULSE) ring_post(1'b1, TOP_NODE, TOP_CTRL, hold_ctrl(1'b0), clear_id, slot + 1);
+    landing = rclk_edge_at(slot + RING_LATENCY - 1);
+  end
+  edge_time = hold_dclk_edge + DCLK_PERIOD * $floor((landing - hold_dclk_edge) / DCLK_PERIOD);
+  pop_time = edge_time + offset * DCLK_PERIOD;
+  if (pop_time - 6.0 <= $realtime) fail("bench", $sformatf("sweep step %0d: offset %0d is already past", step, offset));
+  else #(pop_time - 6.0 - $realtime);
+  if (!segment_open[x] || segment_words[x].size() != words - 6)
+    fail("bench", $sformatf("sweep step %0d: head %0d has %0d words out before the last issue", step, x, segment_words[x].size()));
+  ready_mode = READY_ALWAYS;
+
+  #(((landing > pop_time) ? landing : pop_time) + 300.0 - $realtime);
+  started = hold_start_time.size() > from;
+  if (kind == HOLD_SET) begin
+    hold_finish(set_id);
+    hold_post(1'b0, clear_id, clear_landing);
+    hold_finish(clear_id);
+  end else if (kind == HOLD_PULSE) begin
+    clear_landing = landing + RCLK_PERIOD;
+    hold_finish(set_id);
+    hold_finish(clear_id);
+  end
+
+  limit = $realtime + 5000.0;
+  while (hold_start_time.size() == from && $realtime < limit) @(negedge dclk);
+  if (hold_start_time.size() == from) begin
+    fail("read_hold_window", $sformatf("sweep step %0d: the segment of head %0d never started", step, y));
+  end else begin
+    start_time = hold_start_time[from];
+    if (hold_start_head[from] != y)
+      fail("read_hold_window", $sformatf("sweep step %0d: head %0d started, head %0d was waiting", step, hold_start_head[from], y));
+    if (kind == HOLD_NONE)
+      hold_free_delay = start_time - pop_time;
+    else if (!started && start_time - clear_landing > 3 * DCLK_PERIOD + hold_free_delay)
+      fail("read_hold_resume", $sformatf("sweep step %0d: head %0d started %0.1f ns after the bit fell", step, y, start_time - clear_landing));
+    if (kind == HOLD_SET && offset >= 3 && started)
+      fail("read_hold_window", $sformatf("sweep step %0d: head %0d was selected %0d cycles after the bit landed", step, y, offset + 1));
+    if (kind == HOLD_SET && offset <= -4 && !started)
+      fail("read_hold_window", $sformatf("sweep step %0d: head %0d was held though its selection came before the bit landed", step, y));
+    note($sformatf("read_hold sweep %0d %s offset %0d: head %0d starts %0.1f ns after the pop", step,
+         (kind == HOLD_NONE) ? "none" : (kind == HOLD_SET) ? "set" : "pulse", offset, y, start_time - pop_time));
+  end
+  wait_deliveries(20000.0);
+  #500;
+  if (hold_start_time.size() != from + 1)
+    fail("read_hold_window", $sformatf("sweep step %0d: %0d segments started for one waiting", step, hold_start_time.size() - from));
+  if (segment_open[x] || segment_open[y])
+    fail("read_hold_window", $sformatf("sweep step %0d: a segment did not end", step));
+endtask
+
+task automatic hold_sweep();
+  int first = 1;
+  int last_started = -100;
+  int first_held = 100;
+  bit started;
+  hold_phase = "sweep";
+  set_all_windows(1'b0, 0, 24);
+  wait_config();
+  hold_step(0, HOLD_NONE, 10, started);
+  if (hold_free_delay <= 0.0 || hold_free_delay > 500.0)
+    fail("bench", $sformatf("calibrated start delay of %0.1f ns", hold_free_delay));
+  for (int offset = -4; offset <= 4; offset++) begin
+    hold_step(first++, HOLD_SET, offset, started);
+    if (started && offset > last_started) last_started = offset;
+    if (!started && offset < first_held) first_held = offset;
+  end
+  note($sformatf("read_hold sweep: selected up to offset %0d, held from offset %0d", last_started, first_held));
+  if (last_started > first_held)
+    fail("read_hold_window", $sformatf("selections were held at offset %0d but made at offset %0d", first_held, last_started));
+  for (int offset = 0; offset <= 5; offset++) hold_step(first++, HOLD_PULSE, offset, started);
+  ready_mode = READY_ALWAYS;
+endtask
+
+// CTRL READ BACK
+task automatic hold_ctrl_values();
+  int values [$] = '{16'h0010, 16'hFFFF, 16'h000A, 16'h001A, 16'hFFE5, 16'h0000, 16'h000F};
+  hold_phase = "ctrl";
+  foreach (values[i]) begin
+    ring_write(TOP_NODE, TOP_CTRL, values[i]);
+    expect_register(TOP_NODE, TOP_CTRL, values[i] & 16'h001F, "read_hold_ctrl");
+  end
+  wait_config();
+endtask
+
+// PORT IDLE
+// Set and cleared with nothing to read, then set with heads 1 and 3
+// disabled by bits 3 to 0 and given valid samples all the same.
+task automatic hold_idle();
+  int start_words;
+  int from;
+  int last;
+  real landing;
+  hold_phase = "idle";
+  ready_mode = READY_ALWAYS;
+  wait_deliveries(20000.0);
+  #1000;
+  if (rd_valid !== 1'b0) fail("bench", "the read port is not idle");
+  start_words = words_seen;
+  hold_set(1'b1, landing);
+  repeat (8) @(negedge dclk);
+  hold_set(1'b0, landing);
+  if (words_seen != start_words) fail("read_hold_idle", "words were read with nothing waiting");
+
+  hold_enables = 4'h5;
+  hold_set(1'b1, landing);
+  wait_config();
+  last = hold_last_head();
+  from = hold_start_time.size();
+  hold_waiting = '{default: 0};
+  background_valid[1] = 1'b1;
+  background_valid[3] = 1'b1;
+  hold_round(4'h5, 24, 300);
+  background_valid[1] = 1'b0;
+  background_valid[3] = 1'b0;
+  #(2.0 * (SEG_WORDS + 2) * DCLK_PERIOD);
+  if (words_seen != start_words) fail("read_hold_idle", "words were read while the bit was 1");
+  hold_enables = 4'hF;
+  hold_set(1'b0, landing);
+  hold_expect_resume("read_hold_idle", from, last, landing, 1'b1);
+  wait_config();
+  wait_deliveries(20000.0);
+endtask
+
+// MID-SEGMENT
+// Every head closes a segment of 1,200 decisions behind a stopped reader,
+// and the bit lands while the slow reader is still taking the first. That
+// segment ends whole. Three rounds follow at full reader speed: the head
+// read first fills both buffers and drops the third round, every other
+// head drops the second and third.
+task automatic hold_mid_segment();
+  int ids [HEADS];
+  int words = (1200 + 31) / 32;
+  int x;
+  int id;
+  int from;
+  real landing;
+  real limit;
+  hold_phase = "mid-segment";
+  set_all_windows(1'b0, 0, 100);
+  wait_config();
+  ready_mode = READY_RANDOM;
+  ready_percent = 0;
+  run_equal_round(4'hF, 100, 1200, ids);
+  if (rd_valid !== 1'b1 || rd_first !== 1'b1) begin
+    fail("bench", "mid-segment: no segment waits at the port");
+    return;
+  end
+  x = rd_head;
+  ready_mode = READY_SLOW;
+  ready_period = 4;
+  limit = $realtime + 10000.0;
+  while (segment_words[x].size() < 4 && $realtime < limit) @(negedge dclk);
+
+  hold_post(1'b1, id, landing);
+  #(landing - $realtime);
+  hold_flagged = 1'b0;
+  hold_forbid = 1'b1;
+  #(3 * DCLK_PERIOD);
+  if (!segment_open[x] || segment_words[x].size() >= words - 6)
+    fail("bench", $sformatf("mid-segment: head %0d has %0d of %0d words out when the bit reaches the port", x, segment_words[x].size(), words));
+  hold_finish(id);
+  expect_register(TOP_NODE, TOP_CTRL, hold_ctrl(1'b1), "read_hold_ctrl");
+
+  limit = $realtime + 50000.0;
+  while (segment_open[x] && $realtime < limit) @(negedge dclk);
+  if (segment_open[x] || last_segment_count[x] != 1200)
+    fail("read_hold_tail", $sformatf("head %0d: the segment being read ended with %0d of 1200 decisions", x, last_segment_count[x]));
+  ready_mode = READY_ALWAYS;
+  hold_waiting = '{default: 1};
+  hold_waiting[x] = 0;
+
+  set_all_windows(1'b0, 0, 40);
+  wait_config();
+  hold_round(4'hF, 40, 300);
+  hold_round(4'hF, 40, 400);
+  hold_round(4'hF, 40, 500);
+  hold_held_ns = $realtime - landing;
+  if (hold_held_ns < 2.0 * (SEG_WORDS + 2) * DCLK_PERIOD)
+    fail("bench", $sformatf("mid-segment: held for %0.1f ns, less than two full segments' read time", hold_held_ns));
+  hold_expect_overflow("read_hold_overflow");
+
+  from = hold_start_time.size();
+  hold_set(1'b0, landing);
+  hold_expect_resume("read_hold_resume", from, x, landing, 1'b1);
+  wait_deliveries(50000.0);
+endtask
+
+// RESETS WITH THE BIT AT 1
+// Each reset falls while one round waits behind the held reader and the
+// next is on tape.
+task automatic hold_second_round(output int ids [HEADS]);
+  int trigger = sclk_count + 40;
+  schedule_pulse(trigger, 16);
+  for (int h = 0; h < HEADS; h++) ids[h] = window_burst(h, trigger, 0, 60, 0, 800, 64);
+  wait_cycle(trigger + 32 + 400);
+endtask
+
+task automatic hold_reset_rclk();
+  int ids [HEADS];
+  int reset_cycle;
+  int from;
+  int last;
+  real landing;
+  real t;
+  hold_phase = "rclk reset";
+  set_all_windows(1'b0, 0, 60);
+  wait_config();
+  ready_mode = READY_RANDOM;
+  ready_percent = 50;
+  hold_set(1'b1, landing);
+  last = hold_last_head();
+  hold_waiting = '{default: 0};
+  hold_round(4'hF, 60, 800);
+  hold_second_round(ids);
+
+  // The reset clears the master as it falls, so the resume is timed from
+  // there like a cleared bit.
+  ready_mode = READY_ALWAYS;
+  @(negedge rclk);
+  #3.0;
+  reset_cycle = sclk_count;
+  for (int h = 0; h < HEADS; h++) truncate_burst(ids[h], reset_cycle - bursts[ids[h]].start_cycle);
+  from = hold_start_time.size();
+  t = $realtime;
+  hold_forbid = 1'b0;
+  hold_enables = 4'h0;
+  pulse_rclk_reset();
+  check_first_frame(TOP_NODE);
+  expect_register(TOP_NODE, TOP_CTRL, 0, "read_hold_rclk_reset");
+  hold_expect_resume("read_hold_rclk_reset", from, last, t, 1'b0);
+  wait_config();
+  wait_deliveries(50000.0);
+  hold_enables = 4'hF;
+endtask
+
+task automatic hold_reset_dclk();
+  int ids [HEADS];
+  int from;
+  int early;
+  real landing;
+  real allowed;
+  hold_phase = "dclk reset";
+  set_all_windows(1'b0, 0, 60);
+  hold_set(1'b1, landing);
+  wait_config();
+  ready_mode = READY_RANDOM;
+  ready_percent = 50;
+  hold_waiting = '{default: 0};
+  hold_round(4'hF, 60, 800);
+  hold_second_round(ids);
+
+  // The synchronizer restarts at 0, so a selection within 3 cycles of the
+  // release is allowed and must be read whole. The release waits 2 edges
+  // in the reset synchronizer.
+  @(negedge dclk);
+  from = hold_start_time.size();
+  hold_forbid = 1'b0;
+  dclk_reset_at($realtime + 1.0);
+  allowed = $realtime + 5 * DCLK_PERIOD + hold_free_delay;
+  #(allowed - $realtime);
+  early = hold_start_time.size() - from;
+  hold_flagged = 1'b0;
+  hold_forbid = 1'b1;
+  wait_cycle(bursts[ids[0]].start_cycle + 800 + DRAIN_CYCLES + 200);
+  #(2.0 * (SEG_WORDS + 2) * DCLK_PERIOD);
+  expect_register(TOP_NODE, TOP_CTRL, hold_ctrl(1'b1), "read_hold_dclk_reset");
+  note($sformatf("read_hold dclk reset: %0d segments started within 3 cycles of the release", early));
+
+  // The reset took the first round, and the second waits.
+  hold_waiting = '{default: 1};
+  from = hold_start_time.size();
+  hold_set(1'b0, landing);
+  hold_expect_resume("read_hold_dclk_reset", from, -1, landing, 1'b1);
+  wait_deliveries(50000.0);
+endtask
+
+task automatic hold_reset_sclk();
+  int ids [HEADS];
+  int from;
+  int last;
+  real landing;
+  hold_phase = "sclk reset";
+  hold_set(1'b1, landing);
+  ready_mode = READY_RANDOM;
+  ready_percent = 50;
+  last = hold_last_head();
+  hold_waiting = '{default: 0};
+  hold_round(4'hF, 60, 800);
+  hold_second_round(ids);
+
+  // The taken round survives behind the bit, the one on tape is cleared.
+  align_sclk();
+  sclk_reset_at($realtime);
+  wait_config();
+  hold_overflow = '{default: 0};
+  expect_register(TOP_NODE, TOP_CTRL, hold_ctrl(1'b1), "read_hold_sclk_reset");
+  expect_top_counters_clear("read_hold_sclk_reset");
+  #(2.0 * (SEG_WORDS + 2) * DCLK_PERIOD);
+  ready_mode = READY_ALWAYS;
+  from = hold_start_time.size();
+  hold_set(1'b0, landing);
+  hold_expect_resume("read_hold_sclk_reset", from, last, landing, 1'b1);
+  wait_deliveries(50000.0);
+endtask
+
+task automatic test_read_hold();
+  int ids [HEADS];
+  setup_channels();
+  set_all_windows(1'b0, 0, 24);
+  enable_heads(4'hF);
+  wait_config();
+  ready_mode = READY_ALWAYS;
+  hold_logging = 1'b1;
+  hold_overflow = '{default: 0};
+  run_equal_round(4'hF, 24, 300, ids);
+  wait_deliveries(20000.0);
+
+  hold_ctrl_values();
+  hold_sweep();
+  hold_idle();
+  hold_mid_segment();
+  hold_reset_rclk();
+  hold_reset_dclk();
+  hold_reset_sclk();
+
+  // Back to release 1.3's behaviour
+  hold_phase = "after";
+  set_all_windows(1'b0, 0, 24);
+  enable_heads(4'hF);
+  wait_config();
+  expect_register(TOP_NODE, TOP_CTRL, 16'h000F, "read_hold_ctrl");
+  ready_mode = READY_RANDOM;
+  ready_percent = 70;
+  run_equal_round(4'hF, 24, 300, ids);
+  wait_deliveries(20000.0);
+  hold_logging = 1'b0;
+  $display("FIGURE read_hold_held_ns %0.1f", hold_held_ns);
+  $display("FIGURE read_hold_resume_ns %0.1f", hold_resume_max);
+endtask
+
+final if (test_name == "read_hold" && failures != 0) $error("read_hold: %0d failed checks", failures);
