// COMMON STEPS

task automatic setup_channels();
  logic [15:0] info;
  ring_read(0, CH_INFO, info);
  eq_taps = info[11:8];
  if (eq_taps < 7 || eq_taps > 13) begin
    fail("info", $sformatf("INFO of node 0 gives EQ_TAPS %0d", eq_taps));
    eq_taps = 10;
  end
  info_known = 1'b1;
  model_reset();
  for (int n = 1; n < TOP_NODE; n++) ring_read(n, CH_INFO, info);
  for (int h = 0; h < HEADS; h++) noise_amplitude[h] = 2;
endtask

task automatic enable_heads(input int mask);
  ring_write(TOP_NODE, TOP_CTRL, mask);
endtask

// One rising edge of head_switch, a valid run in the window of every head
// in mask, and a wait until the windows have closed and drained.
task automatic run_round(input int mask, input int delay, input int length, input int samples [HEADS],
                         input int preamble, output int ids [HEADS]);
  int trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++)
    ids[h] = mask[h] ? window_burst(h, trigger, delay, length, 0, samples[h], preamble) : -1;
  wait_cycle(trigger + 16 * (delay + length) + 16 + DRAIN_CYCLES + 40);
endtask

task automatic run_equal_round(input int mask, input int length, input int count, output int ids [HEADS]);
  int per_head [HEADS];
  for (int h = 0; h < HEADS; h++) per_head[h] = count;
  run_round(mask, 0, length, per_head, 64, ids);
endtask

task automatic read_snap(input int node, input int addr, output int value);
  logic [15:0] raw;
  ring_read(node, addr, raw);
  value = raw;
endtask

task automatic expect_register(input int node, input int addr, input int expected, input string check);
  logic [15:0] raw;
  ring_read(node, addr, raw);
  if (raw !== 16'(expected))
    fail(check, $sformatf("node %0d addr 0x%02h reads 0x%04h, expected 0x%04h", node, addr, raw, 16'(expected)));
endtask

task automatic expect_top_counters_clear(input string check);
  take_snapshot(TOP_NODE);
  for (int h = 0; h < HEADS; h++) expect_register(TOP_NODE, TOP_SNAP_OVERFLOW + h, 0, check);
  expect_register(TOP_NODE, TOP_SNAP_DRUM_LO, 0, check);
  expect_register(TOP_NODE, TOP_SNAP_DRUM_HI, 0, check);
endtask

// A burst on every head in mask whose decisions are only counted.
task automatic count_round(input int mask, input int length, input int samples);
  int trigger = sclk_count + 40;
  int id;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++)
    if (mask[h]) begin
      id = window_burst(h, trigger, 0, length, 0, samples, 0);
      bursts[id].skip = samples;
    end
  wait_cycle(trigger + 16 * length + 16 + DRAIN_CYCLES + 40);
  wait_deliveries(50000.0);
endtask

// A window with sample_valid high from 40 cycles before it opens to 40
// cycles after it closes, so its decisions count the cycles of on_tape.
// The edge cycle is the one whose rising sclk edge first samples the new
// level of head_switch. The delay loads on the next edge, and on_tape
// follows the window by a cycle, so the input register takes its first
// sample 3 + 16 * delay cycles after the edge. An alignment of -1 leaves
// the offset against the tape to the search.
function automatic int exact_window(int head, int edge_cycle, int delay, int cycles, int alignment);
  int first = edge_cycle + 3 + 16 * delay;
  int last;
  int id;
  id = add_burst(head, first, cycles, 0, first + cycles + DRAIN_CYCLES - 8, first + cycles + DRAIN_CYCLES + 40);
  last = runs[head].size() - 1;
  runs[head][last].start = first - 40;
  runs[head][last].stop = first + cycles + 40;
  if (alignment >= 0) begin
    bursts[id].offset_lo = alignment;
    bursts[id].offset_hi = alignment;
  end
  return id;
endfunction

// SNAPSHOT OF A CHANNEL
// Reads are posted together and collected after.
int snap_gain [HEADS];
int snap_phase [HEADS];
int snap_coef [HEADS][16];
int snap_tap [HEADS][16];

task automatic read_channel_snapshot(input int head);
  int ids [$];
  frame_t f;
  bit lost;
  int id;
  take_snapshot(head);
  ring_post(1'b0, head, CH_SNAP_GAIN, 0, id);
  ids.push_back(id);
  ring_post(1'b0, head, CH_SNAP_PHASE, 0, id);
  ids.push_back(id);
  for (int j = 0; j < eq_taps; j++) begin
    ring_post(1'b0, head, CH_SNAP_EQ + j, 0, id);
    ids.push_back(id);
  end
  for (int i = 0; i < 16; i++) begin
    ring_post(1'b0, head, CH_SNAP_CANCEL_N + i, 0, id);
    ids.push_back(id);
  end
  foreach (ids[n]) begin
    ring_wait(ids[n], f, lost);
    if (lost) fail("ring_read", $sformatf("snapshot read %0d of node %0d was lost", n, head));
    if (n == 0) snap_gain[head] = f.data;
    else if (n == 1) snap_phase[head] = f.data;
    else if (n < 2 + eq_taps) snap_coef[head][n - 2] = signed16(f.data);
    else snap_tap[head][n - 2 - eq_taps] = signed16(f.data);
  end
endtask

// WORKLOAD
// Every head on tape without a break. The steady window leaves out the
// first and last 1024 samples and holds two full segment closes per head.
task automatic test_workload();
  int samples = 36864;
  int trigger;
  int start_cycle;
  int from_cycle;
  int to_cycle;
  int bits = 0;
  real ratio;
  setup_channels();
  set_all_windows(1'b0, 0, 16'hFFFF);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_ALWAYS;

  trigger = sclk_count + 40;
  start_cycle = trigger + 64;
  schedule_pulse(trigger, 64);
  for (int h = 0; h < HEADS; h++) void'(add_burst(h, start_cycle, samples, 64, start_cycle + samples + DRAIN_CYCLES, start_cycle + samples + 2000));
  from_cycle = start_cycle + 1024;
  to_cycle = start_cycle + samples - 1024;

  wait_cycle(from_cycle);
  $display("FIGURE workload_start_ns %0.1f", $realtime);
  wait_cycle(to_cycle);
  $display("FIGURE workload_end_ns %0.1f", $realtime);
  wait_cycle(start_cycle + samples + 8);
  enable_heads(0);
  wait_deliveries(100000.0);

  for (int h = 0; h < HEADS; h++) bits += delivered_in_window(h, from_cycle, to_cycle);
  ratio = real'(bits) / real'(to_cycle - from_cycle);
  $display("FIGURE buffer_bits_per_cycle %0.3f", ratio);
  if (bits != HEADS * (to_cycle - from_cycle))
    fail("throughput", $sformatf("%0d bits delivered for %0d cycles of the steady window, expected %0d",
         bits, to_cycle - from_cycle, HEADS * (to_cycle - from_cycle)));
endtask

// IDLE
task automatic test_idle();
  logic [15:0] status;
  int start_words;
  setup_channels();
  set_all_windows(1'b0, 0, 64);
  enable_heads(4'hF);
  wait_config();
  start_words = words_seen;

  for (int h = 0; h < HEADS; h++) begin
    background_valid[h] = 1'b1;
    noise_amplitude[h] = 4;
  end
  wait_cycle(sclk_count + 3000);

  enable_heads(0);
  wait_config();
  for (int k = 0; k < 8; k++) schedule_pulse(sclk_count + 40 + 400 * k, 200);
  wait_cycle(sclk_count + 3400);
  for (int h = 0; h < HEADS; h++) background_valid[h] = 1'b0;

  #5000;
  if (words_seen != start_words)
    fail("idle", $sformatf("%0d words were delivered with every head off tape", words_seen - start_words));
  for (int n = 0; n < TOP_NODE; n++) begin
    ring_read(n, CH_STATUS, status);
    if (status !== 16'h0000) fail("idle", $sformatf("STATUS of channel %0d is 0x%04h while idle", n, status));
  end
  expect_register(TOP_NODE, TOP_STATUS, 0, "idle");

  // One window per head, then no edge for longer than the 20-bit delay
  // counters take to wrap, with every sample valid. No window may open again.
  for (int h = 0; h < HEADS; h++) begin
    set_window(h, 1'b0, 1 + h, 2);
    noise_amplitude[h] = 2;
  end
  enable_heads(4'hF);
  wait_config();
  begin
    int start = sclk_count + 100;
    int id;
    schedule_pulse(start, 16);
    for (int h = 0; h < HEADS; h++) begin
      id = exact_window(h, start, 1 + h, 32, -1);
      bursts[id].skip = 32;
    end
    wait_cycle(start + 16 * 6 + DRAIN_CYCLES + 100);
    wait_deliveries(20000.0);
    for (int h = 0; h < HEADS; h++) background_valid[h] = 1'b1;
    start_words = words_seen;
    quiet = 1'b1;
    wait_cycle(start + (1 << 20) + 16 * 6 + DRAIN_CYCLES + 200);
    quiet = 1'b0;
    for (int h = 0; h < HEADS; h++) background_valid[h] = 1'b0;
    #5000;
    if (words_seen != start_words)
      fail("window_rearm", $sformatf("%0d words were delivered without an edge of head_switch", words_seen - start_words));
  end
endtask

// BURSTS
function automatic int pick_length(int round, int room);
  case (round % 8)
    0: return 32 * random_range(1, room / 32);
    1: return 1;
    2: return (room >= 31) ? 31 : room;
    3: return (room >= 33) ? 33 : room;
    4: return room;
    default: return random_range(1, room);
  endcase
endfunction

task automatic test_bursts();
  int period = 1000;
  int rounds = 17;
  int first_rise;
  int rise;
  int fall;
  int samples;
  int room;
  int drum_lo;
  int drum_hi;
  int ids [HEADS];
  int round_samples [HEADS];
  setup_channels();
  ready_mode = READY_BURSTY;
  ready_percent = 70;

  // Head 0 stays on tape, and heads 1 and 3 start on the falling edge.
  set_window(0, 1'b0, 0, 16'hFFFF);
  set_window(1, 1'b1, 2, 24);
  set_window(2, 1'b0, 5, 40);
  set_window(3, 1'b1, 9, 16);
  enable_heads(4'hF);
  wait_config();

  first_rise = sclk_count + 64;
  for (int k = 0; k < rounds + 1; k++) schedule_pulse(first_rise + k * period, period / 2);

  // Exactly one full segment, so the close at the end holds nothing.
  void'(add_burst(0, first_rise + 48, SEG_DECISIONS, 64, first_rise + 48 + SEG_DECISIONS + 64, first_rise + 48 + SEG_DECISIONS + 80));

  for (int k = 0; k < rounds; k++) begin
    rise = first_rise + k * period;
    fall = rise + period / 2;
    room = window_room(24);
    samples = pick_length(k, room);
    void'(window_burst(1, fall, 2, 24, random_range(0, room - samples), samples, (samples > 64) ? 64 : 0));
    room = window_room(40);
    samples = pick_length(k + 3, room);
    void'(window_burst(2, rise, 5, 40, random_range(0, room - samples), samples, (samples > 64) ? 64 : 0));
    room = window_room(16);
    samples = pick_length(k + 5, room);
    void'(window_burst(3, fall, 9, 16, random_range(0, room - samples), samples, (samples > 64) ? 64 : 0));
  end
  wait_cycle(first_rise + rounds * period + 200);

  take_snapshot(TOP_NODE);
  read_snap(TOP_NODE, TOP_SNAP_DRUM_LO, drum_lo);
  read_snap(TOP_NODE, TOP_SNAP_DRUM_HI, drum_hi);
  if ((drum_hi << 16) + drum_lo != period)
    fail("drum_period", $sformatf("SNAP_DRUM reads %0d, head_switch period is %0d", (drum_hi << 16) + drum_lo, period));
  wait_deliveries(100000.0);

  // All heads in one window, so their segments close in the same cycle.
  set_all_windows(1'b0, 0, 24);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 50;
  for (int r = 0; r < 6; r++) begin
    for (int h = 0; h < HEADS; h++) round_samples[h] = (r % 2 == 0) ? 256 : pick_length(r + h, window_room(24));
    if (r == 0) run_round(4'hE, 0, 24, round_samples, 64, ids);
    else run_round(4'hF, 0, 24, round_samples, 64, ids);
  end
  wait_deliveries(100000.0);

  // Window probe: head 3 keeps sample_valid high through its whole window,
  // so its decisions count the window length and their offset against the
  // tape gives where the window opened. Head 2 has gaps in sample_valid.
  set_window(3, 1'b1, 3, 20);
  set_window(2, 1'b0, 1, 24);
  wait_config();
  begin
    int trigger = sclk_count + 300;
    int probe;
    schedule_pulse(trigger - 200, 200);
    background_valid[3] = 1'b1;
    // The probe's samples come from background_valid, so its own run goes.
    probe = add_burst(3, trigger + 16 * 3, 16 * 20, 0, trigger + 16 * 23 + 42, trigger + 16 * 23 + 104);
    runs[3].delete();
    bursts[probe].offset_lo = -24;
    bursts[probe].offset_hi = 26;
    for (int p = 0; p < slots[3].size(); p++)
      if (slots[3][p].burst == probe) begin
        slots[3][p].count_min = 16 * 20 - 17;
        slots[3][p].count_max = 16 * 20 + 17;
      end
    void'(gapped_burst(2, trigger - 200, 1, 24));
    wait_cycle(trigger + 16 * 23 + 200);
    background_valid[3] = 1'b0;
    wait_deliveries(50000.0);
    if (slots[3][slots[3].size() - 1].done)
      note($sformatf("window probe: %0d decisions for a length of %0d cycles, offset %0d against the nominal opening",
           slots[3][slots[3].size() - 1].count, 16 * 20, bursts[probe].offset));
  end

  test_exact_windows();
  // after the exact windows, whose noise stays as it was before these runs
  test_queued_segments();
  test_ready_gaps();
endtask

// QUEUED SEGMENTS OF ONE HEAD
// A segment of 6 words on head 1 goes first behind a stopped reader and
// keeps every place in flight taken, so both short segments of head 0 are
// taken before either is issued. Without it, a segment of 5 words or less
// would be issued whole while rd_ready is low, and head 0's two segments
// would never wait together. With rd_ready at 1, head 0's second buffer must
// be selected while the first is still being read. Picking the first again
// shows as an unexpected segment or one out of order.
task automatic queued_pair(input int first_decisions, input int second_decisions);
  int samples [HEADS];
  int ids [HEADS];
  ready_mode = READY_RANDOM;
  ready_percent = 0;
  samples = '{default: 0};
  samples[1] = 6 * 32;
  run_round(4'h2, 0, 17, samples, 64, ids);
  samples[1] = 0;
  samples[0] = first_decisions;
  run_round(4'h1, 0, 17, samples, 0, ids);
  samples[0] = second_decisions;
  run_round(4'h1, 0, 17, samples, 0, ids);
  ready_mode = READY_ALWAYS;
  wait_deliveries(20000.0);
endtask

task automatic test_queued_segments();
  int matched [HEADS] = segments_matched;
  set_all_windows(1'b0, 0, 17);
  enable_heads(4'h3);
  wait_config();
  queued_pair(20, 50);
  queued_pair(64, 90);
  queued_pair(96, 32);
  if (segments_matched[0] != matched[0] + 6 || segments_matched[1] != matched[1] + 3)
    fail("queued_segments", $sformatf("heads 0 and 1 delivered %0d and %0d segments, expected 6 and 3",
         segments_matched[0] - matched[0], segments_matched[1] - matched[1]));
  enable_heads(4'hF);
  wait_config();
endtask

// RD_READY IN GAPS
// Segments of 16 words on every head are read with rd_ready low for 5 to 9
// cycles and then high for 2 or 3, so the port's buffer fills behind each
// gap and is read out across the next.
task automatic test_ready_gaps();
  int ids [HEADS];
  int checks = hold_checks;
  int resumes = stall_resumes;
  set_all_windows(1'b0, 0, 40);
  wait_config();
  ready_mode = READY_GAPS;
  gap_count = 0;
  gap_left = 0;
  gap_low = 1'b0;
  run_equal_round(4'hF, 40, 512, ids);
  run_equal_round(4'hF, 40, 512, ids);
  wait_deliveries(50000.0);
  ready_mode = READY_ALWAYS;
  note($sformatf("rd_ready in gaps: %0d gaps, %0d cycles held, %0d stalls of 5 or more cycles ended by 2 transfers",
       gap_count, hold_checks - checks, stall_resumes - resumes));
  if (stall_resumes - resumes < 20)
    fail("ready_gaps", $sformatf("only %0d stalls of 5 or more cycles were followed by 2 transfers", stall_resumes - resumes));
endtask

// EXACT WINDOWS
// Reference bursts start inside open windows, so sample_valid sets their
// first sample, and their offset against the tape is each head's alignment.
// Windows with sample_valid high all around must show the same alignment
// and exactly 16 decisions per unit of length. Rising and falling heads and
// delays of 0 to 5 units run side by side, once on single edges and once on
// edges that restart a delay or extend an open window.
task automatic test_exact_windows();
  int ids [HEADS];
  int alignment [HEADS];
  int samples [HEADS];
  int rise;
  int fall;
  ready_mode = READY_ALWAYS;
  set_all_windows(1'b0, 0, 40);
  wait_config();
  for (int h = 0; h < HEADS; h++) samples[h] = 400;
  run_round(4'hF, 0, 40, samples, 64, ids);
  wait_deliveries(50000.0);
  for (int h = 0; h < HEADS; h++) begin
    alignment[h] = bursts[ids[h]].offset;
    if (alignment[h] < 0) fail("window_exact", $sformatf("head %0d: reference burst gave no alignment", h));
  end
  note($sformatf("window alignments %0d %0d %0d %0d", alignment[0], alignment[1], alignment[2], alignment[3]));

  set_window(0, 1'b0, 2, 3);
  set_window(1, 1'b1, 5, 2);
  set_window(2, 1'b0, 0, 7);
  set_window(3, 1'b1, 1, 4);
  wait_config();

  // Single edges
  rise = sclk_count + 100;
  fall = rise + 40;
  schedule_pulse(rise, 40);
  void'(exact_window(0, rise, 2, 48, alignment[0]));
  void'(exact_window(1, fall, 5, 32, alignment[1]));
  void'(exact_window(2, rise, 0, 112, alignment[2]));
  void'(exact_window(3, fall, 1, 64, alignment[3]));
  wait_cycle(rise + 450);

  // Two pulses 20 cycles apart. Heads 0 and 1 restart their delays before
  // they expire. Head 2 reloads its length while open, and head 3 opens on
  // the first edge and reloads its length when the second delay expires.
  rise = sclk_count + 100;
  fall = rise + 10;
  schedule_pulse(rise, 10);
  schedule_pulse(rise + 20, 10);
  void'(exact_window(0, rise + 20, 2, 48, alignment[0]));
  void'(exact_window(1, fall + 20, 5, 32, alignment[1]));
  void'(exact_window(2, rise, 0, 20 + 112, alignment[2]));
  void'(exact_window(3, fall, 1, 20 + 64, alignment[3]));
  wait_cycle(rise + 450);
  wait_deliveries(50000.0);
endtask

// CROSSTALK
`include "rdc_golden.svh"

task automatic crosstalk_round(input int length, input int count, input bit tolerant, output int ids [HEADS]);
  int per_head [HEADS];
  for (int h = 0; h < HEADS; h++) per_head[h] = count;
  run_round(4'hF, 0, length, per_head, 64, ids);
  for (int h = 0; h < HEADS; h++) bursts[ids[h]].tolerant = tolerant;
endtask

task automatic test_crosstalk();
  real target [HEADS];
  real beta = 0.3;
  int k;
  int f;
  int ids [HEADS];
  int first_on;
  int first_off;
  int errors_on = 0;
  int checked_on = 0;
  int errors_off = 0;
  int checked_off = 0;
  int tap;
  string taps;
  target = '{0.25, 0.75, 0.25, 0.75};
  setup_channels();
  write_all_channels(CH_LOOP, 16'h00A4);
  set_all_windows(1'b0, 0, 170);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 80;

  // Training: the stimulus phase moves slowly from where the loop stands
  // to the head's own phase, so adjacent heads settle on different k.
  for (int h = 0; h < HEADS; h++) begin
    read_phase(h, k, f);
    phase_from[h] = f / 32.0;
    phase_to[h] = f / 32.0;
    schedule_phase(h, sclk_count + 300, target[h], 1500);
  end
  crosstalk_round(170, 2600, 1'b1, ids);
  set_all_windows(1'b0, 0, 130);
  wait_config();
  crosstalk_round(130, 2000, 1'b0, ids);
  for (int h = 0; h < HEADS; h++) begin
    read_phase(h, k, f);
    note($sformatf("head %0d locked at k %0d f %0d for phase %0.2f", h, k, f, target[h]));
  end

  // Timing and gain stay where training left them. The canceller adapts.
  write_all_channels(CH_CTRL, CTRL_CANCEL_EN | CTRL_CANCEL_ADAPT);
  wait_config();
  crosstalk = beta;
  crosstalk_round(130, 2000, 1'b1, ids);
  crosstalk_round(130, 2000, 1'b1, ids);
  first_on = bursts.size();
  crosstalk_round(130, 2000, 1'b1, ids);
  crosstalk_round(130, 2000, 1'b1, ids);
  wait_deliveries(100000.0);
  report_bursts(first_on, errors_on, checked_on);

  for (int h = 0; h < HEADS; h++) begin
    take_snapshot(h);
    taps = "";
    for (int i = 0; i < 8; i++) begin
      read_snap(h, CH_SNAP_CANCEL_N + i, tap);
      taps = {taps, $sformatf(" %0d", signed16(16'(tap)))};
    end
    taps = {taps, " /"};
    for (int i = 0; i < 8; i++) begin
      read_snap(h, CH_SNAP_CANCEL_S + i, tap);
      taps = {taps, $sformatf(" %0d", signed16(16'(tap)))};
    end
    note($sformatf("head %0d canceller taps n/s:%s", h, taps));
  end

  write_all_channels(CH_CTRL, 0);
  wait_config();
  first_off = bursts.size();
  crosstalk_round(130, 2000, 1'b1, ids);
  crosstalk_round(130, 2000, 1'b1, ids);
  wait_deliveries(100000.0);
  report_bursts(first_off, errors_off, checked_off);
  crosstalk = 0.0;

  note($sformatf("crosstalk %0.2f: %0d errors in %0d decisions with the canceller, %0d in %0d without",
       beta, errors_on, checked_on, errors_off, checked_off));
  if (checked_on == 0 || checked_off == 0)
    fail("crosstalk", "no decisions were compared");
  else if (errors_off == 0)
    fail("crosstalk", "the crosstalk gives no errors without the canceller, so the comparison shows nothing");
  else if (real'(errors_on) / checked_on >= real'(errors_off) / checked_off)
    fail("crosstalk", $sformatf("error rate with the canceller (%0d/%0d) is not below the rate without it (%0d/%0d)",
         errors_on, checked_on, errors_off, checked_off));

  golden_run();
endtask

// RING
task automatic test_ring();
  reg_desc_t d;
  int id;
  int burst_ids [HEADS];
  int centre;
  int coefficient_before;
  int coefficient_written;
  int coefficient_later;
  int start_cycle;
  frame_t f;
  logic [15:0] status;
  setup_channels();
  wait_config();
  centre = eq_taps / 2;

  // Reset values, every address of nodes 0 and 4
  check_reset_values(0, 1'b1, 1'b1);
  check_reset_values(TOP_NODE, 1'b1, 1'b1);
  for (int n = 1; n < TOP_NODE; n++) check_reset_values(n, 1'b0, 1'b1);

  // Writes that must not be performed
  for (int n = 0; n <= TOP_NODE; n += TOP_NODE)
    for (int a = 0; a < 256; a++) begin
      d = node_reg(n, a, eq_taps);
      if (!d.writable) ring_post(1'b1, n, a, random_word(), id);
    end
  for (int n = 5; n < 8; n++) begin
    ring_post(1'b1, n, CH_GAIN, 16'h0123, id);
    ring_post(1'b0, n, CH_INFO, 16'h4567, id);
  end
  f.valid = 1'b1;
  f.ack = 1'b1;
  for (int i = 0; i < 8; i++) begin
    f.write = i % 2;
    f.node = 3'(i % 5);
    f.addr = 8'(CH_GAIN);
    f.data = 16'(random_word());
    ring_post_frame(f, id);
  end
  ring_drain();
  check_reset_values(0, 1'b0, 1'b1);
  check_reset_values(TOP_NODE, 1'b0, 1'b1);

  // Writes at the full ring rate to a stopped partition, read back while
  // their copies are in flight, then the last values in the datapath
  ring_post(1'b1, 2, CH_GAIN, 100, id);
  ring_post(1'b1, 2, CH_GAIN, 700, id);
  ring_post(1'b1, 2, CH_EQ_COEF + centre, 16'h03F0, id);
  ring_post(1'b1, 2, CH_GAIN, 512, id);
  ring_post(1'b1, 2, CH_CANCEL_S + 3, 40, id);
  ring_post(1'b1, 2, CH_EQ_COEF + centre, 100, id);
  ring_post(1'b1, 2, CH_CANCEL_S + 3, 16'hFFEF, id);
  ring_post(1'b1, 2, CH_GAIN, 300, id);
  ring_post(1'b0, 2, CH_GAIN, 0, id);
  ring_post(1'b0, 2, CH_EQ_COEF + centre, 0, id);
  ring_post(1'b0, 2, CH_CANCEL_S + 3, 0, id);
  ring_drain();
  wait_config();
  take_snapshot(2);
  expect_register(2, CH_SNAP_GAIN, 300, "ring_copy");
  expect_register(2, CH_SNAP_EQ + centre, 100, "ring_copy");
  expect_register(2, CH_SNAP_CANCEL_S + 3, 16'hFFEF, "ring_copy");

  ring_post(1'b1, 2, CH_GAIN, 77, id);
  ring_post(1'b1, 2, CH_EQ_COEF + centre, 5, id);
  ring_post(1'b1, 2, CH_CANCEL_S + 3, 90, id);
  ring_post(1'b1, 2, CH_LOOP, 16'h0011, id);
  ring_post(1'b1, 2, CH_GAIN, 256, id);
  ring_post(1'b1, 2, CH_EQ_COEF + centre, 128, id);
  ring_post(1'b1, 2, CH_CANCEL_S + 3, 0, id);
  ring_post(1'b1, 2, CH_LOOP, 16'h00A4, id);
  ring_drain();
  set_all_windows(1'b0, 0, 40);
  enable_heads(4'hF);
  wait_config();
  run_equal_round(4'hF, 40, 500, burst_ids);
  wait_deliveries(50000.0);

  // A ring write against an adapting coefficient
  ring_write(1, CH_CTRL, CTRL_TIMING_ADAPT | CTRL_EQ_ADAPT | CTRL_CANCEL_EN | CTRL_CANCEL_ADAPT);
  set_window(1, 1'b0, 0, 420);
  wait_config();
  begin
    int trigger = sclk_count + 40;
    schedule_pulse(trigger, 16);
    start_cycle = trigger + 32;
    burst_ids[1] = window_burst(1, trigger, 0, 420, 0, 6500, 64);
    bursts[burst_ids[1]].tolerant = 1'b1;
    wait_cycle(start_cycle + 1500);
    take_snapshot(1);
    read_snap(1, CH_SNAP_EQ + centre, coefficient_before);
    // A step of 12 keeps the outer levels clear of the slicer threshold at
    // 48, where decision-directed LMS would pull the coefficient further down.
    ring_write(1, CH_EQ_COEF + centre, coefficient_before - 12);
    take_snapshot(1);
    read_snap(1, CH_SNAP_EQ + centre, coefficient_written);
    wait_cycle(start_cycle + 5000);
    take_snapshot(1);
    read_snap(1, CH_SNAP_EQ + centre, coefficient_later);
    note($sformatf("centre coefficient %0d before the write of %0d, %0d after it, %0d later", coefficient_before, coefficient_before - 12, coefficient_written, coefficient_later));
    if (coefficient_written < coefficient_before - 14 || coefficient_written > coefficient_before - 7)
      fail("ring_lms", $sformatf("centre coefficient reads %0d after a write of %0d (was %0d)", coefficient_written, coefficient_before - 12, coefficient_before));
    if (coefficient_later <= coefficient_written + 2)
      fail("ring_lms", $sformatf("adaptation did not continue from the written value (%0d then %0d)", coefficient_written, coefficient_later));
    wait_cycle(trigger + 16 * 420 + 200);
  end
  ring_write(1, CH_CTRL, CTRL_DEFAULT);
  ring_write(1, CH_EQ_COEF + centre, 128);
  wait_deliveries(50000.0);
  note($sformatf("burst across the coefficient write: %0d errors in %0d decisions",
       bursts[burst_ids[1]].errors, bursts[burst_ids[1]].checked));

  // Sticky phase_sat and its clear, with loop gains that must saturate
  ring_write(3, CH_LOOP, 16'h0000);
  set_window(3, 1'b0, 0, 40);
  wait_config();
  begin
    int trigger = sclk_count + 40;
    run_round_unchecked(3, trigger, 40, 500);
  end
  ring_read(3, CH_STATUS, status);
  if (status[0] !== 1'b1) fail("phase_sat", "STATUS.phase_sat is 0 after a burst with loop shifts of 0");
  ring_write(3, CH_STATUS_CLEAR, 1);
  wait_config();
  ring_read(3, CH_STATUS, status);
  if (status[0] !== 1'b0) fail("phase_sat", "STATUS_CLEAR did not clear STATUS.phase_sat");
  ring_write(3, CH_LOOP, 16'h00A4);

  // rclk reset alone, then its first frame and the reset values
  wait_config();
  align_sclk();
  pulse_rclk_reset();
  check_first_frame(0);
  for (int n = 0; n <= TOP_NODE; n++) check_reset_values(n, 1'b0, 1'b0);
  wait_config();

  test_config_copies();
  test_identical_heads();
  test_best_state_ties();
  test_status_survives();
endtask

// CONFIGURATION COPIES
// Every copied register of every channel gets a value of its own, with the
// loops off, so the snapshot must show the written gain, coefficients and
// taps exactly. An sclk reset alone must bring them back, and a burst must
// leave them and the phase unchanged. Then the adaptation steps of ADAPT
// are checked against their size: at GAIN_MU, EQ_MU and CANCEL_MU of 0 a
// value moves by at most one LSB in 64 samples.
int copy_gain [HEADS];
int copy_coef [HEADS][16];
int copy_tap [HEADS][16];

task automatic expect_copies(input string check, input int phase);
  for (int h = 0; h < HEADS; h++) begin
    read_channel_snapshot(h);
    if (snap_gain[h] != copy_gain[h])
      fail(check, $sformatf("channel %0d: SNAP_GAIN %0d, GAIN written %0d", h, snap_gain[h], copy_gain[h]));
    if (phase >= 0 && snap_phase[h] != phase)
      fail(check, $sformatf("channel %0d: SNAP_PHASE 0x%02h, expected 0x%02h", h, snap_phase[h], phase));
    for (int j = 0; j < eq_taps; j++)
      if (snap_coef[h][j] != copy_coef[h][j])
        fail(check, $sformatf("channel %0d: SNAP_EQ[%0d] %0d, EQ_COEF written %0d", h, j, snap_coef[h][j], copy_coef[h][j]));
    for (int i = 0; i < 16; i++)
      if (snap_tap[h][i] != copy_tap[h][i])
        fail(check, $sformatf("channel %0d: canceller tap %0d reads %0d, written %0d", h, i, snap_tap[h][i], copy_tap[h][i]));
  end
endtask

task automatic write_copies(input int ctrl, input int loop_value, input int adapt [HEADS]);
  int id;
  for (int h = 0; h < HEADS; h++) begin
    ring_post(1'b1, h, CH_CTRL, ctrl, id);
    ring_post(1'b1, h, CH_GAIN, copy_gain[h], id);
    ring_post(1'b1, h, CH_LOOP, loop_value, id);
    ring_post(1'b1, h, CH_ADAPT, adapt[h], id);
    for (int j = 0; j < eq_taps; j++) ring_post(1'b1, h, CH_EQ_COEF + j, copy_coef[h][j], id);
    for (int i = 0; i < 16; i++) ring_post(1'b1, h, CH_CANCEL_N + i, copy_tap[h][i], id);
  end
  ring_drain();
  for (int h = 0; h < HEADS; h++)
    for (int a = 0; a < 256; a++)
      if (channel_reg(a, eq_taps, h).stored) ring_post(1'b0, h, a, 0, id);
  ring_drain();
  wait_config();
endtask

task automatic test_config_copies();
  int adapt [HEADS];
  int bound;
  int moved;
  for (int h = 0; h < HEADS; h++) begin
    // one gain below the adaptation's clamp, which a copy loads unclamped
    copy_gain[h] = (h == 1) ? 40 : random_range(64, 1023);
    for (int j = 0; j < eq_taps; j++) copy_coef[h][j] = random_range(-512, 511);
    for (int i = 0; i < 16; i++) copy_tap[h][i] = random_range(-128, 127);
    adapt[h] = random_range(0, 511);
  end
  write_copies(0, 16'h0037, adapt);
  expect_copies("copy_values", -1);

  // every bit of every field at its other level
  for (int h = 0; h < HEADS; h++) begin
    copy_gain[h] = 1023 - copy_gain[h];
    for (int j = 0; j < eq_taps; j++) copy_coef[h][j] = -1 - copy_coef[h][j];
    for (int i = 0; i < 16; i++) copy_tap[h][i] = -1 - copy_tap[h][i];
    adapt[h] = 511 - adapt[h];
  end
  write_copies(0, 16'h00C8, adapt);
  expect_copies("copy_values", -1);

  align_sclk();
  pulse_sclk_reset();
  wait_config();
  expect_copies("copy_after_sclk_reset", 16'h0040);
  for (int h = 0; h < HEADS; h++) expect_register(h, CH_STATUS, 0, "copy_after_sclk_reset");

  // Each burst starts with tau at 2.0, which the recentring keeps.
  set_all_windows(1'b0, 0, 30);
  enable_heads(4'hF);
  wait_config();
  count_round(4'hF, 30, 300);
  expect_copies("copy_loops_off", 16'h0040);

  // Gain 160, every loop but timing adapting, MU 7 on heads 0 and 2
  for (int h = 0; h < HEADS; h++) begin
    copy_gain[h] = 160;
    for (int j = 0; j < eq_taps; j++) copy_coef[h][j] = (j == eq_taps / 2) ? 128 : 0;
    for (int i = 0; i < 16; i++) copy_tap[h][i] = 0;
    adapt[h] = (h % 2 == 0) ? 16'h01FF : 16'h0000;
  end
  write_copies(CTRL_GAIN_ADAPT | CTRL_EQ_ADAPT | CTRL_CANCEL_EN | CTRL_CANCEL_ADAPT, 16'h00A4, adapt);
  count_round(4'hF, 30, 300);
  bound = (300 + 63) / 64;
  for (int h = 0; h < HEADS; h++) begin
    read_channel_snapshot(h);
    moved = 0;
    for (int j = 0; j < eq_taps; j++) if (snap_coef[h][j] != copy_coef[h][j]) moved |= 1;
    for (int i = 0; i < 16; i++) if (snap_tap[h][i] != copy_tap[h][i]) moved |= 2;
    note($sformatf("channel %0d at ADAPT 0x%03h: gain 160 to %0d, coefficients %s, taps %s", h, adapt[h], snap_gain[h],
         moved[0] ? "moved" : "held", moved[1] ? "moved" : "held"));
    if (h % 2 == 0) begin
      if (snap_gain[h] < 160 + 4 * bound)
        fail("copy_adapt", $sformatf("channel %0d: gain moved from 160 to %0d with GAIN_MU 7", h, snap_gain[h]));
      if (moved != 3)
        fail("copy_adapt", $sformatf("channel %0d: %s held with EQ_MU and CANCEL_MU 7", h,
             moved[0] ? "canceller taps" : "equalizer coefficients"));
    end else begin
      if (snap_gain[h] > 160 + bound || snap_gain[h] < 160 - bound)
        fail("copy_adapt", $sformatf("channel %0d: gain moved from 160 to %0d with GAIN_MU 0", h, snap_gain[h]));
      for (int j = 0; j < eq_taps; j++)
        if (snap_coef[h][j] > copy_coef[h][j] + bound || snap_coef[h][j] < copy_coef[h][j] - bound)
          fail("copy_adapt", $sformatf("channel %0d: coefficient %0d moved from %0d to %0d with EQ_MU 0", h, j,
               copy_coef[h][j], snap_coef[h][j]));
      for (int i = 0; i < 16; i++)
        if (snap_tap[h][i] > bound || snap_tap[h][i] < -bound)
          fail("copy_adapt", $sformatf("channel %0d: tap %0d moved from 0 to %0d with CANCEL_MU 0", h, i, snap_tap[h][i]));
    end
  end

  for (int h = 0; h < HEADS; h++) adapt[h] = 16'h0092;
  for (int h = 0; h < HEADS; h++) copy_gain[h] = 256;
  write_copies(CTRL_DEFAULT, 16'h00A4, adapt);
endtask

// IDENTICAL HEADS
// Every head reads the same tape at the same phase, without noise, from an
// sclk reset. The canceller then sees the same neighbour decisions on both
// sides of heads 1 and 2, and on the one side of heads 0 and 3, so heads 0
// and 3 must agree in every decision and snapshot value, and so must heads
// 1 and 2. Writes of GAIN and of a coefficient reach the four nodes on the
// same rclk edge in mid-burst, with the gain and LMS loops running. Held
// samples follow: 0 ties the detectors' candidates, and 20 against a
// coefficient of -512 drives that coefficient's LMS into its negative limit.
// Last comes the tape again with noise, at gains far off.
task automatic twin_burst(input int samples, input bit mid_writes);
  int trigger = sclk_count + 40;
  int base;
  int id;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) begin
    id = window_burst(h, trigger, 0, 60, 0, samples, 64);
    bursts[id].skip = samples;
  end

  // Node h takes a frame h + 1 edges after the top's input stage, so these
  // slots put each write into the four masters on one edge.
  if (mid_writes) begin
    wait_cycle(trigger + 32 + 300);
    @(negedge rclk);
    base = rclk_count + 4;
    for (int h = HEADS - 1; h >= 0; h--) ring_post(1'b1, h, CH_GAIN, 180, id, base + 3 - h);
    for (int h = HEADS - 1; h >= 0; h--) ring_post(1'b1, h, CH_EQ_COEF + eq_taps / 2 - 1, 24, id, base + 7 - h);
  end
  wait_cycle(trigger + 16 * 60 + 16 + DRAIN_CYCLES + 40);
  wait_deliveries(50000.0);
endtask

task automatic compare_twins(input string check, input int samples);
  for (int h = 0; h < HEADS; h++) read_channel_snapshot(h);
  for (int h = 0; h < 2; h++) begin
    int twin = HEADS - 1 - h;
    note($sformatf("%s, heads %0d and %0d: gain %0d and %0d, phase 0x%02h and 0x%02h", check, h, twin,
         snap_gain[h], snap_gain[twin], snap_phase[h], snap_phase[twin]));
    if (snap_gain[h] != snap_gain[twin] || snap_phase[h] != snap_phase[twin])
      fail(check, $sformatf("heads %0d and %0d: gain %0d and %0d, phase 0x%02h and 0x%02h", h, twin,
           snap_gain[h], snap_gain[twin], snap_phase[h], snap_phase[twin]));
    for (int j = 0; j < eq_taps; j++)
      if (snap_coef[h][j] != snap_coef[twin][j])
        fail(check, $sformatf("heads %0d and %0d: coefficient %0d is %0d and %0d", h, twin, j,
             snap_coef[h][j], snap_coef[twin][j]));
    for (int i = 0; i < 16; i++)
      if (snap_tap[h][i] != snap_tap[twin][i])
        fail(check, $sformatf("heads %0d and %0d: canceller tap %0d is %0d and %0d", h, twin, i,
             snap_tap[h][i], snap_tap[twin][i]));
    if (last_segment_count[h] != samples || last_segment_count[twin] != samples)
      fail(check, $sformatf("heads %0d and %0d: %0d and %0d decisions", h, twin,
           last_segment_count[h], last_segment_count[twin]));
    else
      foreach (last_segment[h][w])
        if (last_segment[h][w] !== last_segment[twin][w]) begin
          fail(check, $sformatf("heads %0d and %0d: decision word %0d is 0x%08h and 0x%08h", h, twin, w,
               last_segment[h][w], last_segment[twin][w]));
          break;
        end
  end
endtask

task automatic test_identical_heads();
  int adapt [HEADS];
  for (int h = 1; h < HEADS; h++) tape[h] = tape[0];
  for (int h = 0; h < HEADS; h++) begin
    noise_amplitude[h] = 0;
    schedule_phase(h, sclk_count + 10, 0.3, 0);
    copy_gain[h] = 220;
    adapt[h] = 16'h016C;
  end
  align_sclk();
  pulse_sclk_reset();
  wait_config();
  write_copies(16'h001F, 16'h00A4, adapt);
  set_all_windows(1'b0, 0, 60);
  wait_config();
  twin_burst(800, 1'b1);
  compare_twins("identical_heads", 800);

  hold_samples = 1'b1;
  held_sample = 8'd0;
  for (int h = 0; h < HEADS; h++) copy_gain[h] = 256;
  write_copies(0, 16'h00A4, adapt);
  twin_burst(800, 1'b0);
  compare_twins("identical_heads_zero", 800);

  held_sample = 8'd20;
  for (int h = 0; h < HEADS; h++) begin
    for (int j = 0; j < eq_taps; j++) copy_coef[h][j] = (j == eq_taps / 2) ? 128 : 0;
    copy_coef[h][eq_taps / 2 - 1] = -512;
    adapt[h] = 16'h0038;
  end
  write_copies(CTRL_EQ_ADAPT, 16'h00A4, adapt);
  twin_burst(800, 1'b0);
  compare_twins("identical_heads_limit", 800);
  hold_samples = 1'b0;

  // Noise common to all heads. A gain of 2.5 and a centre coefficient of
  // 1.6 saturate the equalizer and put residuals of every level below -96,
  // with the timing loop taking the saturated samples. At a gain of 1/2,
  // with every loop held, the tape's path ties with the four paths of zero
  // output, so small noise leaves the survivors apart and the choice of the
  // best state shows.
  for (int h = 0; h < HEADS; h++) begin
    for (int j = 0; j < eq_taps; j++) copy_coef[h][j] = (j == eq_taps / 2) ? 205 : 0;
    adapt[h] = 16'h0092;
  end
  common_noise = 24;
  for (int h = 0; h < HEADS; h++) copy_gain[h] = 640;
  write_copies(CTRL_CANCEL_EN | CTRL_TIMING_ADAPT, 16'h00A4, adapt);
  twin_burst(800, 1'b0);
  compare_twins("identical_heads_high_gain", 800);
  common_noise = 4;
  for (int h = 0; h < HEADS; h++) begin
    copy_gain[h] = 128;
    copy_coef[h][eq_taps / 2] = 128;
  end
  write_copies(CTRL_CANCEL_EN, 16'h00A4, adapt);
  twin_burst(800, 1'b0);
  compare_twins("identical_heads_half_gain", 800);
  common_noise = 0;

  for (int h = 0; h < HEADS; h++) begin
    copy_gain[h] = 256;
    noise_amplitude[h] = 2;
  end
  write_copies(CTRL_DEFAULT, 16'h00A4, adapt);

  // The high gain leaves the timing integrator at its limit, and it is kept
  // from burst to burst, so the loops are reset before the next section.
  align_sclk();
  pulse_sclk_reset();
  wait_config();
endtask

// TIES OF THE BEST STATE
// With every loop and the canceller off and unit gain, the detectors see
// the samples unchanged, and each case holds two or more paths at the same
// smallest metric through most of its burst, in states whose survivors
// differ in the bit that leaves. The lowest-numbered state must win: 5
// against 7 (steady_pair), 2 against 5 (alternating_pair) and 0 against 2
// (zeros). An sclk reset first puts every metric at 0, so the outcome does
// not depend on earlier bursts or the seed. The samples and the model's
// decisions come from a script of the project.
`include "rdc_ties.svh"

task automatic ties_burst(input int index);
  int trigger = sclk_count + 40;
  int start = trigger + 32;
  int id;
  int errors;
  int first;
  bit got;
  directed_samples.delete();
  for (int i = 0; i < TIES_LEAD + TIES_COUNT; i++) directed_samples.push_back(TIES_SAMPLES[index][8*i +: 8]);
  directed_start = start - TIES_LEAD;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) begin
    id = window_burst(h, trigger, 0, 30, 0, TIES_COUNT, 0);
    bursts[id].skip = TIES_COUNT;
  end
  wait_cycle(trigger + 16 * 30 + 16 + DRAIN_CYCLES + 40);
  wait_deliveries(50000.0);

  for (int h = 0; h < HEADS; h++) begin
    errors = 0;
    first = -1;
    if (last_segment_count[h] != TIES_COUNT) begin
      fail("best_state_ties", $sformatf("%s, head %0d: %0d decisions for %0d samples", TIES_NAMES[index], h,
           last_segment_count[h], TIES_COUNT));
      continue;
    end
    for (int j = 0; j < TIES_COUNT; j++) begin
      got = last_segment[h][j >> 5][j & 31];
      if (got !== TIES_DECISIONS[index][j]) begin
        errors++;
        if (first < 0) first = j;
      end
    end
    if (errors != 0)
      fail("best_state_ties", $sformatf("%s, head %0d: %0d of %0d decisions differ from the model, the first is decision %0d",
           TIES_NAMES[index], h, errors, TIES_COUNT, first));
  end
endtask

task automatic test_best_state_ties();
  int adapt [HEADS];
  for (int h = 0; h < HEADS; h++) begin
    copy_gain[h] = 256;
    for (int j = 0; j < eq_taps; j++) copy_coef[h][j] = (j == eq_taps / 2) ? 128 : 0;
    for (int i = 0; i < 16; i++) copy_tap[h][i] = 0;
    adapt[h] = 16'h0092;
  end
  write_copies(0, 16'h00A4, adapt);
  set_all_windows(1'b0, 0, 30);
  directed = 1'b1;
  for (int i = 0; i < TIES_CASES; i++) begin
    align_sclk();
    pulse_sclk_reset();
    wait_config();
    ties_burst(i);
  end
  directed = 1'b0;
  write_copies(CTRL_DEFAULT, 16'h00A4, adapt);
endtask

// PHASE_SAT ACROSS AN RCLK RESET
// LOOP of 0 saturates the phase on every channel. STATUS_CLEAR keeps its
// written 1 in the master, so a second saturation must survive an rclk
// reset, whose default STATUS_CLEAR of 0 clears nothing. The snapshot
// registers, which held values before, must read 0 after it.
task automatic test_status_survives();
  logic [15:0] status;
  for (int h = 0; h < HEADS; h++) expect_register(h, CH_STATUS, 0, "phase_sat");
  set_all_windows(1'b0, 0, 40);
  write_all_channels(CH_LOOP, 16'h0000);
  wait_config();
  count_round(4'hF, 40, 500);
  for (int h = 0; h < HEADS; h++) begin
    ring_read(h, CH_STATUS, status);
    if (status[0] !== 1'b1) fail("phase_sat", $sformatf("STATUS.phase_sat of channel %0d is 0 after a burst with LOOP 0", h));
  end
  write_all_channels(CH_STATUS_CLEAR, 1);
  wait_config();
  for (int h = 0; h < HEADS; h++) expect_register(h, CH_STATUS, 0, "phase_sat");
  count_round(4'hF, 40, 500);
  for (int h = 0; h < HEADS; h++) begin
    take_snapshot(h);
    ring_read(h, CH_STATUS, status);
    if (status[0] !== 1'b1) fail("phase_sat", $sformatf("STATUS.phase_sat of channel %0d is 0 after the second burst", h));
  end
  take_snapshot(TOP_NODE);
  ring_read(TOP_NODE, TOP_SNAP_DRUM_LO, status);
  if (status == 0) fail("bench", "SNAP_DRUM_LO is 0 before the rclk reset, so its reset shows nothing");

  align_sclk();
  pulse_rclk_reset();
  check_first_frame(0);
  for (int h = 0; h < HEADS; h++) begin
    for (int a = CH_SNAP_GAIN; a <= CH_SNAP_PHASE; a++) expect_register(h, a, 0, "snap_after_rclk_reset");
    for (int j = 0; j < eq_taps; j++) expect_register(h, CH_SNAP_EQ + j, 0, "snap_after_rclk_reset");
    for (int i = 0; i < 16; i++) expect_register(h, CH_SNAP_CANCEL_N + i, 0, "snap_after_rclk_reset");
  end
  for (int a = TOP_SNAP_OVERFLOW; a <= TOP_SNAP_DRUM_HI; a++) expect_register(TOP_NODE, a, 0, "snap_after_rclk_reset");
  wait_config();
  for (int h = 0; h < HEADS; h++) expect_register(h, CH_STATUS, 1, "phase_sat_after_rclk_reset");

  // An sclk reset alone clears phase_sat and puts tau back at 2.0.
  align_sclk();
  pulse_sclk_reset();
  wait_config();
  for (int h = 0; h < HEADS; h++) begin
    expect_register(h, CH_STATUS, 0, "phase_sat_after_sclk_reset");
    take_snapshot(h);
    expect_register(h, CH_SNAP_PHASE, 16'h0040, "phase_after_sclk_reset");
  end
endtask

// A burst whose decisions are only counted, not compared.
task automatic run_round_unchecked(input int head, input int trigger, input int length, input int samples);
  int id;
  schedule_pulse(trigger, 16);
  id = window_burst(head, trigger, 0, length, 0, samples, 0);
  bursts[id].skip = samples;
  wait_cycle(trigger + 16 * length + 16 + DRAIN_CYCLES + 40);
  wait_deliveries(50000.0);
endtask

// OVERFLOW
task automatic test_overflow();
  int period = 1200;
  int rounds = 14;
  int first_rise;
  int rise;
  int fall;
  int id;
  int lost = 0;
  int count;
  real quiet;
  setup_channels();
  set_window(0, 1'b0, 0, 64);
  set_window(1, 1'b1, 0, 8);
  set_window(2, 1'b1, 10, 8);
  set_window(3, 1'b1, 20, 8);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_SLOW;
  ready_period = 64;

  first_rise = sclk_count + 64;
  for (int k = 0; k < rounds + 1; k++) schedule_pulse(first_rise + k * period, period / 2);
  for (int k = 0; k < rounds; k++) begin
    rise = first_rise + k * period;
    fall = rise + period / 2;
    id = window_burst(0, rise, 0, 64, random_range(0, 40), 900, 64);
    for (int p = 0; p < slots[0].size(); p++) if (slots[0][p].burst == id) slots[0][p].fate = MAY;
    id = window_burst(1 + k % 3, fall, 10 * (k % 3), 8, 0, 20 + k, 0);
  end
  wait_cycle(first_rise + rounds * period + 300);
  wait_deliveries(200000.0);

  // Wait for the reader to run dry, then count the segments of head 0
  // that never came.
  quiet = $realtime + 300000.0;
  while ($realtime - last_word_time < 30000.0 && $realtime < quiet) #1000;
  for (int p = 0; p < slots[0].size(); p++) if (!slots[0][p].done) lost++;
  take_snapshot(TOP_NODE);
  read_snap(TOP_NODE, TOP_SNAP_OVERFLOW, count);
  note($sformatf("head 0: %0d of %0d segments lost, SNAP_OVERFLOW %0d", lost, slots[0].size(), count));
  if (count != lost) fail("overflow_count", $sformatf("SNAP_OVERFLOW[0] is %0d, %0d segments were lost", count, lost));
  if (lost == 0) fail("overflow", "the slow reader caused no overflow on head 0");
  for (int h = 1; h < HEADS; h++) expect_register(TOP_NODE, TOP_SNAP_OVERFLOW + h, 0, "overflow_count");
  for (int p = 0; p < slots[0].size(); p++) slots[0][p].done = 1'b1;

  // An sclk reset clears the counters and the drum period.
  ready_mode = READY_ALWAYS;
  align_sclk();
  pulse_sclk_reset();
  wait_config();
  expect_top_counters_clear("sclk_reset_counters");

  // The first rising edge after the reset only starts the count.
  begin
    int first = sclk_count + 40;
    int second;
    int drum_lo;
    int drum_hi;
    schedule_pulse(first, 30);
    wait_cycle(first + 60);
    expect_top_counters_clear("drum_first_edge");
    second = sclk_count + 40;
    schedule_pulse(second, 30);
    wait_cycle(second + 60);
    take_snapshot(TOP_NODE);
    read_snap(TOP_NODE, TOP_SNAP_DRUM_LO, drum_lo);
    read_snap(TOP_NODE, TOP_SNAP_DRUM_HI, drum_hi);
    if ((drum_hi << 16) + drum_lo != second - first)
      fail("drum_second_edge", $sformatf("SNAP_DRUM reads %0d, the rising edges were %0d cycles apart",
           (drum_hi << 16) + drum_lo, second - first));
  end

  test_overflow_resume();
  test_read_rate();
endtask

// READ RATE
// Two full segments on every head fill all eight buffers behind a stopped
// reader. With rd_ready then held at 1, the port reads the 4,096 words back
// to back, two cycles of selection and loading between segments.
task automatic test_read_rate();
  int ids [HEADS];
  int length = (2 * SEG_DECISIONS + 80 + 15) / 16;
  int trigger;
  int start;
  int words;
  int cycles;
  real rate;
  real limit;
  set_all_windows(1'b0, 0, length);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 0;
  trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) ids[h] = window_burst(h, trigger, 0, length, 0, 2 * SEG_DECISIONS, 64);
  wait_cycle(trigger + 16 * length + 16 + DRAIN_CYCLES + 200);

  // The read agent drives rd_ready at the falling edge, so the mode is
  // changed between edges and the first edge with rd_ready at 1 is start + 1.
  @(posedge dclk);
  #1.0;
  words = words_seen;
  start = dclk_count;
  ready_mode = READY_ALWAYS;
  limit = $realtime + 100000.0;
  while (words_seen - words < 2 * HEADS * SEG_WORDS && $realtime < limit) @(posedge dclk);
  cycles = last_pop_edge - start;
  wait_deliveries(20000.0);
  if (words_seen - words < 2 * HEADS * SEG_WORDS) begin
    fail("read_rate", $sformatf("%0d of the %0d queued words were read", words_seen - words, 2 * HEADS * SEG_WORDS));
  end else begin
    rate = real'(words_seen - words) / real'(cycles);
    $display("FIGURE read_words_per_cycle %0.4f", rate);
    note($sformatf("read rate: %0d words in %0d dclk cycles", words_seen - words, cycles));
    if (rate < 0.99) fail("read_rate", $sformatf("%0.4f words per dclk cycle, under 0.99", rate));
  end
endtask

// OVERFLOW ON EVERY HEAD
// Behind a stalled reader, two bursts fill both buffers of every head and
// the third is dropped. The fourth, after the reader has caught up, must
// arrive whole. Then a burst of one full segment and 600 decisions more
// starts with both buffers owned, so its first segment is dropped and the
// rest must arrive from decision 16,384 on. Each head loses two segments.
task automatic drop_burst(input int id);
  int h = bursts[id].head;
  for (int p = 0; p < slots[h].size(); p++)
    if (slots[h][p].burst == id && slots[h][p].first == 0) slots[h][p].fate = MUSTNOT;
endtask

task automatic test_overflow_resume();
  int ids [HEADS];
  int trigger;
  int length;
  set_all_windows(1'b0, 0, 40);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 0;
  run_equal_round(4'hF, 40, 300, ids);
  run_equal_round(4'hF, 40, 300, ids);
  run_equal_round(4'hF, 40, 300, ids);
  for (int h = 0; h < HEADS; h++) drop_burst(ids[h]);
  ready_mode = READY_ALWAYS;
  wait_deliveries(50000.0);
  run_equal_round(4'hF, 40, 300, ids);
  wait_deliveries(50000.0);

  ready_mode = READY_RANDOM;
  run_equal_round(4'hF, 40, 300, ids);
  run_equal_round(4'hF, 40, 300, ids);
  length = (SEG_DECISIONS + 600 + 80 + 15) / 16;
  set_all_windows(1'b0, 0, length);
  wait_config();
  trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) begin
    ids[h] = window_burst(h, trigger, 0, length, 0, SEG_DECISIONS + 600, 64);
    drop_burst(ids[h]);
  end
  wait_cycle(trigger + 2000);
  ready_mode = READY_ALWAYS;
  wait_cycle(trigger + 16 * length + 16 + DRAIN_CYCLES + 40);
  wait_deliveries(50000.0);

  take_snapshot(TOP_NODE);
  for (int h = 0; h < HEADS; h++) expect_register(TOP_NODE, TOP_SNAP_OVERFLOW + h, 2, "overflow_resume");
endtask

// RESETS OF ONE DOMAIN
real first_word_delay [HEADS];
int  release_cycle = 0;

task automatic sclk_reset_at(input real t);
  #(t - $realtime);
  classify_sclk_reset($realtime);
  sclk_rst_n = 1'b0;
  #(4.0 * sclk_period);
  sclk_rst_n = 1'b1;
  release_cycle = sclk_count;
endtask

task automatic dclk_reset_at(input real t);
  #(t - $realtime);
  classify_dclk_reset($realtime);
  ready_mode = READY_ALWAYS;
  dclk_rst_n = 1'b0;
  #(4.0 * DCLK_PERIOD);
  dclk_rst_n = 1'b1;
endtask

// Calibrated bursts for a reset sweep: head h opens its window 16 cycles
// after head h-1, so one reset meets the four hand-overs at four offsets.
task automatic sweep_round(input int trigger, input int length, input bit calibrate, output int ids [HEADS]);
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) begin
    ids[h] = window_burst(h, trigger, 2 + h, length, 0, window_room(length), 64);
    if (!calibrate) begin
      slots[h][slots[h].size() - 1].close_early = time_of(trigger) + first_word_delay[h] - 200.0;
      slots[h][slots[h].size() - 1].close_late = time_of(trigger) + first_word_delay[h] - 10.0;
    end
  end
endtask

task automatic calibrate_sweep(input int trigger);
  wait_deliveries(50000.0);
  for (int h = 0; h < HEADS; h++) begin
    first_word_delay[h] = slots[h][slots[h].size() - 1].first_time - time_of(trigger);
    note($sformatf("head %0d: first word %0.1f ns after the edge", h, first_word_delay[h]));
  end
endtask

// Outcome of one sweep reset for every head: 0 discarded, 1 delivered
// after the reset, 2 delivered before it. The offset is the reset time
// less the calibrated time of the segment's first word.
real sweep_offset [$];
int  sweep_result [$];

function automatic string sweep_outcome(int trigger, real t);
  string text = "";
  slot_t s;
  real offset;
  int result;
  for (int h = 0; h < HEADS; h++) begin
    s = slots[h][slots[h].size() - 1];
    offset = t - (time_of(trigger) + first_word_delay[h]);
    result = !s.done ? 0 : (s.count == 0) ? -1 : (s.done_time < t) ? 2 : 1;
    if (result >= 0) begin
      sweep_offset.push_back(offset);
      sweep_result.push_back(result);
    end
    text = {text, $sformatf(" h%0d %0.0f ns %s", h, offset,
            (result == 0) ? "discarded" : (result == 1) ? "after" : (result == 2) ? "before" : "missing")};
  end
  return text;
endfunction

// The outcome must change once along the sweep. Offsets of the two
// outcomes may overlap by 45 ns at most, the 3-cycle window of the
// specification and one cycle of the other clock.
function automatic void check_sweep(string check, bit discard_first);
  real last_low = -1.0e9;
  real first_high = 1.0e9;
  int low_result = discard_first ? 0 : 1;
  int high_result = discard_first ? 1 : 0;
  int lows = 0;
  int highs = 0;
  foreach (sweep_offset[i]) begin
    if (sweep_result[i] == low_result) begin
      lows++;
      if (sweep_offset[i] > last_low) last_low = sweep_offset[i];
    end else if (sweep_result[i] == high_result) begin
      highs++;
      if (sweep_offset[i] < first_high) first_high = sweep_offset[i];
    end
  end
  note($sformatf("%s: %0d %s up to %0.0f ns, %0d %s from %0.0f ns", check,
       lows, discard_first ? "discarded" : "delivered", last_low,
       highs, discard_first ? "delivered" : "discarded", first_high));
  if (lows == 0 || highs == 0)
    fail(check, "the sweep did not cross the hand-over");
  else if (last_low > first_high + 45.0)
    fail(check, $sformatf("outcomes overlap from %0.0f to %0.0f ns", first_high, last_low));
  sweep_offset.delete();
  sweep_result.delete();
endfunction

task automatic test_reset_sclk();
  int ids [HEADS];
  int samples [HEADS];
  int trigger;
  int start;
  real t;
  setup_channels();
  set_all_windows(1'b0, 0, 100);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 80;

  // Mid-traffic: a reset half way through the second round
  run_equal_round(4'hF, 100, 1400, ids);
  trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) ids[h] = window_burst(h, trigger, 0, 100, 0, 1400, 64);
  wait_cycle(trigger + 32 + 700);
  align_sclk();
  fork
    sclk_reset_at($realtime);
    begin
      // The first samples after the reset must be ignored.
      wait (sclk_rst_n === 1'b1);
      for (int h = 0; h < HEADS; h++) background_valid[h] = 1'b1;
    end
  join
  wait_config();
  for (int h = 0; h < HEADS; h++) background_valid[h] = 1'b0;
  expect_top_counters_clear("sclk_reset_counters");

  // No window has opened since the reset, so tau is still 2.0, and the
  // default gain has come back with no sample to adapt it.
  for (int h = 0; h < HEADS; h++) begin
    take_snapshot(h);
    expect_register(h, CH_SNAP_PHASE, 16'h0040, "sclk_reset_loops");
    expect_register(h, CH_SNAP_GAIN, 256, "sclk_reset_loops");
    expect_register(h, CH_STATUS, 0, "sclk_reset_loops");
  end
  wait_deliveries(50000.0);

  // Sweep across the close and hand-over of short segments
  set_all_windows(1'b0, 0, 16);
  for (int h = 0; h < HEADS; h++) ring_write(TOP_NODE, TOP_WIN_DELAY + 4 * h, 2 + h);
  wait_config();
  ready_mode = READY_ALWAYS;
  align_sclk();
  pulse_sclk_reset();
  release_cycle = sclk_count;
  for (int i = 0; i <= 16; i++) begin
    wait_config();
    trigger = release_cycle + 64 * ((sclk_count - release_cycle + 40 + 63) / 64);
    sweep_round(trigger, 16, i == 0, ids);
    if (i == 0) begin
      calibrate_sweep(trigger);
      align_sclk();
      pulse_sclk_reset();
      release_cycle = sclk_count;
      continue;
    end
    start = trigger + $rtoi((first_word_delay[0] + 117.0) / sclk_period) + i - 1;
    wait_cycle(start);
    @(negedge sclk);
    t = $realtime + 1.0;
    sclk_reset_at(t);
    wait_deliveries(20000.0);
    #3000;
    note($sformatf("sclk reset sweep %0d:%s", i, sweep_outcome(trigger, t)));
  end
  check_sweep("sclk_reset_sweep", 1'b1);
  for (int h = 0; h < HEADS; h++) ring_write(TOP_NODE, TOP_WIN_DELAY + 4 * h, 0);
  wait_config();
  run_equal_round(4'hF, 16, window_room(16), ids);

  test_short_sclk_resets();
  set_all_windows(1'b0, 0, 16);
  wait_config();
  run_equal_round(4'hF, 16, window_room(16), ids);
endtask

// SHORT SCLK RESETS ACROSS THE HANDSHAKES
// An sclk reset of the minimum length (4 sclk cycles) is shorter than one
// rclk cycle. It starts at every sclk edge from 3 cycles before the copy
// requests of channel h and the top rise to past their full handshake, and
// then again across their snapshot requests. Ring writes go out just
// before, during and after it. When the copies have settled, every written
// register must read its last value from the master and from the sclk side,
// with the loops off, and the top's last WIN_LENGTH must set the window
// exactly. Resets with the copy engine idle check the flag's handshake.
localparam int SHORT_RESET_STEPS = 32;

int pending_cycles [$];
int short_reset_edge;

function automatic real rclk_edge_at(int index);
  return rclk_edge_time + (index - rclk_count) * RCLK_PERIOD;
endfunction

// The reset falls 1 ns after the first falling sclk edge from target on.
// The first rclk edge at or after it is short_reset_edge.
task automatic short_reset_at(input real target);
  #(target - $realtime);
  @(negedge sclk);
  #1.0;
  short_reset_edge = (rclk_edge_time == $realtime) ? rclk_count : rclk_count + 1;
  sclk_reset_at($realtime);
endtask

// Reads STATUS of a channel in every ring slot and gives the rclk edge, as
// a count from short_reset_edge, on which cfg_pending was stored as 0 after
// the reset had raised it, or -1. A read performed on edge n returns the
// value stored on edge n - 1.
task automatic pending_after_reset(input int head, output int cycles);
  int ids [$];
  int id;
  int first_slot;
  frame_t f;
  bit lost;
  bit high = 1'b0;
  @(negedge rclk);
  #0.1;
  first_slot = rclk_count + 1;
  for (int i = 0; i < 220; i++) begin
    ring_post(1'b0, head, CH_STATUS, 0, id, first_slot + i);
    ids.push_back(id);
  end
  cycles = -1;
  foreach (ids[i]) begin
    ring_wait(ids[i], f, lost);
    if (!lost && f.data[1] === 1'b1) high = 1'b1;
    if (high && cycles < 0 && !lost && f.data[1] === 1'b0) cycles = first_slot + i + head - short_reset_edge;
  end
endtask

// Fails unless the register reads one of the allowed values, each given
// as written and compared as read back.
task automatic expect_one_of(input int node, input int addr, input int allowed [$], input string check);
  logic [15:0] value;
  string text = "";
  reg_desc_t d = node_reg(node, addr, eq_taps);
  ring_read(node, addr, value);
  foreach (allowed[i]) begin
    if (value === reg_value(d, allowed[i])) return;
    text = {text, $sformatf(" 0x%04h", reg_value(d, allowed[i]))};
  end
  fail(check, $sformatf("node %0d addr 0x%02h reads 0x%04h, expected one of%s", node, addr, value, text));
endtask

// Values on the sclk side of each channel, from the writes of the sweep
int short_gain [HEADS];
int short_coef [HEADS][16];
int short_tap [HEADS][16];
int short_length [HEADS];

typedef enum int {ACROSS_COPY, ACROSS_SNAPSHOT, ENGINE_IDLE} short_reset_t;

task automatic short_reset_step(input int step, input short_reset_t kind);
  int head = step % HEADS;
  int gain_first = 300 + step;
  int gain_last = 600 + step;
  int coef_index = step % eq_taps;
  int coef = (-40 - step) & 16'h03FF;
  int tap_index = step % 16;
  int tap = (step * 7 - 100) & 16'h00FF;
  int length = 3 + step % 3;
  int first_slot;
  int ids [$];
  int id;
  int edge_cycle;
  int cycles;
  int write_slot;
  frame_t f;
  bit lost;
  logic [15:0] busy;

  // Node h performs a frame h + 1 edges after its slot and the top 5 edges
  // after, so the top's frame goes 4 - h slots ahead and both requests rise
  // on edge first_slot + 2 + h.
  @(negedge rclk);
  #0.1;
  first_slot = rclk_count + 6;
  if (kind == ENGINE_IDLE) begin
    short_reset_at(rclk_edge_at(first_slot) + step * sclk_period);
  end else begin
    if (kind == ACROSS_SNAPSHOT) begin
      ring_post(1'b1, TOP_NODE, TOP_SNAPSHOT, 1, id, first_slot - 4 + head);
      ids.push_back(id);
      ring_post(1'b1, head, CH_SNAPSHOT, 1, id, first_slot);
      ids.push_back(id);
      write_slot = first_slot + 1;
    end else begin
      ring_post(1'b1, TOP_NODE, TOP_WIN_LENGTH + 4 * head, 2, id, first_slot - 4 + head);
      ids.push_back(id);
      write_slot = first_slot;
    end
    ring_post(1'b1, head, CH_GAIN, gain_first, id, write_slot);
    ids.push_back(id);
    ring_post(1'b1, head, CH_EQ_COEF + coef_index, coef, id, write_slot + 2);
    ids.push_back(id);
    ring_post(1'b1, head, CH_GAIN, gain_last, id, write_slot + 3);
    ids.push_back(id);
    ring_post(1'b1, head, CH_CANCEL_N + tap_index, tap, id, write_slot + 4);
    ids.push_back(id);
    ring_post(1'b1, TOP_NODE, TOP_WIN_LENGTH + 4 * head, length, id, write_slot + 6);
    ids.push_back(id);

    short_reset_at(rclk_edge_at(first_slot + 2 + head) + (step - 3) * sclk_period);
    foreach (ids[i]) begin
      ring_wait(ids[i], f, lost);
      if (lost || f.ack !== 1'b1)
        fail("short_reset_write", $sformatf("step %0d: ring write %0d came back with ack %b (lost %b)", step, i, f.ack, lost));
    end
  end

  // The copies count only from the flag's fall, which needs the flag seen
  // (2 rclk edges), acknowledged and seen low (2 more). Each copy then holds
  // the engine for 6 edges, request and release each followed by the
  // acknowledge through two stages.
  if (kind == ENGINE_IDLE) begin
    pending_after_reset(head, cycles);
    pending_cycles.push_back(cycles);
    if (cycles < 5 + 6 * (5 + eq_taps + 16))
      fail("short_reset_flag", $sformatf("step %0d: cfg_pending of channel %0d fell %0d rclk edges after the reset, before a full copy after the flag",
           step, head, cycles));
  end
  if (kind == ACROSS_SNAPSHOT) begin
    ring_read(head, CH_SNAPSHOT, busy);
    if (busy[0] !== 1'b0) fail("short_reset_snapshot", $sformatf("step %0d: SNAPSHOT.busy of channel %0d stays 1", step, head));
    ring_read(TOP_NODE, TOP_SNAPSHOT, busy);
    if (busy[0] !== 1'b0) fail("short_reset_snapshot", $sformatf("step %0d: SNAPSHOT.busy of the top stays 1", step));
    // Captured before the reset, after it, or after some of the new copies
    expect_one_of(head, CH_SNAP_GAIN, '{short_gain[head], 256, gain_first, gain_last}, "short_reset_snapshot");
    expect_one_of(head, CH_SNAP_EQ + coef_index,
                  '{short_coef[head][coef_index], (coef_index == eq_taps / 2) ? 128 : 0, coef}, "short_reset_snapshot");
    expect_one_of(head, CH_SNAP_CANCEL_N + tap_index, '{short_tap[head][tap_index], 0, tap}, "short_reset_snapshot");
  end
  wait_config();

  if (kind != ENGINE_IDLE) begin
    short_gain[head] = gain_last;
    short_coef[head][coef_index] = coef;
    short_tap[head][tap_index] = tap;
    short_length[head] = length;
  end

  // Masters, checked by the ring agent against its own copy of every write
  ring_read(head, CH_GAIN, busy);
  ring_read(head, CH_EQ_COEF + coef_index, busy);
  ring_read(head, CH_CANCEL_N + tap_index, busy);
  ring_read(TOP_NODE, TOP_WIN_LENGTH + 4 * head, busy);

  take_snapshot(head);
  expect_one_of(head, CH_SNAP_GAIN, '{short_gain[head]}, "short_reset_copy");
  expect_one_of(head, CH_SNAP_EQ + coef_index, '{short_coef[head][coef_index]}, "short_reset_copy");
  expect_one_of(head, CH_SNAP_CANCEL_N + tap_index, '{short_tap[head][tap_index]}, "short_reset_copy");
  expect_top_counters_clear("short_reset_counters");

  edge_cycle = sclk_count + 40;
  schedule_pulse(edge_cycle, 16);
  id = exact_window(head, edge_cycle, 0, 16 * short_length[head], -1);
  bursts[id].skip = 16 * short_length[head];
  wait_cycle(edge_cycle + 16 * short_length[head] + DRAIN_CYCLES + 100);
  wait_deliveries(20000.0);
endtask

task automatic test_short_sclk_resets();
  int adapt [HEADS];
  string text;
  for (int h = 0; h < HEADS; h++) begin
    short_gain[h] = 256;
    for (int j = 0; j < 16; j++) short_coef[h][j] = (j == eq_taps / 2) ? 128 : 0;
    for (int i = 0; i < 16; i++) short_tap[h][i] = 0;
    short_length[h] = 3;
  end
  write_all_channels(CH_CTRL, 0);
  set_all_windows(1'b0, 0, 3);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_ALWAYS;
  for (int step = 0; step < 10; step++) short_reset_step(step, ENGINE_IDLE);
  text = "";
  foreach (pending_cycles[i]) text = {text, $sformatf(" %0d", pending_cycles[i])};
  note($sformatf("short sclk resets with the copy engine idle, cfg_pending stored as 0 after%s rclk edges", text));
  for (int step = 0; step < SHORT_RESET_STEPS; step++) short_reset_step(step, ACROSS_COPY);
  for (int step = 0; step < SHORT_RESET_STEPS; step++) short_reset_step(step, ACROSS_SNAPSHOT);
  for (int h = 0; h < HEADS; h++) begin
    copy_gain[h] = 256;
    for (int j = 0; j < eq_taps; j++) copy_coef[h][j] = (j == eq_taps / 2) ? 128 : 0;
    for (int i = 0; i < 16; i++) copy_tap[h][i] = 0;
    adapt[h] = 16'h0092;
  end
  write_copies(CTRL_DEFAULT, 16'h00A4, adapt);
endtask

task automatic test_reset_dclk();
  int ids [HEADS];
  int trigger;
  real t;
  real reset_target;
  setup_channels();
  set_all_windows(1'b0, 0, 100);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 30;

  // Mid-traffic: a reset while the second round is being read
  run_equal_round(4'hF, 100, 1400, ids);
  wait_deliveries(50000.0);
  trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) ids[h] = window_burst(h, trigger, 0, 100, 0, 1400, 64);
  wait_cycle(trigger + 1600 + DRAIN_CYCLES + 200);
  @(negedge dclk);
  dclk_reset_at($realtime + 1.0);
  wait_deliveries(50000.0);
  run_equal_round(4'hF, 100, 1400, ids);
  wait_deliveries(50000.0);

  // Sweep across the take of short segments, short enough that no head
  // waits behind another
  set_all_windows(1'b0, 0, 16);
  for (int h = 0; h < HEADS; h++) ring_write(TOP_NODE, TOP_WIN_DELAY + 4 * h, 2 + h);
  wait_config();
  ready_mode = READY_ALWAYS;
  for (int i = 0; i <= 14; i++) begin
    trigger = 64 * ((sclk_count + 40 + 63) / 64);
    sweep_round(trigger, 16, i == 0, ids);
    if (i == 0) begin
      calibrate_sweep(trigger);
      continue;
    end
    reset_target = time_of(trigger) + first_word_delay[0] + 150.0 + 10.0 * (i - 1);
    #(reset_target - 8.0 - $realtime);
    @(negedge dclk);
    t = $realtime + 1.0;
    dclk_reset_at(t);
    wait_deliveries(20000.0);
    #2000;
    note($sformatf("dclk reset sweep %0d:%s", i, sweep_outcome(trigger, t)));
    wait_cycle(trigger + 16 * (5 + 16) + 200);
  end
  check_sweep("dclk_reset_sweep", 1'b0);
  for (int h = 0; h < HEADS; h++) ring_write(TOP_NODE, TOP_WIN_DELAY + 4 * h, 0);
  wait_config();
  run_equal_round(4'hF, 16, window_room(16), ids);

  test_clock_switch();
  run_equal_round(4'hF, 16, window_room(16), ids);
endtask

// TEST CLOCK MUXES
// test_mode puts tck in place of every functional clock. Switched in and
// out while every clock and tck are low, it must make no edge in any
// domain. A segment waits at the read port with rd_ready high across the
// switch and a stretch in test_mode with tck held low, so a single dclk
// edge would take its first word.
task automatic wait_clocks_low();
  while (sclk !== 1'b0 || dclk !== 1'b0 || rclk !== 1'b0 || tck !== 1'b0) #0.1;
endtask

function automatic logic [42:0] read_fields();
  return {rd_valid, rd_data, rd_head, rd_first, rd_last, rd_bits};
endfunction

task automatic test_clock_switch();
  int ids [HEADS];
  int samples [HEADS];
  logic [42:0] held_word;
  real limit;

  for (int h = 0; h < HEADS; h++) samples[h] = (h == 0) ? 200 : 0;
  set_all_windows(1'b0, 0, 20);
  wait_config();
  ring_drain();
  ready_mode = READY_RANDOM;
  ready_percent = 0;
  run_round(4'h1, 0, 20, samples, 64, ids);
  limit = $realtime + 5000.0;
  while (rd_valid !== 1'b1 && $realtime < limit) @(negedge dclk);
  if (rd_valid !== 1'b1) fail("clock_switch", "no segment waits at the read port");

  // The read agent sets rd_ready 0.05 ns after its edge, so it is paused
  // a little later.
  @(negedge dclk);
  #1.0;
  read_enabled = 1'b0;
  wait_clocks_low();
  held_word = read_fields();
  rd_ready = 1'b1;
  test_mode = 1'b1;
  #(4.0 * RCLK_PERIOD);
  if (read_fields() !== held_word)
    fail("clock_switch", $sformatf("the read port moved from 0x%011h to 0x%011h on the switch to tck", held_word, read_fields()));
  rd_ready = 1'b0;
  wait_clocks_low();
  test_mode = 1'b0;
  #1.0;
  if (read_fields() !== held_word)
    fail("clock_switch", $sformatf("the read port moved from 0x%011h to 0x%011h on the switch back", held_word, read_fields()));
  ready_mode = READY_ALWAYS;
  held = 1'b0;
  read_enabled = 1'b1;
  wait_deliveries(20000.0);
  repeat (8) @(negedge rclk);
endtask

task automatic test_reset_rclk();
  int ids [HEADS];
  int trigger;
  int reset_cycle;
  int id;
  int first_edge;
  real t;
  setup_channels();
  set_all_windows(1'b0, 0, 160);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 80;

  // Mid-traffic: the defaults take every head off tape part way through.
  trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) ids[h] = window_burst(h, trigger, 0, 160, 0, 2400, 64);
  wait_cycle(trigger + 32 + 1000);
  for (int i = 0; i < 4; i++) ring_post(1'b0, i, CH_INFO, 0, id);
  @(negedge rclk);
  #3.0;
  reset_cycle = sclk_count;
  for (int h = 0; h < HEADS; h++) truncate_burst(ids[h], reset_cycle - bursts[ids[h]].start_cycle);
  pulse_rclk_reset();
  check_first_frame(TOP_NODE);
  for (int n = 0; n <= TOP_NODE; n++) check_reset_values(n, 1'b0, 1'b0);
  wait_config();
  wait_deliveries(50000.0);
  for (int h = 0; h < HEADS; h++)
    note($sformatf("head %0d: burst cut to %0d of 2400 decisions", h, bursts[ids[h]].delivered));

  // With the defaults back every head is disabled.
  trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  wait_cycle(trigger + 20);
  for (int h = 0; h < HEADS; h++) background_valid[h] = 1'b1;
  wait_cycle(trigger + 1000);
  for (int h = 0; h < HEADS; h++) background_valid[h] = 1'b0;

  // Sweep across the copy of a channel register and a top register
  for (int i = 0; i < 12; i++) begin
    int h = i % HEADS;
    // The reset falls from one to twelve rclk cycles after the first write
    // was sampled, never within 2 ns of an rclk edge.
    @(negedge rclk);
    #0.1;
    first_edge = rclk_count + 2;
    ring_post(1'b1, h, CH_GAIN, 300 + i, id, first_edge);
    ring_post(1'b1, TOP_NODE, TOP_WIN_DELAY + 4 * h, 5, id, first_edge);
    t = rclk_edge_time + 2 * RCLK_PERIOD + RCLK_PERIOD * (1 + i) + 3.0 + ((7 * i) % 34);
    #(t - $realtime);
    pulse_rclk_reset();
    check_first_frame(h);
    expect_register(h, CH_GAIN, 256, "rclk_reset_copy");
    expect_register(TOP_NODE, TOP_WIN_DELAY + 4 * h, 0, "rclk_reset_copy");
    wait_config();
    take_snapshot(h);
    expect_register(h, CH_SNAP_GAIN, 256, "rclk_reset_copy");
  end

  set_all_windows(1'b0, 0, 100);
  enable_heads(4'hF);
  wait_config();
  run_equal_round(4'hF, 100, 1400, ids);
  wait_deliveries(50000.0);
endtask

task automatic test_reset_all();
  int ids [HEADS];
  int trigger;
  setup_channels();
  set_all_windows(1'b0, 0, 100);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 60;

  run_equal_round(4'hF, 100, 1400, ids);
  trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) ids[h] = window_burst(h, trigger, 0, 100, 0, 1400, 64);
  wait_cycle(trigger + 32 + random_range(300, 1300));
  align_sclk();
  classify_all_reset($realtime);
  pulse_all_resets();
  check_first_frame(TOP_NODE);
  for (int n = 0; n <= TOP_NODE; n++) check_reset_values(n, 1'b0, 1'b1);
  wait_config();
  expect_top_counters_clear("reset_all_counters");
  ready_mode = READY_RANDOM;
  set_all_windows(1'b0, 0, 100);
  enable_heads(4'hF);
  wait_config();
  run_equal_round(4'hF, 100, 1400, ids);
  wait_deliveries(50000.0);
endtask

// DRAIN EDGE
// Every head leaves the tape right after its first segment fills, and a
// dclk reset falls while the full segments are read. Both buffers of every
// head must come free again, so two later rounds behind a slow reader
// lose nothing.
task automatic test_drain_edge();
  int ids [HEADS];
  int samples [HEADS];
  int lengths [HEADS];
  int trigger;
  int start_cycle;
  int extra;
  real full_close;
  setup_channels();
  for (int h = 0; h < HEADS; h++) begin
    extra = 24 + 48 * h;
    samples[h] = SEG_DECISIONS + extra;
    lengths[h] = (samples[h] + 80 + 15) / 16;
    set_window(h, 1'b0, 0, lengths[h]);
  end
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_ALWAYS;

  trigger = sclk_count + 40;
  schedule_pulse(trigger, 16);
  for (int h = 0; h < HEADS; h++) ids[h] = window_burst(h, trigger, 0, lengths[h], 0, samples[h], 64);
  start_cycle = trigger + 32;
  full_close = time_of(start_cycle + SEG_DECISIONS - 1 + DECISION_DELAY);
  #(full_close + 1500.0 - $realtime);
  @(negedge dclk);
  dclk_reset_at($realtime + 1.0);
  wait_deliveries(100000.0);
  #5000;

  set_all_windows(1'b0, 0, 40);
  wait_config();
  ready_mode = READY_SLOW;
  ready_period = 16;
  run_equal_round(4'hF, 40, 500, ids);
  run_equal_round(4'hF, 40, 500, ids);
  wait_deliveries(200000.0);
  take_snapshot(TOP_NODE);
  for (int h = 0; h < HEADS; h++) expect_register(TOP_NODE, TOP_SNAP_OVERFLOW + h, 0, "drain_edge");
endtask

// PHASE
// Head 0 walks up by 3/32 and head 1 down by 1/8 of a sample per burst,
// far enough to saturate the phase without the recentring at burst start.
// Heads 2 and 3 settle at 1/2 and 1/4 and take phase steps mid-burst.
task automatic test_phase();
  int rounds = 26;
  int k;
  int f;
  int ids [HEADS];
  int samples [HEADS];
  int trigger;
  int step_at = 120;
  real start [HEADS];
  real now_phase [HEADS];
  real next_phase;
  logic [15:0] status;
  setup_channels();
  write_all_channels(CH_LOOP, 16'h00A4);
  set_all_windows(1'b0, 0, 20);
  enable_heads(4'hF);
  wait_config();
  ready_mode = READY_RANDOM;
  ready_percent = 90;

  for (int h = 0; h < HEADS; h++) begin
    read_phase(h, k, f);
    start[h] = f / 32.0;
    phase_from[h] = start[h];
    phase_to[h] = start[h];
    now_phase[h] = start[h];
    samples[h] = window_room(20);
  end

  for (int r = 0; r < rounds; r++) begin
    trigger = sclk_count + 40;
    for (int h = 0; h < HEADS; h++) begin
      case (h)
        0: next_phase = (r < 24) ? start[0] + r * 3.0 / 32.0 : now_phase[0];
        1: next_phase = (r < 20) ? start[1] - r / 8.0 : now_phase[1];
        2: next_phase = (r <= 4) ? start[2] + r / 8.0 : now_phase[2];
        default: next_phase = (r <= 4) ? start[3] + r / 16.0 : now_phase[3];
      endcase
      next_phase = next_phase - $floor(next_phase);
      now_phase[h] = next_phase;
      schedule_phase(h, trigger - 8, next_phase, 0);
    end
    schedule_pulse(trigger, 16);
    for (int h = 0; h < HEADS; h++) begin
      ids[h] = window_burst(h, trigger, 0, 20, 0, samples[h], 64);
      if ((h == 0 && r < 24) || (h == 1 && r < 20) || (h >= 2 && r <= 4)) bursts[ids[h]].skip = 40;
    end
    if (r == 8 || r == 14) begin
      now_phase[2] = now_phase[2] + ((r == 8) ? 0.125 : -0.125);
      schedule_phase(2, bursts[ids[2]].start_cycle + step_at, now_phase[2], 0);
      bursts[ids[2]].excuse_lo = step_at - 2;
      bursts[ids[2]].excuse_hi = step_at + 40;
    end
    if (r == 10 || r == 16) begin
      now_phase[3] = now_phase[3] + ((r == 10) ? -0.125 : 0.125);
      schedule_phase(3, bursts[ids[3]].start_cycle + step_at, now_phase[3], 0);
      bursts[ids[3]].excuse_lo = step_at - 2;
      bursts[ids[3]].excuse_hi = step_at + 40;
    end
    wait_cycle(trigger + 16 * 20 + 16 + DRAIN_CYCLES + 40);
  end
  wait_deliveries(100000.0);

  for (int h = 0; h < HEADS; h++) begin
    ring_read(h, CH_STATUS, status);
    read_phase(h, k, f);
    note($sformatf("head %0d ends at k %0d f %0d, stimulus phase %0.3f", h, k, f, now_phase[h]));
    if (status[0] !== 1'b0) fail("phase_sat", $sformatf("STATUS.phase_sat of channel %0d is set", h));
  end
endtask
