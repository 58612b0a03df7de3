// Read port: serves the taken segments head by head and streams their words to the deformatter.
module rdc_read_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       available,
  input  logic [7:0]       take,
  input  logic [7:0][9:0]  desc_words,
  input  logic [7:0][5:0]  desc_bits,
  input  logic [7:0][1:0]  desc_seq,
  output logic [7:0]       read_done,
  output logic [7:0]       sram_rd_en,
  output logic [3:0][8:0]  sram_rd_addr,
  input  logic [7:0][31:0] sram_rd_data,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [31:0]      rd_data,
  output logic [1:0]       rd_head,
  output logic             rd_first,
  output logic             rd_last,
  output logic [5:0]       rd_bits
);

  // Buffer b belongs to head b / 2.

  // HEAD QUEUES
  // Each head has at most two taken segments. They leave in the order taken,
  // and two taken on the same edge (after a dclk reset) by sequence number.

  logic [3:0] older;          // buffer of the head taken first
  logic [3:0] by_seq;         // both were taken together
  logic [7:0] finishing;      // last word issued, read_done still to come
  logic [7:0] ready_buffer;
  logic [3:0] head_ready;
  logic [3:0] head_pick;

  for (genvar h = 0; h < 4; h++) begin : g_queue
    logic seq_order;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        older[h] <= 1'b0;
        by_seq[h] <= 1'b0;
      end else if (take[2*h] & take[2*h+1]) begin
        by_seq[h] <= 1'b1;
      end else if (take[2*h]) begin
        older[h] <= available[2*h+1];
        by_seq[h] <= 1'b0;
      end else if (take[2*h+1]) begin
        older[h] <= ~available[2*h];
        by_seq[h] <= 1'b0;
      end
    end

    assign seq_order = (desc_seq[2*h+1] != desc_seq[2*h] + 2'd1);
    assign ready_buffer[2*h] = available[2*h] & ~finishing[2*h];
    assign ready_buffer[2*h+1] = available[2*h+1] & ~finishing[2*h+1];
    assign head_ready[h] = ready_buffer[2*h] | ready_buffer[2*h+1];

    always_comb begin
      if (ready_buffer[2*h] & ready_buffer[2*h+1]) begin
        head_pick[h] = by_seq[h] ? seq_order : older[h];
      end else begin
        head_pick[h] = ready_buffer[2*h+1];
      end
    end
  end

  // SEGMENT SELECTION
  // Round-robin between heads, starting after the head served last. The
  // descriptor of the chosen buffer is loaded one cycle later to keep the
  // selection and the descriptor mux out of one path.

  logic       loading;
  logic       active;
  logic [2:0] current;
  logic [8:0] address;
  logic [8:0] last_address;
  logic [5:0] last_bits;
  logic [1:0] last_head;
  logic       select;
  logic [1:0] select_head;
  logic [2:0] select_buffer;

  always_comb begin
    select_head = last_head;
    for (int step = 3; step >= 1; step--) begin
      if (head_ready[2'(last_head + 2'(step))]) begin
        select_head = 2'(last_head + 2'(step));
      end
    end
  end

  assign select = ~loading & ~active & (head_ready != 4'd0);
  assign select_buffer = {select_head, head_pick[select_head]};

  // ISSUE
  // At most five words are in flight between the address registers and the
  // port, as many as the cycles from a word's issue until its place is free
  // again, so a word is issued on every cycle while rd_ready is 1. The port
  // register and the four-word buffer in front of it hold all five without a
  // stall reaching the SRAM.

  logic [2:0] in_flight;
  logic       issue;
  logic       issue_last;
  logic       pop;

  assign issue = active & (in_flight <= 3'd4);
  assign issue_last = (address == last_address);
  assign pop = rd_valid & rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      active <= 1'b0;
      current <= 3'd0;
      address <= 9'd0;
      last_address <= 9'd0;
      last_bits <= 6'd0;
      last_head <= 2'd3;
      in_flight <= 3'd0;
    end else begin
      loading <= select;
      if (select) begin
        current <= select_buffer;
        last_head <= select_head;
      end
      if (loading) begin
        active <= 1'b1;
        address <= 9'd0;
        last_address <= 9'(desc_words[current] - 10'd1);
        last_bits <= desc_bits[current];
      end else if (issue) begin
        active <= ~issue_last;
        address <= address + 9'd1;
      end
      in_flight <= in_flight + {2'd0, issue} - {2'd0, pop};
    end
  end

  // SRAM ADDRESS STAGE

  logic       a_valid;
  logic [2:0] a_buffer;
  logic       a_first;
  logic       a_last;
  logic [5:0] a_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      sram_rd_en <= 8'd0;
    end else begin
      a_valid <= issue;
      for (int b = 0; b < 8; b++) begin
        sram_rd_en[b] <= issue & (current == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_buffer <= current;
      a_first <= (address == 9'd0);
      a_last <= issue_last;
      a_bits <= issue_last ? last_bits : 6'd32;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_address
    always_ff @(posedge clk) begin
      if (issue & (current[2:1] == 2'(h))) begin
        sram_rd_addr[h] <= address;
      end
    end
  end

  // SRAM OUTPUT STAGE

  logic       b_valid;
  logic [2:0] b_buffer;
  logic       b_first;
  logic       b_last;
  logic [5:0] b_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_buffer <= a_buffer;
      b_first <= a_first;
      b_last <= a_last;
      b_bits <= a_bits;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_done
    assign read_done[b] = b_valid & b_last & (b_buffer == 3'(b));
    assign finishing[b] = (a_valid & a_last & (a_buffer == 3'(b))) | read_done[b];
  end

  // CAPTURE STAGE

  logic [7:0][31:0] capture;
  logic             c_valid;
  logic [2:0]       c_buffer;
  logic             c_first;
  logic             c_last;
  logic [5:0]       c_bits;

  // Each capture word has a clock gate of its own, open on the edge at which
  // its buffer's read data are valid, so a word takes no clock while another
  // buffer is read. Synthesis infers no gate here: the enables come from
  // registers that the synchronized dclk reset clears. Shift opens every gate
  // (scan_en), like the regional gates.
  for (genvar b = 0; b < 8; b++) begin : g_capture
    logic load;
    logic gated_clk;

    assign load = b_valid & (b_buffer == 3'(b));

    rdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      capture[b] <= sram_rd_data[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_buffer <= b_buffer;
      c_first <= b_first;
      c_last <= b_last;
      c_bits <= b_bits;
    end
  end

  // BUFFER AND PORT
  // Every capture word is written at write_pointer, even one that goes
  // straight to the port register, and read_pointer then steps over it. This
  // keeps rd_ready out of the write side.

  logic [41:0]      word_in;
  logic [3:0][41:0] buffer_word;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       buffer_count;
  logic             buffer_empty;
  logic             port_load;
  logic [41:0]      out_word;

  assign word_in = {capture[c_buffer], c_buffer[2:1], c_first, c_last, c_bits};
  assign buffer_empty = (buffer_count == 3'd0);
  assign port_load = (~rd_valid | pop) & (c_valid | ~buffer_empty);

  // Each buffer word has a clock gate of its own, open on the edge at which
  // it is written.
  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic write;
    logic gated_clk;

    assign write = c_valid & (write_pointer == 2'(i));

    rdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      buffer_word[i] <= word_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (c_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (port_load) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, c_valid} - {2'd0, port_load};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      out_word <= 42'd0;
    end else if (port_load) begin
      out_word <= buffer_empty ? word_in : buffer_word[read_pointer];
      rd_valid <= 1'b1;
    end else if (pop) begin
      rd_valid <= 1'b0;
    end
  end

  assign rd_data = out_word[41:10];
  assign rd_head = out_word[9:8];
  assign rd_first = out_word[7];
  assign rd_last = out_word[6];
  assign rd_bits = out_word[5:0];

  // PIPELINE CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      flight_bound : assert (in_flight <= 3'd5);
      words_kept : assert ({1'b0, in_flight} == 4'(a_valid) + 4'(b_valid) + 4'(c_valid)
                           + {1'b0, buffer_count} + 4'(rd_valid));
      buffer_pointers : assert (write_pointer - read_pointer == buffer_count[1:0]);
    end
    if (rst_n & c_valid) begin
      buffer_write_full : assert (buffer_count != 3'd4);
    end
    if (rst_n & port_load & buffer_empty) begin
      buffer_read_empty : assert (c_valid);
    end
    if (rst_n & select) begin
      select_idle : assert (~(active & (select_buffer == current)));
      select_finished : assert (~finishing[select_buffer]);
    end
  end

endmodule
