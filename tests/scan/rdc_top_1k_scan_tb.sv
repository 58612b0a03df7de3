// Scan shift bench of the derivative top, with tck through its clock muxes.
`timescale 1ns / 1ps

module rdc_top_1k_scan_tb;

  logic        tck;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  scan_flush #(
    .CHAINS (11)
  ) u_flush (
    .tck      (tck),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  rdc_top_1k dut (
    .sclk           (1'b0),
    .sclk_rst_n     (1'b1),
    .dclk           (1'b0),
    .dclk_rst_n     (1'b1),
    .rclk           (1'b0),
    .rclk_rst_n     (1'b1),
    .tck            (tck),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sample0_data   (8'd0),
    .sample0_valid  (1'b0),
    .sample1_data   (8'd0),
    .sample1_valid  (1'b0),
    .sample2_data   (8'd0),
    .sample2_valid  (1'b0),
    .sample3_data   (8'd0),
    .sample3_valid  (1'b0),
    .head_switch    (1'b0),
    .rd_valid       (),
    .rd_ready       (1'b0),
    .rd_data        (),
    .rd_head        (),
    .rd_first       (),
    .rd_last        (),
    .rd_bits        (),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_node   (3'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_ack   (),
    .ring_out_node  (),
    .ring_out_addr  (),
    .ring_out_data  ()
  );

endmodule
