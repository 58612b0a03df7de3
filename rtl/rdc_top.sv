// Read channel top: four channel partitions, segment buffers, read port and ring node.
module rdc_top (
  input  logic        sclk,
  input  logic        sclk_rst_n,
  input  logic        dclk,
  input  logic        dclk_rst_n,
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        tck,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out,
  input  logic [7:0]  sample0_data,
  input  logic        sample0_valid,
  input  logic [7:0]  sample1_data,
  input  logic        sample1_valid,
  input  logic [7:0]  sample2_data,
  input  logic        sample2_valid,
  input  logic [7:0]  sample3_data,
  input  logic        sample3_valid,
  input  logic        head_switch,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic [1:0]  rd_head,
  output logic        rd_first,
  output logic        rd_last,
  output logic [5:0]  rd_bits,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [2:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [2:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [15:0] ring_out_data
);

  // CLOCKS AND RESETS

  logic sclk_root;
  logic dclk_root;
  logic rclk_root;
  logic sclk_reset_n;
  logic dclk_reset_n;
  logic rclk_reset_n;

  rdc_clock_mux u_sclk_mux (
    .clk_func    (sclk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (sclk_root)
  );

  rdc_clock_mux u_dclk_mux (
    .clk_func    (dclk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (dclk_root)
  );

  rdc_clock_mux u_rclk_mux (
    .clk_func    (rclk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (rclk_root)
  );

  rdc_reset_sync u_sclk_rst_sync (
    .clk       (sclk_root),
    .rst_in_n  (sclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sclk_reset_n)
  );

  rdc_reset_sync u_dclk_rst_sync (
    .clk       (dclk_root),
    .rst_in_n  (dclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dclk_reset_n)
  );

  rdc_reset_sync u_rclk_rst_sync (
    .clk       (rclk_root),
    .rst_in_n  (rclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rclk_reset_n)
  );

  // REGIONAL SCLK GATES
  // Each enable is a register of the burst controller on the ungated branch.

  logic [3:0] enable_partition;
  logic       enable_write;
  logic [3:0] sclk_partition;
  logic       sclk_write;

  rdc_clock_gate u_sclk_gate_0 (
    .clk         (sclk_root),
    .enable      (enable_partition[0]),
    .test_enable (scan_en),
    .gated_clk   (sclk_partition[0])
  );

  rdc_clock_gate u_sclk_gate_1 (
    .clk         (sclk_root),
    .enable      (enable_partition[1]),
    .test_enable (scan_en),
    .gated_clk   (sclk_partition[1])
  );

  rdc_clock_gate u_sclk_gate_2 (
    .clk         (sclk_root),
    .enable      (enable_partition[2]),
    .test_enable (scan_en),
    .gated_clk   (sclk_partition[2])
  );

  rdc_clock_gate u_sclk_gate_3 (
    .clk         (sclk_root),
    .enable      (enable_partition[3]),
    .test_enable (scan_en),
    .gated_clk   (sclk_partition[3])
  );

  rdc_clock_gate u_sclk_gate_wr (
    .clk         (sclk_root),
    .enable      (enable_write),
    .test_enable (scan_en),
    .gated_clk   (sclk_write)
  );

  // CHANNEL PARTITIONS
  // Partitions 0 and 1 stand in R0 and partitions 2 and 3 are mirrored, so
  // their north side faces the next head. The south sides of 1 and 2 face
  // each other across the middle channel.

  logic [3:0]       dec_data;
  logic [3:0]       dec_valid;
  logic [3:0]       cfg_pending;
  logic [3:0]       on_tape;
  logic [3:0]       north_in_valid;
  logic [3:0]       north_in_dec;
  logic [3:0][1:0]  north_in_delay;
  logic [3:0]       north_out_valid;
  logic [3:0]       north_out_dec;
  logic [3:0][1:0]  north_out_delay;
  logic [3:0]       south_in_valid;
  logic [3:0]       south_in_dec;
  logic [3:0][1:0]  south_in_delay;
  logic [3:0]       south_out_valid;
  logic [3:0]       south_out_dec;
  logic [3:0][1:0]  south_out_delay;
  logic [4:0]       chain_valid;
  logic [4:0]       chain_write;
  logic [4:0]       chain_ack;
  logic [4:0][2:0]  chain_node;
  logic [4:0][7:0]  chain_addr;
  logic [4:0][15:0] chain_data;

  // heads 0 and 1
  assign south_in_valid[0] = north_out_valid[1];
  assign south_in_dec[0] = north_out_dec[1];
  assign south_in_delay[0] = north_out_delay[1];
  assign north_in_valid[1] = south_out_valid[0];
  assign north_in_dec[1] = south_out_dec[0];
  assign north_in_delay[1] = south_out_delay[0];

  // heads 1 and 2, across the middle channel
  assign south_in_valid[1] = south_out_valid[2];
  assign south_in_dec[1] = south_out_dec[2];
  assign south_in_delay[1] = south_out_delay[2];
  assign south_in_valid[2] = south_out_valid[1];
  assign south_in_dec[2] = south_out_dec[1];
  assign south_in_delay[2] = south_out_delay[1];

  // heads 2 and 3
  assign north_in_valid[2] = south_out_valid[3];
  assign north_in_dec[2] = south_out_dec[3];
  assign north_in_delay[2] = south_out_delay[3];
  assign south_in_valid[3] = north_out_valid[2];
  assign south_in_dec[3] = north_out_dec[2];
  assign south_in_delay[3] = north_out_delay[2];

  // outer edges have no neighbour
  assign north_in_valid[0] = 1'b0;
  assign north_in_dec[0] = 1'b0;
  assign north_in_delay[0] = 2'd0;
  assign north_in_valid[3] = 1'b0;
  assign north_in_dec[3] = 1'b0;
  assign north_in_delay[3] = 2'd0;

  rdc_channel u_channel_0 (
    .sclk            (sclk_partition[0]),
    .sclk_rst_n      (sclk_reset_n),
    .rclk            (rclk_root),
    .rclk_rst_n      (rclk_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .sample_data     (sample0_data),
    .sample_valid    (sample0_valid),
    .on_tape         (on_tape[0]),
    .cfg_pending     (cfg_pending[0]),
    .dec_data        (dec_data[0]),
    .dec_valid       (dec_valid[0]),
    .nbr_n_in_valid  (north_in_valid[0]),
    .nbr_n_in_dec    (north_in_dec[0]),
    .nbr_n_in_delay  (north_in_delay[0]),
    .nbr_n_out_valid (north_out_valid[0]),
    .nbr_n_out_dec   (north_out_dec[0]),
    .nbr_n_out_delay (north_out_delay[0]),
    .nbr_s_in_valid  (south_in_valid[0]),
    .nbr_s_in_dec    (south_in_dec[0]),
    .nbr_s_in_delay  (south_in_delay[0]),
    .nbr_s_out_valid (south_out_valid[0]),
    .nbr_s_out_dec   (south_out_dec[0]),
    .nbr_s_out_delay (south_out_delay[0]),
    .ring_in_valid   (chain_valid[0]),
    .ring_in_write   (chain_write[0]),
    .ring_in_ack     (chain_ack[0]),
    .ring_in_node    (chain_node[0]),
    .ring_in_addr    (chain_addr[0]),
    .ring_in_data    (chain_data[0]),
    .ring_out_valid  (chain_valid[1]),
    .ring_out_write  (chain_write[1]),
    .ring_out_ack    (chain_ack[1]),
    .ring_out_node   (chain_node[1]),
    .ring_out_addr   (chain_addr[1]),
    .ring_out_data   (chain_data[1]),
    .node_id         (2'd0)
  );

  rdc_channel u_channel_1 (
    .sclk            (sclk_partition[1]),
    .sclk_rst_n      (sclk_reset_n),
    .rclk            (rclk_root),
    .rclk_rst_n      (rclk_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .sample_data     (sample1_data),
    .sample_valid    (sample1_valid),
    .on_tape         (on_tape[1]),
    .cfg_pending     (cfg_pending[1]),
    .dec_data        (dec_data[1]),
    .dec_valid       (dec_valid[1]),
    .nbr_n_in_valid  (north_in_valid[1]),
    .nbr_n_in_dec    (north_in_dec[1]),
    .nbr_n_in_delay  (north_in_delay[1]),
    .nbr_n_out_valid (north_out_valid[1]),
    .nbr_n_out_dec   (north_out_dec[1]),
    .nbr_n_out_delay (north_out_delay[1]),
    .nbr_s_in_valid  (south_in_valid[1]),
    .nbr_s_in_dec    (south_in_dec[1]),
    .nbr_s_in_delay  (south_in_delay[1]),
    .nbr_s_out_valid (south_out_valid[1]),
    .nbr_s_out_dec   (south_out_dec[1]),
    .nbr_s_out_delay (south_out_delay[1]),
    .ring_in_valid   (chain_valid[1]),
    .ring_in_write   (chain_write[1]),
    .ring_in_ack     (chain_ack[1]),
    .ring_in_node    (chain_node[1]),
    .ring_in_addr    (chain_addr[1]),
    .ring_in_data    (chain_data[1]),
    .ring_out_valid  (chain_valid[2]),
    .ring_out_write  (chain_write[2]),
    .ring_out_ack    (chain_ack[2]),
    .ring_out_node   (chain_node[2]),
    .ring_out_addr   (chain_addr[2]),
    .ring_out_data   (chain_data[2]),
    .node_id         (2'd1)
  );

  rdc_channel u_channel_2 (
    .sclk            (sclk_partition[2]),
    .sclk_rst_n      (sclk_reset_n),
    .rclk            (rclk_root),
    .rclk_rst_n      (rclk_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .sample_data     (sample2_data),
    .sample_valid    (sample2_valid),
    .on_tape         (on_tape[2]),
    .cfg_pending     (cfg_pending[2]),
    .dec_data        (dec_data[2]),
    .dec_valid       (dec_valid[2]),
    .nbr_n_in_valid  (north_in_valid[2]),
    .nbr_n_in_dec    (north_in_dec[2]),
    .nbr_n_in_delay  (north_in_delay[2]),
    .nbr_n_out_valid (north_out_valid[2]),
    .nbr_n_out_dec   (north_out_dec[2]),
    .nbr_n_out_delay (north_out_delay[2]),
    .nbr_s_in_valid  (south_in_valid[2]),
    .nbr_s_in_dec    (south_in_dec[2]),
    .nbr_s_in_delay  (south_in_delay[2]),
    .nbr_s_out_valid (south_out_valid[2]),
    .nbr_s_out_dec   (south_out_dec[2]),
    .nbr_s_out_delay (south_out_delay[2]),
    .ring_in_valid   (chain_valid[2]),
    .ring_in_write   (chain_write[2]),
    .ring_in_ack     (chain_ack[2]),
    .ring_in_node    (chain_node[2]),
    .ring_in_addr    (chain_addr[2]),
    .ring_in_data    (chain_data[2]),
    .ring_out_valid  (chain_valid[3]),
    .ring_out_write  (chain_write[3]),
    .ring_out_ack    (chain_ack[3]),
    .ring_out_node   (chain_node[3]),
    .ring_out_addr   (chain_addr[3]),
    .ring_out_data   (chain_data[3]),
    .node_id         (2'd2)
  );

  rdc_channel u_channel_3 (
    .sclk            (sclk_partition[3]),
    .sclk_rst_n      (sclk_reset_n),
    .rclk            (rclk_root),
    .rclk_rst_n      (rclk_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .sample_data     (sample3_data),
    .sample_valid    (sample3_valid),
    .on_tape         (on_tape[3]),
    .cfg_pending     (cfg_pending[3]),
    .dec_data        (dec_data[3]),
    .dec_valid       (dec_valid[3]),
    .nbr_n_in_valid  (north_in_valid[3]),
    .nbr_n_in_dec    (north_in_dec[3]),
    .nbr_n_in_delay  (north_in_delay[3]),
    .nbr_n_out_valid (north_out_valid[3]),
    .nbr_n_out_dec   (north_out_dec[3]),
    .nbr_n_out_delay (north_out_delay[3]),
    .nbr_s_in_valid  (south_in_valid[3]),
    .nbr_s_in_dec    (south_in_dec[3]),
    .nbr_s_in_delay  (south_in_delay[3]),
    .nbr_s_out_valid (south_out_valid[3]),
    .nbr_s_out_dec   (south_out_dec[3]),
    .nbr_s_out_delay (south_out_delay[3]),
    .ring_in_valid   (chain_valid[3]),
    .ring_in_write   (chain_write[3]),
    .ring_in_ack     (chain_ack[3]),
    .ring_in_node    (chain_node[3]),
    .ring_in_addr    (chain_addr[3]),
    .ring_in_data    (chain_data[3]),
    .ring_out_valid  (chain_valid[4]),
    .ring_out_write  (chain_write[4]),
    .ring_out_ack    (chain_ack[4]),
    .ring_out_node   (chain_node[4]),
    .ring_out_addr   (chain_addr[4]),
    .ring_out_data   (chain_data[4]),
    .node_id         (2'd3)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[10:8] = 3'b000;

  // BURST CONTROLLER AND RING NODE

  logic [3:0]       head_enable;
  logic [3:0]       window_falling;
  logic [3:0][15:0] window_delay;
  logic [3:0][15:0] window_length;
  logic [3:0]       close_request;
  logic [3:0]       packer_busy;
  logic [7:0]       handover_busy;
  logic [3:0][15:0] overflow;
  logic [23:0]      drum_period;

  rdc_burst u_burst (
    .clk              (sclk_root),
    .rst_n            (sclk_reset_n),
    .head_switch      (head_switch),
    .head_enable      (head_enable),
    .window_falling   (window_falling),
    .window_delay     (window_delay),
    .window_length    (window_length),
    .cfg_pending      (cfg_pending),
    .packer_busy      (packer_busy),
    .handover_busy    (handover_busy),
    .on_tape          (on_tape),
    .close_request    (close_request),
    .enable_partition (enable_partition),
    .enable_write     (enable_write),
    .drum_period      (drum_period)
  );

  rdc_ring_node u_ring_node (
    .rclk           (rclk_root),
    .rclk_rst_n     (rclk_reset_n),
    .sclk           (sclk_root),
    .sclk_rst_n     (sclk_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .first_valid    (chain_valid[0]),
    .first_write    (chain_write[0]),
    .first_ack      (chain_ack[0]),
    .first_node     (chain_node[0]),
    .first_addr     (chain_addr[0]),
    .first_data     (chain_data[0]),
    .last_valid     (chain_valid[4]),
    .last_write     (chain_write[4]),
    .last_ack       (chain_ack[4]),
    .last_node      (chain_node[4]),
    .last_addr      (chain_addr[4]),
    .last_data      (chain_data[4]),
    .head_enable    (head_enable),
    .window_falling (window_falling),
    .window_delay   (window_delay),
    .window_length  (window_length),
    .overflow       (overflow),
    .drum_period    (drum_period)
  );

  // PACKERS AND SEGMENT BUFFERS
  // Buffer 2h + b is u_sram_<h>_<b>.

  logic [7:0]       buffer_free;
  logic [7:0]       sram_wr_en;
  logic [3:0][8:0]  sram_wr_addr;
  logic [3:0][31:0] sram_wr_data;
  logic [7:0]       close;
  logic [3:0][9:0]  close_words;
  logic [3:0][5:0]  close_bits;
  logic [3:0][1:0]  close_seq;
  logic [7:0]       read_done;
  logic [7:0]       take;
  logic [7:0]       available;
  logic [7:0][9:0]  desc_words;
  logic [7:0][5:0]  desc_bits;
  logic [7:0][1:0]  desc_seq;
  logic [7:0]       sram_rd_en;
  logic [3:0][8:0]  sram_rd_addr;
  logic [7:0][31:0] sram_rd_data;

  rdc_packer u_packer_0 (
    .clk           (sclk_write),
    .rst_n         (sclk_reset_n),
    .dec_data      (dec_data[0]),
    .dec_valid     (dec_valid[0]),
    .close_request (close_request[0]),
    .buffer_free   (buffer_free[1:0]),
    .sram_wr_en    (sram_wr_en[1:0]),
    .sram_wr_addr  (sram_wr_addr[0]),
    .sram_wr_data  (sram_wr_data[0]),
    .close         (close[1:0]),
    .close_words   (close_words[0]),
    .close_bits    (close_bits[0]),
    .close_seq     (close_seq[0]),
    .busy          (packer_busy[0]),
    .overflow      (overflow[0])
  );

  rdc_segment_ctrl u_segment_0_0 (
    .wr_clk      (sclk_write),
    .wr_rst_n    (sclk_reset_n),
    .close       (close[0]),
    .close_words (close_words[0]),
    .close_bits  (close_bits[0]),
    .close_seq   (close_seq[0]),
    .free        (buffer_free[0]),
    .busy        (handover_busy[0]),
    .rd_clk      (dclk_root),
    .rd_rst_n    (dclk_reset_n),
    .read_done   (read_done[0]),
    .take        (take[0]),
    .available   (available[0]),
    .desc_words  (desc_words[0]),
    .desc_bits   (desc_bits[0]),
    .desc_seq    (desc_seq[0])
  );

  rdc_sram_2p u_sram_0_0 (
    .wr_clk  (sclk_write),
    .wr_en   (sram_wr_en[0]),
    .wr_addr (sram_wr_addr[0]),
    .wr_data (sram_wr_data[0]),
    .rd_clk  (dclk_root),
    .rd_en   (sram_rd_en[0]),
    .rd_addr (sram_rd_addr[0]),
    .rd_data (sram_rd_data[0])
  );

  rdc_segment_ctrl u_segment_0_1 (
    .wr_clk      (sclk_write),
    .wr_rst_n    (sclk_reset_n),
    .close       (close[1]),
    .close_words (close_words[0]),
    .close_bits  (close_bits[0]),
    .close_seq   (close_seq[0]),
    .free        (buffer_free[1]),
    .busy        (handover_busy[1]),
    .rd_clk      (dclk_root),
    .rd_rst_n    (dclk_reset_n),
    .read_done   (read_done[1]),
    .take        (take[1]),
    .available   (available[1]),
    .desc_words  (desc_words[1]),
    .desc_bits   (desc_bits[1]),
    .desc_seq    (desc_seq[1])
  );

  rdc_sram_2p u_sram_0_1 (
    .wr_clk  (sclk_write),
    .wr_en   (sram_wr_en[1]),
    .wr_addr (sram_wr_addr[0]),
    .wr_data (sram_wr_data[0]),
    .rd_clk  (dclk_root),
    .rd_en   (sram_rd_en[1]),
    .rd_addr (sram_rd_addr[0]),
    .rd_data (sram_rd_data[1])
  );

  rdc_packer u_packer_1 (
    .clk           (sclk_write),
    .rst_n         (sclk_reset_n),
    .dec_data      (dec_data[1]),
    .dec_valid     (dec_valid[1]),
    .close_request (close_request[1]),
    .buffer_free   (buffer_free[3:2]),
    .sram_wr_en    (sram_wr_en[3:2]),
    .sram_wr_addr  (sram_wr_addr[1]),
    .sram_wr_data  (sram_wr_data[1]),
    .close         (close[3:2]),
    .close_words   (close_words[1]),
    .close_bits    (close_bits[1]),
    .close_seq     (close_seq[1]),
    .busy          (packer_busy[1]),
    .overflow      (overflow[1])
  );

  rdc_segment_ctrl u_segment_1_0 (
    .wr_clk      (sclk_write),
    .wr_rst_n    (sclk_reset_n),
    .close       (close[2]),
    .close_words (close_words[1]),
    .close_bits  (close_bits[1]),
    .close_seq   (close_seq[1]),
    .free        (buffer_free[2]),
    .busy        (handover_busy[2]),
    .rd_clk      (dclk_root),
    .rd_rst_n    (dclk_reset_n),
    .read_done   (read_done[2]),
    .take        (take[2]),
    .available   (available[2]),
    .desc_words  (desc_words[2]),
    .desc_bits   (desc_bits[2]),
    .desc_seq    (desc_seq[2])
  );

  rdc_sram_2p u_sram_1_0 (
    .wr_clk  (sclk_write),
    .wr_en   (sram_wr_en[2]),
    .wr_addr (sram_wr_addr[1]),
    .wr_data (sram_wr_data[1]),
    .rd_clk  (dclk_root),
    .rd_en   (sram_rd_en[2]),
    .rd_addr (sram_rd_addr[1]),
    .rd_data (sram_rd_data[2])
  );

  rdc_segment_ctrl u_segment_1_1 (
    .wr_clk      (sclk_write),
    .wr_rst_n    (sclk_reset_n),
    .close       (close[3]),
    .close_words (close_words[1]),
    .close_bits  (close_bits[1]),
    .close_seq   (close_seq[1]),
    .free        (buffer_free[3]),
    .busy        (handover_busy[3]),
    .rd_clk      (dclk_root),
    .rd_rst_n    (dclk_reset_n),
    .read_done   (read_done[3]),
    .take        (take[3]),
    .available   (available[3]),
    .desc_words  (desc_words[3]),
    .desc_bits   (desc_bits[3]),
    .desc_seq    (desc_seq[3])
  );

  rdc_sram_2p u_sram_1_1 (
    .wr_clk  (sclk_write),
    .wr_en   (sram_wr_en[3]),
    .wr_addr (sram_wr_addr[1]),
    .wr_data (sram_wr_data[1]),
    .rd_clk  (dclk_root),
    .rd_en   (sram_rd_en[3]),
    .rd_addr (sram_rd_addr[1]),
    .rd_data (sram_rd_data[3])
  );

  rdc_packer u_packer_2 (
    .clk           (sclk_write),
    .rst_n         (sclk_reset_n),
    .dec_data      (dec_data[2]),
    .dec_valid     (dec_valid[2]),
    .close_request (close_request[2]),
    .buffer_free   (buffer_free[5:4]),
    .sram_wr_en    (sram_wr_en[5:4]),
    .sram_wr_addr  (sram_wr_addr[2]),
    .sram_wr_data  (sram_wr_data[2]),
    .close         (close[5:4]),
    .close_words   (close_words[2]),
    .close_bits    (close_bits[2]),
    .close_seq     (close_seq[2]),
    .busy          (packer_busy[2]),
    .overflow      (overflow[2])
  );

  rdc_segment_ctrl u_segment_2_0 (
    .wr_clk      (sclk_write),
    .wr_rst_n    (sclk_reset_n),
    .close       (close[4]),
    .close_words (close_words[2]),
    .close_bits  (close_bits[2]),
    .close_seq   (close_seq[2]),
    .free        (buffer_free[4]),
    .busy        (handover_busy[4]),
    .rd_clk      (dclk_root),
    .rd_rst_n    (dclk_reset_n),
    .read_done   (read_done[4]),
    .take        (take[4]),
    .available   (available[4]),
    .desc_words  (desc_words[4]),
    .desc_bits   (desc_bits[4]),
    .desc_seq    (desc_seq[4])
  );

  rdc_sram_2p u_sram_2_0 (
    .wr_clk  (sclk_write),
    .wr_en   (sram_wr_en[4]),
    .wr_addr (sram_wr_addr[2]),
    .wr_data (sram_wr_data[2]),
    .rd_clk  (dclk_root),
    .rd_en   (sram_rd_en[4]),
    .rd_addr (sram_rd_addr[2]),
    .rd_data (sram_rd_data[4])
  );

  rdc_segment_ctrl u_segment_2_1 (
    .wr_clk      (sclk_write),
    .wr_rst_n    (sclk_reset_n),
    .close       (close[5]),
    .close_words (close_words[2]),
    .close_bits  (close_bits[2]),
    .close_seq   (close_seq[2]),
    .free        (buffer_free[5]),
    .busy        (handover_busy[5]),
    .rd_clk      (dclk_root),
    .rd_rst_n    (dclk_reset_n),
    .read_done   (read_done[5]),
    .take        (take[5]),
    .available   (available[5]),
    .desc_words  (desc_words[5]),
    .desc_bits   (desc_bits[5]),
    .desc_seq    (desc_seq[5])
  );

  rdc_sram_2p u_sram_2_1 (
    .wr_clk  (sclk_write),
    .wr_en   (sram_wr_en[5]),
    .wr_addr (sram_wr_addr[2]),
    .wr_data (sram_wr_data[2]),
    .rd_clk  (dclk_root),
    .rd_en   (sram_rd_en[5]),
    .rd_addr (sram_rd_addr[2]),
    .rd_data (sram_rd_data[5])
  );

  rdc_packer u_packer_3 (
    .clk           (sclk_write),
    .rst_n         (sclk_reset_n),
    .dec_data      (dec_data[3]),
    .dec_valid     (dec_valid[3]),
    .close_request (close_request[3]),
    .buffer_free   (buffer_free[7:6]),
    .sram_wr_en    (sram_wr_en[7:6]),
    .sram_wr_addr  (sram_wr_addr[3]),
    .sram_wr_data  (sram_wr_data[3]),
    .close         (close[7:6]),
    .close_words   (close_words[3]),
    .close_bits    (close_bits[3]),
    .close_seq     (close_seq[3]),
    .busy          (packer_busy[3]),
    .overflow      (overflow[3])
  );

  rdc_segment_ctrl u_segment_3_0 (
    .wr_clk      (sclk_write),
    .wr_rst_n    (sclk_reset_n),
    .close       (close[6]),
    .close_words (close_words[3]),
    .close_bits  (close_bits[3]),
    .close_seq   (close_seq[3]),
    .free        (buffer_free[6]),
    .busy        (handover_busy[6]),
    .rd_clk      (dclk_root),
    .rd_rst_n    (dclk_reset_n),
    .read_done   (read_done[6]),
    .take        (take[6]),
    .available   (available[6]),
    .desc_words  (desc_words[6]),
    .desc_bits   (desc_bits[6]),
    .desc_seq    (desc_seq[6])
  );

  rdc_sram_2p u_sram_3_0 (
    .wr_clk  (sclk_write),
    .wr_en   (sram_wr_en[6]),
    .wr_addr (sram_wr_addr[3]),
    .wr_data (sram_wr_data[3]),
    .rd_clk  (dclk_root),
    .rd_en   (sram_rd_en[6]),
    .rd_addr (sram_rd_addr[3]),
    .rd_data (sram_rd_data[6])
  );

  rdc_segment_ctrl u_segment_3_1 (
    .wr_clk      (sclk_write),
    .wr_rst_n    (sclk_reset_n),
    .close       (close[7]),
    .close_words (close_words[3]),
    .close_bits  (close_bits[3]),
    .close_seq   (close_seq[3]),
    .free        (buffer_free[7]),
    .busy        (handover_busy[7]),
    .rd_clk      (dclk_root),
    .rd_rst_n    (dclk_reset_n),
    .read_done   (read_done[7]),
    .take        (take[7]),
    .available   (available[7]),
    .desc_words  (desc_words[7]),
    .desc_bits   (desc_bits[7]),
    .desc_seq    (desc_seq[7])
  );

  rdc_sram_2p u_sram_3_1 (
    .wr_clk  (sclk_write),
    .wr_en   (sram_wr_en[7]),
    .wr_addr (sram_wr_addr[3]),
    .wr_data (sram_wr_data[3]),
    .rd_clk  (dclk_root),
    .rd_en   (sram_rd_en[7]),
    .rd_addr (sram_rd_addr[3]),
    .rd_data (sram_rd_data[7])
  );

  // READ PORT

  rdc_read_port u_read_port (
    .clk          (dclk_root),
    .rst_n        (dclk_reset_n),
    .scan_en      (scan_en),
    .available    (available),
    .take         (take),
    .desc_words   (desc_words),
    .desc_bits    (desc_bits),
    .desc_seq     (desc_seq),
    .read_done    (read_done),
    .sram_rd_en   (sram_rd_en),
    .sram_rd_addr (sram_rd_addr),
    .sram_rd_data (sram_rd_data),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_head      (rd_head),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_bits      (rd_bits)
  );

endmodule
