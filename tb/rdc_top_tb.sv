`timescale 1ns/1ps

module rdc_top_tb;
  import rdc_tb_pkg::*;

  // SETTINGS
  localparam real DCLK_PERIOD = 10.0;
  localparam real RCLK_PERIOD = 40.0;
  localparam int  TAPE_LENGTH = 1 << 17;
  localparam int  TAPE_MASK   = TAPE_LENGTH - 1;
  localparam int  MAX_FAILS   = 25;
  localparam real WATCHDOG_NS = 2.5e6;
  localparam real IDLE_WATCHDOG_NS = 12.0e6;

  string test_name = "workload";
  int    seed = 1;
  real   sclk_period = 8.68;

  // CLOCKS, RESETS AND DUT PINS
  logic sclk = 1'b0;
  logic dclk = 1'b0;
  logic rclk = 1'b0;
  logic tck = 1'b0;
  logic sclk_rst_n = 1'b1;
  logic dclk_rst_n = 1'b1;
  logic rclk_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  logic [7:0] sample_data [HEADS];
  logic       sample_valid [HEADS];
  logic       head_switch = 1'b0;

  logic        rd_valid;
  logic        rd_ready = 1'b0;
  logic [31:0] rd_data;
  logic [1:0]  rd_head;
  logic        rd_first;
  logic        rd_last;
  logic [5:0]  rd_bits;

  frame_t      ring_in = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [15:0] ring_out_data;

  rdc_top dut (
    .sclk           (sclk),
    .sclk_rst_n     (sclk_rst_n),
    .dclk           (dclk),
    .dclk_rst_n     (dclk_rst_n),
    .rclk           (rclk),
    .rclk_rst_n     (rclk_rst_n),
    .tck            (tck),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sample0_data   (sample_data[0]),
    .sample0_valid  (sample_valid[0]),
    .sample1_data   (sample_data[1]),
    .sample1_valid  (sample_valid[1]),
    .sample2_data   (sample_data[2]),
    .sample2_valid  (sample_valid[2]),
    .sample3_data   (sample_data[3]),
    .sample3_valid  (sample_valid[3]),
    .head_switch    (head_switch),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_head        (rd_head),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_bits        (rd_bits),
    .ring_in_valid  (ring_in.valid),
    .ring_in_write  (ring_in.write),
    .ring_in_ack    (ring_in.ack),
    .ring_in_node   (ring_in.node),
    .ring_in_addr   (ring_in.addr),
    .ring_in_data   (ring_in.data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // EDGE COUNTS
  // The released counts are the rising edges since the reset pin of that
  // domain last rose, and 0 while it is low.
  int  sclk_count = 0;
  int  dclk_count = 0;
  int  rclk_count = 0;
  int  sclk_released = 0;
  int  dclk_released = 0;
  int  rclk_released = 0;
  real sclk_edge_time = 0.0;
  real rclk_edge_time = 0.0;

  always @(posedge sclk) begin
    sclk_count <= sclk_count + 1;
    sclk_edge_time <= $realtime;
    sclk_released <= sclk_rst_n ? sclk_released + 1 : 0;
  end

  always @(posedge dclk) begin
    dclk_count <= dclk_count + 1;
    dclk_released <= dclk_rst_n ? dclk_released + 1 : 0;
  end

  always @(posedge rclk) begin
    rclk_count <= rclk_count + 1;
    rclk_edge_time <= $realtime;
    rclk_released <= rclk_rst_n ? rclk_released + 1 : 0;
  end

  function automatic real time_of(int cycle);
    return sclk_edge_time + (cycle - sclk_count) * sclk_period;
  endfunction

  // FAILURES
  int failures = 0;

  function automatic void fail(string check, string detail);
    failures++;
    if (failures <= MAX_FAILS)
      $display("BENCH FAIL %s: %s (%0.1f ns)", check, detail, $realtime);
    if (failures == MAX_FAILS) begin
      $display("BENCH FAIL stopped after %0d failed checks", MAX_FAILS);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // The idle run waits out a wrap of the 20-bit window delay counter, so it
  // gets a longer limit. The test name is read after time 0.
  initial begin : watchdog
    #1.0;
    #(((test_name == "idle") ? IDLE_WATCHDOG_NS : WATCHDOG_NS) - 1.0);
    fail("watchdog", $sformatf("test %s did not finish", test_name));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int lo, int hi);
    int unsigned span = hi - lo + 1;
    return lo + int'(random_word() % span);
  endfunction

  // TAPE MODEL
  // Every head has its own random NRZ stream, one bit per sclk cycle and
  // indexed by the cycle whose rising edge captures the sample.
  bit  tape [HEADS][TAPE_LENGTH];
  int  level_cache [HEADS][32];
  int  level_upto = -64;

  real phase_from [HEADS];
  real phase_to [HEADS];
  int  phase_start [HEADS];
  int  phase_end [HEADS];
  real kernel [HEADS][2*KERNEL_HALF+1];
  real kernel_phase [HEADS];
  bit  kernel_ready [HEADS];
  real crosstalk = 0.0;
  int  noise_amplitude [HEADS];
  bit  background_valid [HEADS];
  bit  quiet = 1'b0;                   // every sample 0, for long waits off tape
  bit  hold_samples = 1'b0;            // every sample held_sample
  bit  directed = 1'b0;                // every sample from directed_samples
  int  directed_start = 0;             // cycle of directed_samples[0]
  logic [7:0] directed_samples [$];
  int  common_noise = 0;               // amplitude of noise common to all heads
  logic [7:0] held_sample = '0;

  typedef struct { int start; int stop; } run_t;
  typedef struct { int cycle; logic value; } switch_event_t;
  typedef struct { int cycle; real target; int ramp; } phase_event_t;

  run_t          runs [HEADS][$];
  switch_event_t switch_events [$];
  phase_event_t  phase_events [HEADS][$];

  function automatic bit tape_bit(int head, int cycle);
    return tape[head][cycle & TAPE_MASK];
  endfunction

  function automatic int tape_level(int head, int cycle);
    int a0 = tape_bit(head, cycle) ? 1 : -1;
    int a1 = tape_bit(head, cycle - 1) ? 1 : -1;
    int a2 = tape_bit(head, cycle - 2) ? 1 : -1;
    int a3 = tape_bit(head, cycle - 3) ? 1 : -1;
    return 16 * (a0 + a1 - a2 - a3);
  endfunction

  function automatic int level_at(int head, int cycle);
    if (head < 0 || head >= HEADS) return 0;
    return level_cache[head][cycle & 31];
  endfunction

  function automatic real phase_now(int head, int cycle);
    if (cycle >= phase_end[head]) return phase_to[head];
    if (cycle <= phase_start[head]) return phase_from[head];
    return phase_from[head] + (phase_to[head] - phase_from[head]) *
           real'(cycle - phase_start[head]) / real'(phase_end[head] - phase_start[head]);
  endfunction

  function automatic void schedule_phase(int head, int cycle, real target, int ramp);
    phase_event_t entry;
    entry.cycle = cycle;
    entry.target = target;
    entry.ramp = ramp;
    phase_events[head].push_back(entry);
  endfunction

  function automatic void schedule_switch(int cycle, logic value);
    switch_event_t entry;
    int i = 0;
    entry.cycle = cycle;
    entry.value = value;
    while (i < switch_events.size() && switch_events[i].cycle <= cycle) i++;
    switch_events.insert(i, entry);
  endfunction

  function automatic void schedule_pulse(int rise, int high_cycles);
    schedule_switch(rise, 1'b1);
    schedule_switch(rise + high_cycles, 1'b0);
  endfunction

  // SAMPLE DRIVER
  // Samples are driven at the falling edge for the next rising edge. Each
  // is the band-limited EPR4 waveform of the head at instant c + phase,
  // plus crosstalk of the neighbours' waveforms at the same instant.
  always @(negedge sclk) begin : sample_driver
    int  c;
    real phase;
    real value;
    real level;
    int  rounded;
    int  common;
    c = sclk_count + 1;
    common = (common_noise > 0) ? random_range(-common_noise, common_noise) : 0;

    while (switch_events.size() > 0 && switch_events[0].cycle <= c) begin
      head_switch = switch_events[0].value;
      void'(switch_events.pop_front());
    end

    if (!quiet)
      for (int index = (level_upto + 1 > c - KERNEL_HALF - 4) ? level_upto + 1 : c - KERNEL_HALF - 4;
           index <= c + KERNEL_HALF; index++) begin
        for (int h = 0; h < HEADS; h++) level_cache[h][index & 31] = tape_level(h, index);
        level_upto = index;
      end

    for (int h = 0; h < HEADS; h++) begin
      while (runs[h].size() > 0 && runs[h][0].stop <= c) void'(runs[h].pop_front());
      sample_valid[h] = (runs[h].size() > 0 && runs[h][0].start <= c) ? 1'b1 : background_valid[h];
      if (quiet || hold_samples) begin
        sample_data[h] = quiet ? 8'd0 : held_sample;
        continue;
      end
      if (directed) begin
        sample_data[h] = (c >= directed_start && c - directed_start < directed_samples.size()) ?
                         directed_samples[c - directed_start] : 8'd0;
        continue;
      end

      while (phase_events[h].size() > 0 && phase_events[h][0].cycle <= c) begin
        phase_from[h] = phase_now(h, c);
        phase_to[h] = phase_events[h][0].target;
        phase_start[h] = c;
        phase_end[h] = c + phase_events[h][0].ramp;
        void'(phase_events[h].pop_front());
      end

      phase = phase_now(h, c);
      if (!kernel_ready[h] || phase != kernel_phase[h]) begin
        for (int j = -KERNEL_HALF; j <= KERNEL_HALF; j++)
          kernel[h][j + KERNEL_HALF] = windowed_sinc(phase + j);
        kernel_phase[h] = phase;
        kernel_ready[h] = 1'b1;
      end

      value = 0.0;
      for (int j = -KERNEL_HALF; j <= KERNEL_HALF; j++) begin
        level = level_at(h, c - j);
        if (crosstalk != 0.0) level = level + crosstalk * (level_at(h - 1, c - j) + level_at(h + 1, c - j));
        value = value + kernel[h][j + KERNEL_HALF] * level;
      end
      rounded = $rtoi($floor(value + 0.5));
      if (noise_amplitude[h] > 0) rounded = rounded + random_range(-noise_amplitude[h], noise_amplitude[h]);
      rounded = rounded + common;
      sample_data[h] = 8'(sat8(rounded));
    end
  end

  // REGISTER MODEL
  logic [15:0] master [5][256];
  int          eq_taps = 10;
  bit          info_known = 1'b0;

  function automatic void model_reset();
    reg_desc_t d;
    for (int n = 0; n <= TOP_NODE; n++)
      for (int a = 0; a < 256; a++) begin
        d = node_reg(n, a, eq_taps);
        master[n][a] = d.stored ? reg_value(d, d.reset_value) : 16'h0000;
      end
  endfunction

  // RING AGENT
  // A frame driven before rising edge n is sampled there and must show at
  // ring_out after edge n+5, where the next edge (n+6) samples it.
  typedef struct {
    frame_t frame;
    int     id;
    int     not_before;
    bit     in_reset;
  } ring_request_t;

  typedef struct {
    frame_t      frame;
    int          id;
    bit          live;
    bit          expect_ack;
    bit          check_data;
    logic [15:0] expect_data;
  } ring_slot_t;

  ring_request_t ring_requests [$];
  ring_slot_t    ring_slots [16];
  frame_t        ring_results [int];
  bit            ring_finished [int];
  bit            ring_lost [int];
  int            ring_ids = 0;
  bit            ring_enabled = 1'b0;
  int            ring_frames_checked = 0;

  function automatic void ring_predict(frame_t f, ref ring_slot_t s);
    reg_desc_t d;
    d = node_reg(f.node, f.addr, eq_taps);
    s.expect_ack = f.ack;
    s.check_data = 1'b0;
    s.expect_data = f.data;
    if (!f.valid || f.ack) return;
    if (f.node > TOP_NODE || !d.mapped || (f.write && !d.writable)) return;
    s.expect_ack = 1'b1;
    if (f.write) begin
      if (d.stored) master[f.node][f.addr] = reg_value(d, f.data);
    end else begin
      s.check_data = d.predictable && !(f.addr == CH_INFO && f.node < TOP_NODE && !info_known);
      s.expect_data = d.stored ? master[f.node][f.addr] : reg_value(d, d.reset_value);
    end
  endfunction

  function automatic frame_t idle_frame();
    frame_t f;
    int choice = random_range(0, 3);
    f.valid = 1'b0;
    f.write = random_word() % 2;
    f.ack = 1'b0;
    f.node = 3'(random_range(0, TOP_NODE));
    f.addr = (choice == 0) ? 8'(CH_GAIN) : (choice == 1) ? 8'(CH_CTRL) : (choice == 2) ? 8'(CH_EQ_COEF + random_range(0, 3)) : 8'(random_word());
    f.data = 16'(random_word());
    return f;
  endfunction

  function automatic void ring_check_return();
    ring_slot_t s;
    frame_t out;
    s = ring_slots[(rclk_count - RING_LATENCY + 1) & 15];
    out.valid = ring_out_valid;
    out.write = ring_out_write;
    out.ack = ring_out_ack;
    out.node = ring_out_node;
    out.addr = ring_out_addr;
    out.data = ring_out_data;
    if (!rclk_rst_n) begin
      if (out.valid !== 1'b0) fail("ring_reset", "ring_out_valid is not 0 during the rclk reset");
      return;
    end
    if (!s.live || !s.frame.valid) begin
      if (out.valid !== 1'b0)
        fail("ring_latency", $sformatf("ring_out_valid is 1 in a slot that carried no accepted frame (node %0d addr 0x%02h)",
             out.node, out.addr));
      return;
    end
    ring_frames_checked++;
    if (out.valid !== 1'b1 || out.write !== s.frame.write || out.node !== s.frame.node || out.addr !== s.frame.addr)
      fail("ring_latency", $sformatf("frame %s node %0d addr 0x%02h did not return 6 cycles later (saw valid %b write %b node %0d addr 0x%02h)",
           s.frame.write ? "write" : "read", s.frame.node, s.frame.addr, out.valid, out.write, out.node, out.addr));
    else if (out.ack !== s.expect_ack)
      fail("ring_ack", $sformatf("%s node %0d addr 0x%02h returned ack %b, expected %b",
           s.frame.write ? "write" : "read", s.frame.node, s.frame.addr, out.ack, s.expect_ack));
    else if (s.check_data && out.data !== s.expect_data)
      fail("ring_read", $sformatf("read node %0d addr 0x%02h returned 0x%04h, expected 0x%04h",
           s.frame.node, s.frame.addr, out.data, s.expect_data));
    else if (!(s.expect_ack && !s.frame.write && !s.frame.ack) && out.data !== s.frame.data)
      fail("ring_pass", $sformatf("frame node %0d addr 0x%02h changed its data from 0x%04h to 0x%04h",
           s.frame.node, s.frame.addr, s.frame.data, out.data));
    if (s.id >= 0) begin
      ring_results[s.id] = out;
      ring_finished[s.id] = 1'b1;
    end
  endfunction

  always @(negedge rclk) begin : ring_agent
    ring_slot_t    s;
    ring_request_t request;
    int            next_edge;
    bit            accepting;
    if (ring_enabled) ring_check_return();

    next_edge = rclk_count + 1;
    accepting = rclk_rst_n && (rclk_released + 1 >= 3);
    s.id = -1;
    s.live = accepting;
    s.expect_ack = 1'b0;
    s.check_data = 1'b0;
    s.expect_data = '0;
    s.frame = idle_frame();
    if (ring_requests.size() > 0 && ring_requests[0].not_before <= next_edge) begin
      // A frame marked in_reset is meant for a cycle in reset and is
      // dropped when the ring accepts frames again.
      if (ring_requests[0].in_reset) begin
        request = ring_requests.pop_front();
        if (!accepting) begin
          s.frame = request.frame;
          s.id = request.id;
        end
        ring_lost[request.id] = 1'b1;
        ring_finished[request.id] = 1'b1;
      end else if (accepting) begin
        request = ring_requests.pop_front();
        s.frame = request.frame;
        s.id = request.id;
        ring_predict(request.frame, s);
      end
    end
    ring_slots[next_edge & 15] = s;
    ring_in = s.frame;
  end

  always @(negedge rclk_rst_n) begin : ring_reset_model
    for (int i = 0; i < 16; i++) begin
      if (ring_slots[i].live && ring_slots[i].id >= 0) begin
        ring_lost[ring_slots[i].id] = 1'b1;
        ring_finished[ring_slots[i].id] = 1'b1;
      end
      ring_slots[i].live = 1'b0;
    end
    model_reset();
  end

  task automatic ring_post(input bit write, input int node, input int addr, input int data,
                           output int id, input int not_before = 0, input bit in_reset = 1'b0);
    ring_request_t request;
    request.frame.valid = 1'b1;
    request.frame.write = write;
    request.frame.ack = 1'b0;
    request.frame.node = 3'(node);
    request.frame.addr = 8'(addr);
    request.frame.data = 16'(data);
    request.id = ring_ids++;
    request.not_before = not_before;
    request.in_reset = in_reset;
    ring_finished[request.id] = 1'b0;
    ring_lost[request.id] = 1'b0;
    ring_requests.push_back(request);
    id = request.id;
  endtask

  task automatic ring_post_frame(input frame_t f, output int id);
    ring_request_t request;
    request.frame = f;
    request.id = ring_ids++;
    request.not_before = 0;
    request.in_reset = 1'b0;
    ring_finished[request.id] = 1'b0;
    ring_lost[request.id] = 1'b0;
    ring_requests.push_back(request);
    id = request.id;
  endtask

  task automatic ring_wait(input int id, output frame_t f, output bit lost);
    int waited = 0;
    while (!ring_finished[id]) begin
      @(negedge rclk);
      waited++;
      if (waited > 4000) begin
        fail("ring_timeout", $sformatf("ring request %0d never returned", id));
        break;
      end
    end
    f = ring_results.exists(id) ? ring_results[id] : '0;
    lost = ring_lost[id];
  endtask

  task automatic ring_write(input int node, input int addr, input int data);
    int id;
    frame_t f;
    bit lost;
    ring_post(1'b1, node, addr, data, id);
    ring_wait(id, f, lost);
  endtask

  task automatic ring_read(input int node, input int addr, output logic [15:0] data);
    int id;
    frame_t f;
    bit lost;
    ring_post(1'b0, node, addr, 0, id);
    ring_wait(id, f, lost);
    data = f.data;
    if (lost) fail("ring_read", $sformatf("read node %0d addr 0x%02h was lost", node, addr));
  endtask

  task automatic ring_drain();
    while (ring_requests.size() > 0) @(negedge rclk);
    repeat (8) @(negedge rclk);
  endtask

  // READ PORT AGENT
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_SLOW, READY_BURSTY, READY_GAPS} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          ready_period = 1;
  int          ready_phase = 0;
  bit          read_enabled = 1'b0;
  logic [31:0] segment_words [HEADS][$];
  bit          segment_open [HEADS];
  real         segment_start [HEADS];
  int          words_seen = 0;
  int          hold_checks = 0;
  bit          held = 1'b0;
  logic [41:0] held_fields;
  bit          reset_dropped = 1'b0;
  real         last_word_time = 0.0;
  int          gap_count = 0;          // READY_GAPS: gaps so far
  int          gap_left = 0;           // READY_GAPS: cycles left in this phase
  bit          gap_low = 1'b0;
  int          last_pop_edge = 0;      // dclk edge of the latest transfer
  int          stall_run = 0;
  int          resume_pops = 0;
  int          stall_resumes = 0;      // stalls of 5 or more, then 2 pops

  function automatic bit ready_next();
    ready_phase++;
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return random_range(1, 100) <= ready_percent;
      READY_SLOW:   return (ready_phase % ready_period) == 0;
      READY_BURSTY: return ((ready_phase / 37) % 3) != 0 && random_range(1, 100) <= ready_percent;
      READY_GAPS: begin
        // low for 5 to 9 cycles, then high for 2 or 3
        if (gap_left == 0) begin
          gap_low = !gap_low;
          gap_left = gap_low ? 5 + gap_count % 5 : 2 + gap_count % 2;
          if (!gap_low) gap_count++;
        end
        gap_left--;
        return !gap_low;
      end
      default:      return 1'b1;
    endcase
  endfunction

  logic [31:0] last_segment [HEADS][$];  // words of each head's latest segment
  int          last_segment_count [HEADS];

  function automatic void segment_done(int head, int bits, real first_time);
    last_segment[head] = segment_words[head];
    last_segment_count[head] = 32 * (segment_words[head].size() - 1) + bits;
    scoreboard_segment(head, last_segment_count[head], first_time);
    segment_words[head].delete();
    segment_open[head] = 1'b0;
  endfunction

  function automatic void accept_word();
    int h = rd_head;
    if (rd_first) begin
      if (segment_open[h])
        fail("read_order", $sformatf("head %0d: rd_first while a segment of %0d words was open", h, segment_words[h].size()));
      segment_words[h].delete();
      segment_open[h] = 1'b1;
      segment_start[h] = $realtime;
    end else if (!segment_open[h]) begin
      fail("read_order", $sformatf("head %0d: word without rd_first outside a segment", h));
      return;
    end
    segment_words[h].push_back(rd_data);
    words_seen++;
    last_word_time = $realtime;
    last_pop_edge = dclk_count + 1;
    if (segment_words[h].size() > SEG_WORDS)
      fail("read_length", $sformatf("head %0d: segment longer than %0d words", h, SEG_WORDS));
    if (!rd_last) begin
      if (rd_bits !== 6'd32)
        fail("read_bits", $sformatf("head %0d word %0d: rd_bits %0d on a word that is not the last", h,
             segment_words[h].size() - 1, rd_bits));
    end else begin
      if (rd_bits < 1 || rd_bits > 32)
        fail("read_bits", $sformatf("head %0d: rd_bits %0d on the last word", h, rd_bits));
      else if (rd_bits < 32 && (rd_data >> rd_bits) != 0)
        fail("read_bits", $sformatf("head %0d: unused bits of the last word are not 0 (0x%08h, %0d bits)", h, rd_data, rd_bits));
      segment_done(h, (rd_bits >= 1 && rd_bits <= 32) ? int'(rd_bits) : 32, segment_start[h]);
    end
  endfunction

  always @(negedge dclk) begin : read_agent
    logic [41:0] fields;
    if (read_enabled) begin
      rd_ready = dclk_rst_n ? ready_next() : 1'b0;
      #0.05;
      fields = {rd_data, rd_head, rd_first, rd_last, rd_bits};
      if (!dclk_rst_n) begin
        if (rd_valid !== 1'b0) fail("read_reset", "rd_valid is not 0 during the dclk reset");
        held = 1'b0;
        if (!reset_dropped) begin
          for (int h = 0; h < HEADS; h++) begin
            if (segment_open[h]) note($sformatf("head %0d: segment cut after %0d words by the dclk reset", h, segment_words[h].size()));
            segment_words[h].delete();
            segment_open[h] = 1'b0;
          end
          reset_dropped = 1'b1;
        end
      end else begin
        reset_dropped = 1'b0;
        if (dclk_released < 3 && rd_valid !== 1'b0)
          fail("read_reset", $sformatf("rd_valid is 1 after edge %0d following the dclk reset", dclk_released));
        if (held) begin
          hold_checks++;
          if (rd_valid !== 1'b1 || fields !== held_fields)
            fail("read_hold", $sformatf("outputs changed while rd_valid was 1 and rd_ready 0 (valid %b, head %0d, data 0x%08h)",
                 rd_valid, rd_head, rd_data));
        end
        held = (rd_valid === 1'b1) && !rd_ready;
        held_fields = fields;
        if (rd_valid === 1'b1 && rd_ready) begin
          if (stall_run >= 5) resume_pops = 1;
          else if (resume_pops > 0) resume_pops++;
          if (resume_pops == 2) stall_resumes++;
          stall_run = 0;
        end else begin
          stall_run = (rd_valid === 1'b1) ? stall_run + 1 : 0;
          resume_pops = 0;
        end
        if (rd_valid === 1'b1 && rd_ready) accept_word();
        else if (rd_valid !== 1'b0 && rd_valid !== 1'b1) fail("read_x", "rd_valid is unknown after reset");
      end
    end
  end

  // SCOREBOARD
  burst_t bursts [$];
  slot_t  slots [HEADS][$];
  int     slot_next [HEADS];
  int     segments_matched [HEADS];

  // A valid run of samples decisions from start_cycle, with a 1100 preamble
  // written over the tape. Its last segment closes between the two cycles.
  function automatic int add_burst(int head, int start_cycle, int samples, int preamble, int close_early_cycle, int close_late_cycle);
    burst_t b;
    slot_t  s;
    run_t   r;
    int     parts;
    int     id = bursts.size();
    if (start_cycle < sclk_count + 24) fail("bench", $sformatf("burst of head %0d scheduled too late (cycle %0d at %0d)", head, start_cycle, sclk_count));
    b.head = head;
    b.start_cycle = start_cycle;
    b.samples_min = samples;
    b.samples_max = samples;
    b.skip = 8;
    b.excuse_lo = 0;
    b.excuse_hi = 0;
    b.tolerant = 1'b0;
    b.offset_lo = 0;
    b.offset_hi = 12;
    b.offset = -1000;
    b.errors = 0;
    b.checked = 0;
    b.delivered = 0;
    bursts.push_back(b);
    for (int i = 0; i < preamble; i++) tape[head][(start_cycle + i) & TAPE_MASK] = (i % 4) < 2;
    r.start = start_cycle;
    r.stop = start_cycle + samples;
    runs[head].push_back(r);
    parts = (samples + SEG_DECISIONS - 1) / SEG_DECISIONS;
    for (int j = 0; j < parts; j++) begin
      s.burst = id;
      s.first = j * SEG_DECISIONS;
      s.count_min = (samples - s.first < SEG_DECISIONS) ? samples - s.first : SEG_DECISIONS;
      s.count_max = s.count_min;
      s.fate = MUST;
      s.done = 1'b0;
      s.first_time = 0.0;
      s.done_time = 0.0;
      s.count = 0;
      if (s.count_min == SEG_DECISIONS) begin
        s.close_early = time_of(start_cycle + s.first + SEG_DECISIONS - 1 + DECISION_DELAY);
        s.close_late = time_of(start_cycle + s.first + SEG_DECISIONS - 1 + DECISION_DELAY + 16);
      end else begin
        s.close_early = time_of(close_early_cycle);
        s.close_late = time_of(close_late_cycle);
      end
      slots[head].push_back(s);
    end
    return id;
  endfunction

  // The window of a head opens about 16*delay cycles after its edge and
  // closes 16*length cycles later, each within a prescaler tick. A valid run
  // is kept 32 cycles inside, and the segment closes after the drain.
  function automatic int window_burst(int head, int trigger, int delay, int length, int start, int samples, int preamble);
    int open_at = trigger + 16 * delay;
    int close_at = trigger + 16 * (delay + length);
    if (open_at + 32 + start + samples > close_at - 48)
      fail("bench", $sformatf("burst of %0d does not fit the window of head %0d", samples, head));
    return add_burst(head, open_at + 32 + start, samples, preamble,
                     close_at - 30 + DRAIN_CYCLES, close_at + 16 + DRAIN_CYCLES + 24);
  endfunction

  function automatic int window_room(int length);
    return 16 * length - 80;
  endfunction

  function automatic void compare_slot(int head, int si, int count, int fixed_offset,
                                       output int best_offset, output int best_errors, output int best_checked);
    slot_t  s = slots[head][si];
    burst_t b = bursts[s.burst];
    int lo = (fixed_offset > -1000) ? fixed_offset : b.offset_lo;
    int hi = (fixed_offset > -1000) ? fixed_offset : b.offset_hi;
    int errors;
    int checked;
    int j;
    bit got;
    best_offset = -1000;
    best_errors = count + 1;
    best_checked = 0;
    for (int off = lo; off <= hi; off++) begin
      errors = 0;
      checked = 0;
      for (int i = 0; i < count; i++) begin
        j = s.first + i;
        if (j < b.skip || (j >= b.excuse_lo && j < b.excuse_hi)) continue;
        got = segment_words[head][i >> 5][i & 31];
        checked++;
        if (got != tape_bit(head, b.start_cycle + j - off)) begin
          errors++;
          if (errors >= best_errors) break;
        end
      end
      if (errors < best_errors) begin
        best_offset = off;
        best_errors = errors;
        best_checked = checked;
      end
    end
  endfunction

  function automatic bit slot_accepts(int head, int si, int count, output int offset, output int errors, output int checked);
    slot_t  s = slots[head][si];
    burst_t b = bursts[s.burst];
    offset = -1000;
    errors = 0;
    checked = 0;
    if (count < s.count_min || count > s.count_max) return 1'b0;
    compare_slot(head, si, count, b.offset, offset, errors, checked);
    if (b.tolerant) return 4 * errors <= checked;
    return errors == 0;
  endfunction

  function automatic string slot_name(int head, int si);
    slot_t s = slots[head][si];
    return $sformatf("head %0d burst %0d part %0d (%0d to %0d decisions)", head, s.burst,
                     s.first / SEG_DECISIONS, s.count_min, s.count_max);
  endfunction

  function automatic void scoreboard_segment(int head, int count, real first_time);
    int offset;
    int errors;
    int checked;
    int p;
    int b;
    for (p = slot_next[head]; p < slots[head].size(); p++)
      if (!slots[head][p].done && slot_accepts(head, p, count, offset, errors, checked)) break;
    if (p >= slots[head].size()) begin
      p = slot_next[head];
      while (p < slots[head].size() && slots[head][p].done) p++;
      if (p < slots[head].size()) begin
        compare_slot(head, p, count < slots[head][p].count_max ? count : slots[head][p].count_max, -1000, offset, errors, checked);
        fail("segment_data", $sformatf("head %0d: segment of %0d decisions matches no expected segment; next is %s, best offset %0d gives %0d errors in %0d",
             head, count, slot_name(head, p), offset, errors, checked));
      end else
        fail("segment_extra", $sformatf("head %0d: unexpected segment of %0d decisions", head, count));
      return;
    end
    for (int q = slot_next[head]; q < p; q++)
      if (!slots[head][q].done && slots[head][q].fate == MUST) begin
        fail("segment_missing", $sformatf("%s was not delivered before a later segment", slot_name(head, q)));
        slots[head][q].done = 1'b1;
      end
    if (slots[head][p].fate == MUSTNOT)
      fail("segment_discard", $sformatf("%s was delivered but had to be discarded", slot_name(head, p)));
    slots[head][p].done = 1'b1;
    slots[head][p].first_time = first_time;
    slots[head][p].done_time = $realtime;
    slots[head][p].count = count;
    slot_next[head] = p + 1;
    b = slots[head][p].burst;
    bursts[b].offset = offset;
    bursts[b].errors += errors;
    bursts[b].checked += checked;
    bursts[b].delivered += count;
    segments_matched[head]++;
  endfunction

  function automatic int pending_must();
    int n = 0;
    for (int h = 0; h < HEADS; h++)
      for (int p = slot_next[h]; p < slots[h].size(); p++)
        if (!slots[h][p].done && slots[h][p].fate == MUST) n++;
    return n;
  endfunction

  task automatic wait_deliveries(input real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (pending_must() > 0 && $realtime < limit) #200;
    for (int h = 0; h < HEADS; h++)
      for (int p = slot_next[h]; p < slots[h].size(); p++)
        if (!slots[h][p].done && slots[h][p].fate == MUST) begin
          fail("segment_missing", $sformatf("%s not delivered", slot_name(h, p)));
          slots[h][p].done = 1'b1;
        end
  endtask

  // FATES AT A RESET
  // A fate only moves towards MUSTNOT. Close and take times are bounds, so
  // a segment near a reset becomes MAY. A take follows a close by 10 to 60 ns.
  function automatic void set_fate(int head, int p, fate_t fate);
    if (fate > slots[head][p].fate) slots[head][p].fate = fate;
  endfunction

  function automatic void classify_sclk_reset(real t);
    for (int h = 0; h < HEADS; h++)
      for (int p = slot_next[h]; p < slots[h].size(); p++) begin
        if (slots[h][p].done) continue;
        if (slots[h][p].close_early > t) set_fate(h, p, MUSTNOT);
        else if (slots[h][p].close_late >= t - 3 * DCLK_PERIOD - 5.0) set_fate(h, p, MAY);
      end
  endfunction

  function automatic void classify_dclk_reset(real t);
    real take_early;
    real take_late;
    for (int h = 0; h < HEADS; h++)
      for (int p = slot_next[h]; p < slots[h].size(); p++) begin
        if (slots[h][p].done) continue;
        take_early = slots[h][p].close_early + 10.0;
        take_late = slots[h][p].close_late + 60.0;
        if (take_late < t - 3 * sclk_period) set_fate(h, p, MUSTNOT);
        else if (take_early <= t) set_fate(h, p, MAY);
      end
  endfunction

  function automatic void classify_all_reset(real t);
    real take_late;
    for (int h = 0; h < HEADS; h++)
      for (int p = slot_next[h]; p < slots[h].size(); p++) begin
        if (slots[h][p].done) continue;
        take_late = slots[h][p].close_late + 60.0;
        if (slots[h][p].close_early > t || take_late < t - 3 * sclk_period) set_fate(h, p, MUSTNOT);
        else set_fate(h, p, MAY);
      end
  endfunction

  // A burst cut short by a reset keeps at least samples_min decisions.
  function automatic void truncate_burst(int id, int samples_min);
    int h = bursts[id].head;
    if (samples_min < 1) samples_min = 1;
    bursts[id].samples_min = samples_min;
    for (int p = slot_next[h]; p < slots[h].size(); p++)
      if (slots[h][p].burst == id && !slots[h][p].done) begin
        slots[h][p].count_min = (samples_min - slots[h][p].first > 1) ? samples_min - slots[h][p].first : 1;
        if (samples_min - slots[h][p].first <= 0) set_fate(h, p, MAY);
      end
  endfunction

  // A burst with gaps in sample_valid is only counted, because across a
  // gap the decisions no longer follow the tape bit for bit.
  function automatic int gapped_burst(int head, int trigger, int delay, int length);
    int open_at = trigger + 16 * delay + 32;
    int close_at = trigger + 16 * (delay + length) - 48;
    int c = open_at;
    int total = 0;
    int id;
    int first_run;
    run_t r;
    first_run = random_range(20, 60);
    id = add_burst(head, c, first_run, 0, close_at + 78, close_at + 150);
    c = c + first_run;
    while (c + 80 < close_at) begin
      c = c + random_range(1, 30);
      r.start = c;
      r.stop = c + random_range(1, 50);
      runs[head].push_back(r);
      total += r.stop - r.start;
      c = r.stop;
    end
    total += first_run;
    bursts[id].samples_min = total;
    bursts[id].samples_max = total;
    bursts[id].skip = total;
    for (int p = 0; p < slots[head].size(); p++)
      if (slots[head][p].burst == id) begin
        slots[head][p].count_min = total;
        slots[head][p].count_max = total;
      end
    return id;
  endfunction

  // PROGRAMMING STEPS
  task automatic wait_cycle(input int cycle);
    while (sclk_count < cycle) @(negedge sclk);
  endtask

  task automatic set_window(input int head, input bit falling, input int delay, input int length);
    ring_write(TOP_NODE, TOP_WIN_CFG + 4 * head, falling);
    ring_write(TOP_NODE, TOP_WIN_DELAY + 4 * head, delay);
    ring_write(TOP_NODE, TOP_WIN_LENGTH + 4 * head, length);
  endtask

  task automatic set_all_windows(input bit falling, input int delay, input int length);
    for (int h = 0; h < HEADS; h++) set_window(h, falling, delay, length);
  endtask

  task automatic write_all_channels(input int addr, input int data);
    for (int h = 0; h < HEADS; h++) ring_write(h, addr, data);
  endtask

  // Waits until no node reports a configuration copy in progress.
  task automatic wait_config(input real timeout_ns = 100000.0);
    logic [15:0] status;
    bit busy;
    real limit = $realtime + timeout_ns;
    do begin
      busy = 1'b0;
      for (int n = 0; n <= TOP_NODE; n++) begin
        ring_read(n, (n == TOP_NODE) ? TOP_STATUS : CH_STATUS, status);
        if (n == TOP_NODE ? status[0] : status[1]) busy = 1'b1;
      end
      if (busy && $realtime > limit) begin
        fail("cfg_pending", "configuration copies did not finish");
        busy = 1'b0;
      end
    end while (busy);
  endtask

  task automatic take_snapshot(input int node);
    logic [15:0] value;
    real limit;
    ring_write(node, (node == TOP_NODE) ? TOP_SNAPSHOT : CH_SNAPSHOT, 1);
    limit = $realtime + 50000.0;
    do begin
      ring_read(node, (node == TOP_NODE) ? TOP_SNAPSHOT : CH_SNAPSHOT, value);
      if (value[0] && $realtime > limit) begin
        fail("snapshot", $sformatf("SNAPSHOT.busy of node %0d stayed 1", node));
        break;
      end
    end while (value[0]);
  endtask

  task automatic read_phase(input int head, output int k, output int f);
    logic [15:0] value;
    take_snapshot(head);
    ring_read(head, CH_SNAP_PHASE, value);
    k = value[6:5];
    f = value[4:0];
  endtask

  function automatic int signed16(logic [15:0] v);
    return int'(signed'(v));
  endfunction

  // RESETS
  task automatic pulse_sclk_reset();
    sclk_rst_n = 1'b0;
    #(4.0 * sclk_period);
    sclk_rst_n = 1'b1;
  endtask

  task automatic pulse_dclk_reset();
    dclk_rst_n = 1'b0;
    #(4.0 * DCLK_PERIOD);
    dclk_rst_n = 1'b1;
  endtask

  task automatic pulse_rclk_reset();
    int id;
    rclk_rst_n = 1'b0;
    ring_post(1'b1, TOP_NODE, TOP_CTRL, 16'h000F, id, 0, 1'b1);
    ring_requests.push_front(ring_requests.pop_back());
    #(4.0 * RCLK_PERIOD);
    rclk_rst_n = 1'b1;
  endtask

  task automatic pulse_all_resets();
    fork
      pulse_sclk_reset();
      pulse_dclk_reset();
      pulse_rclk_reset();
    join
  endtask

  // Moves to a point 1 ns after a falling sclk edge, away from every
  // rising sclk edge, so an asynchronous reset never races the clock.
  task automatic align_sclk();
    @(negedge sclk);
    #1.0;
  endtask

  // A frame on the second rclk edge after the pin rises must be ignored,
  // and the one on the third edge performed. Posting waits until the ring
  // agent has driven the current edge.
  task automatic check_first_frame(input int node);
    int ignored;
    int performed;
    int addr;
    frame_t f;
    bit lost;
    addr = (node == TOP_NODE) ? TOP_CTRL : CH_INFO;
    wait (rclk_rst_n === 1'b1);
    @(negedge rclk);
    #0.1;
    ignored = -1;
    if (rclk_released == 0) begin
      ring_post(1'b0, node, addr, 16'h5A5A, ignored, rclk_count + 2, 1'b1);
      ring_post(1'b0, node, addr, 16'h0000, performed, rclk_count + 3, 1'b0);
    end else
      ring_post(1'b0, node, addr, 16'h0000, performed, rclk_count + 2, 1'b0);
    ring_wait(performed, f, lost);
    if (lost || f.ack !== 1'b1)
      fail("ring_first_frame", $sformatf("the frame on the third rclk edge after the reset was not performed (lost %b ack %b)", lost, f.ack));
    if (ignored >= 0 && !ring_lost[ignored])
      fail("bench", "the frame on the second rclk edge was not sent in reset");
  endtask

  // Reads every mapped register of a node and compares it with its reset
  // value, and all 256 addresses when full is set.
  task automatic check_reset_values(input int node, input bit full, input bit with_snap);
    reg_desc_t d;
    int id;
    int ids [$];
    int addrs [$];
    frame_t f;
    bit lost;
    logic [15:0] expected;
    logic [15:0] mask;
    for (int a = 0; a < 256; a++) begin
      d = node_reg(node, a, eq_taps);
      if (!full && !d.mapped) continue;
      ring_post(1'b0, node, a, 16'hC3C3, id);
      ids.push_back(id);
      addrs.push_back(a);
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], f, lost);
      d = node_reg(node, addrs[i], eq_taps);
      if (!d.mapped || lost) continue;
      expected = reg_value(d, d.reset_value);
      mask = 16'hFFFF;
      if (addrs[i] == CH_STATUS && node < TOP_NODE) mask = 16'hFFFD;
      if (addrs[i] == TOP_STATUS && node == TOP_NODE) mask = 16'hFFFE;
      if (!with_snap && node < TOP_NODE && addrs[i] >= CH_SNAP_GAIN && addrs[i] < CH_INFO) continue;
      if (!with_snap && node == TOP_NODE && addrs[i] >= TOP_SNAP_OVERFLOW) continue;
      if ((f.data & mask) !== (expected & mask))
        fail("reset_value", $sformatf("node %0d addr 0x%02h reads 0x%04h after reset, expected 0x%04h",
             node, addrs[i], f.data, expected));
    end
  endtask

  // REPORTS
  function automatic void report_bursts(int first_burst, output int errors, output int checked);
    errors = 0;
    checked = 0;
    for (int b = first_burst; b < bursts.size(); b++) begin
      errors += bursts[b].errors;
      checked += bursts[b].checked;
    end
  endfunction

  function automatic int delivered_in_window(int head, int from_cycle, int to_cycle);
    int total = 0;
    int lo;
    int hi;
    burst_t b;
    for (int p = 0; p < slots[head].size(); p++) begin
      if (!slots[head][p].done || slots[head][p].count == 0) continue;
      if (slots[head][p].fate == MUSTNOT) continue;
      b = bursts[slots[head][p].burst];
      lo = b.start_cycle + slots[head][p].first;
      hi = lo + slots[head][p].count;
      if (lo < from_cycle) lo = from_cycle;
      if (hi > to_cycle) hi = to_cycle;
      if (hi > lo) total += hi - lo;
    end
    return total;
  endfunction

  // TESTS
  `include "rdc_top_tests.svh"

  // MAIN
  initial begin : main
    int value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", sclk_period));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < 8; i++) void'(random_word());
    for (int h = 0; h < HEADS; h++) begin
      for (int c = 0; c < TAPE_LENGTH; c += 32) begin
        value = random_word();
        for (int b = 0; b < 32; b++) tape[h][c + b] = value[b];
      end
      phase_from[h] = 0.0;
      phase_to[h] = 0.0;
      phase_start[h] = 0;
      phase_end[h] = 0;
      kernel_ready[h] = 1'b0;
      noise_amplitude[h] = 0;
      background_valid[h] = 1'b0;
      sample_data[h] = '0;
      sample_valid[h] = 1'b0;
      segment_open[h] = 1'b0;
      slot_next[h] = 0;
      segments_matched[h] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      ring_slots[i].live = 1'b0;
      ring_slots[i].id = -1;
      ring_slots[i].frame = '0;
    end
    model_reset();
    note($sformatf("test %s seed %0d sclk period %0.3f ns", test_name, seed, sclk_period));

    fork
      forever #(sclk_period / 2.0) sclk = ~sclk;
      begin
        #1.3;
        forever #(DCLK_PERIOD / 2.0) dclk = ~dclk;
      end
      begin
        #2.1;
        forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
      end
    join_none

    // All three resets fall together and rise after 4 cycles of their own
    // clock. Outputs are judged from the moment the pins have fallen.
    #0.5;
    fork
      pulse_sclk_reset();
      pulse_dclk_reset();
      pulse_rclk_reset();
      begin
        #0.5;
        ring_enabled = 1'b1;
        read_enabled = 1'b1;
      end
    join
    repeat (3) @(negedge rclk);

    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "bursts":     test_bursts();
      "crosstalk":  test_crosstalk();
      "ring":       test_ring();
      "overflow":   test_overflow();
      "reset_sclk": test_reset_sclk();
      "reset_dclk": test_reset_dclk();
      "reset_rclk": test_reset_rclk();
      "reset_all":  test_reset_all();
      "drain_edge": test_drain_edge();
      "phase":      test_phase();
      default:      fail("bench", $sformatf("unknown test %s", test_name));
    endcase

    wait_deliveries(200000.0);
    #2000;
    for (int h = 0; h < HEADS; h++)
      if (segment_open[h]) fail("segment_open", $sformatf("head %0d: segment of %0d words never ended", h, segment_words[h].size()));
    note($sformatf("%0d words, segments per head %0d %0d %0d %0d, %0d ring frames checked, %0d stalled cycles checked",
         words_seen, segments_matched[0], segments_matched[1], segments_matched[2], segments_matched[3],
         ring_frames_checked, hold_checks));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  end

endmodule
