// Model comparison harness: rdc_channel driven from a stimulus file.
module rdc_channel_harness;

  parameter int EQ_TAPS = 10;
  parameter int NODE = 1;
  parameter int SCLK_HALF_PS = 4340;
  parameter int RCLK_HALF_PS = 20000;
  parameter int SETTLE_RCLK = 16;
  parameter int TIMEOUT_RCLK = 200000;

  // CLOCKS AND RESETS

  logic sclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk_rst_n = 1'b1;
  logic rclk_rst_n = 1'b1;

  always #(SCLK_HALF_PS) sclk = ~sclk;

  initial begin
    #(7777);  // start rclk off the sclk edges
    forever #(RCLK_HALF_PS) rclk = ~rclk;
  end

  // PARTITION

  logic [7:0]  sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        on_tape = 1'b0;
  logic        nbr_n_in_valid = 1'b0;
  logic        nbr_n_in_dec = 1'b0;
  logic [6:0]  nbr_n_in_delay = '0;
  logic        nbr_s_in_valid = 1'b0;
  logic        nbr_s_in_dec = 1'b0;
  logic [6:0]  nbr_s_in_delay = '0;
  logic        nbr_n_out_valid;
  logic        nbr_n_out_dec;
  logic [6:0]  nbr_n_out_delay;
  logic        nbr_s_out_valid;
  logic        nbr_s_out_dec;
  logic [6:0]  nbr_s_out_delay;
  logic        dec_data;
  logic        dec_valid;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [2:0]  ring_in_node = '0;
  logic [7:0]  ring_in_addr = '0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic        cfg_pending;
  logic [1:0]  scan_out;

  rdc_channel #(.EQ_TAPS(EQ_TAPS)) dut (
    .sclk            (sclk),
    .sclk_rst_n      (sclk_rst_n),
    .sample_data     (sample_data),
    .sample_valid    (sample_valid),
    .on_tape         (on_tape),
    .nbr_n_in_valid  (nbr_n_in_valid),
    .nbr_n_in_dec    (nbr_n_in_dec),
    .nbr_n_in_delay  (nbr_n_in_delay),
    .nbr_n_out_valid (nbr_n_out_valid),
    .nbr_n_out_dec   (nbr_n_out_dec),
    .nbr_n_out_delay (nbr_n_out_delay),
    .nbr_s_in_valid  (nbr_s_in_valid),
    .nbr_s_in_dec    (nbr_s_in_dec),
    .nbr_s_in_delay  (nbr_s_in_delay),
    .nbr_s_out_valid (nbr_s_out_valid),
    .nbr_s_out_dec   (nbr_s_out_dec),
    .nbr_s_out_delay (nbr_s_out_delay),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .rclk            (rclk),
    .rclk_rst_n      (rclk_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_ack     (ring_in_ack),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .cfg_pending     (cfg_pending),
    .node_id         (2'(NODE)),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  // STIMULUS FILE

  typedef struct {
    int sample;
    int valid;
    int on_tape;
    int n_valid;
    int n_dec;
    int n_delay;
    int s_valid;
    int s_dec;
    int s_delay;
  } row_t;

  row_t rows[$];
  int write_addr[$];
  int write_data[$];
  int timed_cycle[$];
  int timed_addr[$];
  int timed_data[$];

  task automatic read_stimulus(input string path);
    int fd;
    int count;
    string line;
    row_t row;
    int cycle;
    int addr;
    int data;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus %s", path);
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if (line[0] == "W") begin
        count = $sscanf(line, "W %h %h", addr, data);
        if (count != 2) $fatal(1, "bad stimulus line: %s", line);
        write_addr.push_back(addr);
        write_data.push_back(data);
      end else if (line[0] == "T") begin
        count = $sscanf(line, "T %d %h %h", cycle, addr, data);
        if (count != 3) $fatal(1, "bad stimulus line: %s", line);
        timed_cycle.push_back(cycle);
        timed_addr.push_back(addr);
        timed_data.push_back(data);
      end else if (line[0] == "C") begin
        count = $sscanf(line, "C %d %d %d %d %d %d %d %d %d", row.sample, row.valid, row.on_tape,
                        row.n_valid, row.n_dec, row.n_delay, row.s_valid, row.s_dec, row.s_delay);
        if (count != 9) $fatal(1, "bad stimulus line: %s", line);
        rows.push_back(row);
      end else begin
        $fatal(1, "bad stimulus line: %s", line);
      end
    end
    $fclose(fd);
  endtask

  // RING ACCESS

  task automatic ring_access(input bit write, input int addr, input int data, output int result,
                             output bit ack);
    int waited;
    @(negedge rclk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_node = 3'(NODE);
    ring_in_addr = 8'(addr);
    ring_in_data = 16'(data);
    @(negedge rclk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    waited = 0;
    while (!ring_out_valid) begin
      @(negedge rclk);
      waited++;
      if (waited > 16) $fatal(1, "ring frame to %02x did not return", addr);
    end
    result = int'(ring_out_data);
    ack = ring_out_ack;
  endtask

  task automatic wait_settled();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < SETTLE_RCLK) begin
      @(negedge rclk);
      quiet = cfg_pending ? 0 : quiet + 1;
      waited++;
      if (waited > TIMEOUT_RCLK) $fatal(1, "cfg_pending did not fall");
    end
  endtask

  // TIMED WRITES

  // A timed write enters the ring when its cycle is driven, and its copy
  // lands some sclk cycles later, so the landing cycle is printed instead.
  int due_addr[$];
  int due_data[$];
  bit ring_busy = 1'b0;

  initial begin
    int result;
    bit ack;
    forever begin
      @(negedge rclk);
      if (due_addr.size() != 0) begin
        ring_busy = 1'b1;
        ring_access(1'b1, due_addr[0], due_data[0], result, ack);
        if (!ack) $fatal(1, "timed ring write to %02x not acknowledged", due_addr[0]);
        void'(due_addr.pop_front());
        void'(due_data.pop_front());
        ring_busy = 1'b0;
      end
    end
  end

  // SEQUENCE

  string stim_path;
  int result;
  bit ack;

  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "no +stim=FILE given");
    read_stimulus(stim_path);

    // the resets must fall after time 0, or flops on gated clocks never see them
    #(1000);
    sclk_rst_n = 1'b0;
    rclk_rst_n = 1'b0;
    repeat (6) @(posedge rclk);
    sclk_rst_n = 1'b1;
    rclk_rst_n = 1'b1;
    wait_settled();

    foreach (write_addr[i]) begin
      ring_access(1'b1, write_addr[i], write_data[i], result, ack);
      if (!ack) $fatal(1, "ring write to %02x not acknowledged", write_addr[i]);
    end
    wait_settled();

    // one line per cycle, outputs sampled after the edge that captures row i
    @(negedge sclk);
    foreach (rows[i]) begin
      while (timed_cycle.size() != 0 && timed_cycle[0] == i) begin
        due_addr.push_back(timed_addr.pop_front());
        due_data.push_back(timed_data.pop_front());
        void'(timed_cycle.pop_front());
      end
      sample_data = 8'(rows[i].sample);
      sample_valid = rows[i].valid[0];
      on_tape = rows[i].on_tape[0];
      nbr_n_in_valid = rows[i].n_valid[0];
      nbr_n_in_dec = rows[i].n_dec[0];
      nbr_n_in_delay = 7'(rows[i].n_delay);
      nbr_s_in_valid = rows[i].s_valid[0];
      nbr_s_in_dec = rows[i].s_dec[0];
      nbr_s_in_delay = 7'(rows[i].s_delay);
      @(negedge sclk);
      if (dec_valid) $display("H D %0d %0d", i, dec_data);
      $display("H N %0d %0d %0d %0d", i, nbr_n_out_valid, nbr_n_out_dec, nbr_n_out_delay);
      $display("H S %0d %0d %0d %0d", i, nbr_s_out_valid, nbr_s_out_dec, nbr_s_out_delay);
`ifdef PROBE
      // unit outputs inside the partition, for locating a mismatch
      $display("H Q %0d %0d %0d %0d %0d %0d", i, dut.eq_valid, $signed(dut.eq_sample), dut.phase,
               dut.cancel_valid, $signed(dut.cancel_sample));
      if (dut.cfg_write) $display("H L %0d %02x %04x", i, dut.cfg_addr, dut.cfg_data);
`endif
    end
    sample_valid = 1'b0;
    on_tape = 1'b0;
    nbr_n_in_valid = 1'b0;
    nbr_s_in_valid = 1'b0;
    if (timed_cycle.size() != 0 || due_addr.size() != 0 || ring_busy) $fatal(1, "timed writes left over");

    // snapshot of the adapted values
    ring_access(1'b1, 'h05, 1, result, ack);
    if (!ack) $fatal(1, "snapshot request not acknowledged");
    do ring_access(1'b0, 'h05, 0, result, ack); while (result[0]);
    ring_access(1'b0, 'h06, 0, result, ack);
    $display("H R 06 %04x", result & 1);
    for (int addr = 'h40; addr <= 'h41; addr++) begin
      ring_access(1'b0, addr, 0, result, ack);
      $display("H R %02x %04x", addr, result & 'hFFFF);
    end
    for (int j = 0; j < EQ_TAPS; j++) begin
      ring_access(1'b0, 'h50 + j, 0, result, ack);
      $display("H R %02x %04x", 'h50 + j, result & 'hFFFF);
    end
    for (int addr = 'h60; addr < 'h70; addr++) begin
      ring_access(1'b0, addr, 0, result, ack);
      $display("H R %02x %04x", addr, result & 'hFFFF);
    end
    $display("H END %0d", rows.size());
    $finish;
  end

endmodule
