// Scan shift bench of the channel partition, with tck on both of its clocks.
`timescale 1ns / 1ps

module rdc_channel_scan_tb;

  logic       tck;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_flush #(
    .CHAINS (2)
  ) u_flush (
    .tck      (tck),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  rdc_channel dut (
    .sclk            (tck),
    .sclk_rst_n      (1'b1),
    .rclk            (tck),
    .rclk_rst_n      (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample_data     (8'd0),
    .sample_valid    (1'b0),
    .on_tape         (1'b0),
    .cfg_pending     (),
    .dec_data        (),
    .dec_valid       (),
    .nbr_n_in_valid  (1'b0),
    .nbr_n_in_dec    (1'b0),
    .nbr_n_in_delay  (7'd0),
    .nbr_n_out_valid (),
    .nbr_n_out_dec   (),
    .nbr_n_out_delay (),
    .nbr_s_in_valid  (1'b0),
    .nbr_s_in_dec    (1'b0),
    .nbr_s_in_delay  (7'd0),
    .nbr_s_out_valid (),
    .nbr_s_out_dec   (),
    .nbr_s_out_delay (),
    .ring_in_valid   (1'b0),
    .ring_in_write   (1'b0),
    .ring_in_ack     (1'b0),
    .ring_in_node    (3'd0),
    .ring_in_addr    (8'd0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (),
    .ring_out_write  (),
    .ring_out_ack    (),
    .ring_out_node   (),
    .ring_out_addr   (),
    .ring_out_data   (),
    .node_id         (2'd0)
  );

endmodule
