// Derivative top from an unknown state: outputs after its three resets.
`timescale 1ns / 1ps

module rdc_top_1k_reset_tb;

  localparam real SCLK_PERIOD = 8.68;
  localparam real DCLK_PERIOD = 10.0;
  localparam real RCLK_PERIOD = 40.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_RCLK = 300;

  // CLOCKS
  logic sclk = 1'b0;
  logic dclk = 1'b0;
  logic rclk = 1'b0;

  always #(SCLK_PERIOD / 2) sclk = ~sclk;

  initial begin
    #3.333;
    forever #(DCLK_PERIOD / 2) dclk = ~dclk;
  end

  initial begin
    #7.777;
    forever #(RCLK_PERIOD / 2) rclk = ~rclk;
  end

  // RESETS
  // The pins are asynchronous: the resets fall together at power-up and each
  // rises after exactly 4 periods of its own clock, off its edges. Later each
  // domain is reset alone. The control outputs must be unknown before the
  // first reset, or the check proves nothing.
  logic sclk_rst_n = 1'b1;
  logic dclk_rst_n = 1'b1;
  logic rclk_rst_n = 1'b1;
  logic sclk_released = 1'b0;
  logic dclk_released = 1'b0;
  logic rclk_released = 1'b0;

  task automatic reset_sclk();
    sclk_rst_n = 1'b0;
    #(RESET_CYCLES * SCLK_PERIOD) sclk_rst_n = 1'b1;
    sclk_released = 1'b1;
  endtask

  task automatic reset_dclk();
    dclk_rst_n = 1'b0;
    #(RESET_CYCLES * DCLK_PERIOD) dclk_rst_n = 1'b1;
    dclk_released = 1'b1;
  endtask

  task automatic reset_rclk();
    rclk_rst_n = 1'b0;
    #(RESET_CYCLES * RCLK_PERIOD) rclk_rst_n = 1'b1;
    rclk_released = 1'b1;
  endtask

  // TOP
  logic        rd_valid;
  logic [31:0] rd_data;
  logic [1:0]  rd_head;
  logic        rd_first;
  logic        rd_last;
  logic [5:0]  rd_bits;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic [10:0] scan_out;

  rdc_top_1k dut (
    .sclk           (sclk),
    .sclk_rst_n     (sclk_rst_n),
    .dclk           (dclk),
    .dclk_rst_n     (dclk_rst_n),
    .rclk           (rclk),
    .rclk_rst_n     (rclk_rst_n),
    .tck            (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (11'd0),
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
    .rd_valid       (rd_valid),
    .rd_ready       (1'b0),
    .rd_data        (rd_data),
    .rd_head        (rd_head),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_bits        (rd_bits),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_node   (3'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // SEQUENCE
  initial begin
    repeat (3) @(posedge sclk);
    #0.1;
    $display("RESET start unknown=%0d outputs=5", int'($isunknown(rd_valid)) + int'($isunknown(rd_first))
             + int'($isunknown(rd_last)) + int'($isunknown(ring_out_valid)) + int'($isunknown(ring_out_ack)));
    $display("RESET phase=all at=%0.3f", $realtime);
    fork
      reset_sclk();
      reset_dclk();
      reset_rclk();
    join
    repeat (CHECK_RCLK) @(posedge rclk);
    #1.3;
    $display("RESET phase=sclk at=%0.3f", $realtime);
    reset_sclk();
    repeat (CHECK_RCLK) @(posedge rclk);
    #2.9;
    $display("RESET phase=dclk at=%0.3f", $realtime);
    reset_dclk();
    repeat (CHECK_RCLK) @(posedge rclk);
    #5.1;
    $display("RESET phase=rclk at=%0.3f", $realtime);
    reset_rclk();
    repeat (CHECK_RCLK) @(posedge rclk);
    $display("RESET done rclk_cycles=%0d", 4 * CHECK_RCLK);
    $finish;
  end

  // CHECKS
  // Every output is sampled at the falling edges of its own clock once its
  // domain's reset has been released. The read port's data (rd_data, rd_head,
  // rd_bits) are excused while rd_valid is 0: they come from the SRAMs and the
  // descriptors, which have no reset, and a valid/ready port defines them only
  // with valid. Everything else on the ring is reset.
  logic rd_idle;

  assign rd_idle = rd_valid === 1'b0;

  x_watch #(.NAME("rd_valid"),       .KIND("control"), .WIDTH(1))  u_rd_valid       (dclk, dclk_released, 1'b0, rd_valid);
  x_watch #(.NAME("rd_first"),       .KIND("control"), .WIDTH(1))  u_rd_first       (dclk, dclk_released, 1'b0, rd_first);
  x_watch #(.NAME("rd_last"),        .KIND("control"), .WIDTH(1))  u_rd_last        (dclk, dclk_released, 1'b0, rd_last);
  x_watch #(.NAME("ring_out_valid"), .KIND("control"), .WIDTH(1))  u_ring_out_valid (rclk, rclk_released, 1'b0, ring_out_valid);
  x_watch #(.NAME("ring_out_ack"),   .KIND("control"), .WIDTH(1))  u_ring_out_ack   (rclk, rclk_released, 1'b0, ring_out_ack);
  x_watch #(.NAME("rd_data"),        .KIND("data"),    .WIDTH(32)) u_rd_data        (dclk, dclk_released, rd_idle, rd_data);
  x_watch #(.NAME("rd_head"),        .KIND("data"),    .WIDTH(2))  u_rd_head        (dclk, dclk_released, rd_idle, rd_head);
  x_watch #(.NAME("rd_bits"),        .KIND("data"),    .WIDTH(6))  u_rd_bits        (dclk, dclk_released, rd_idle, rd_bits);
  x_watch #(.NAME("ring_out_write"), .KIND("data"),    .WIDTH(1))  u_ring_out_write (rclk, rclk_released, 1'b0, ring_out_write);
  x_watch #(.NAME("ring_out_node"),  .KIND("data"),    .WIDTH(3))  u_ring_out_node  (rclk, rclk_released, 1'b0, ring_out_node);
  x_watch #(.NAME("ring_out_addr"),  .KIND("data"),    .WIDTH(8))  u_ring_out_addr  (rclk, rclk_released, 1'b0, ring_out_addr);
  x_watch #(.NAME("ring_out_data"),  .KIND("data"),    .WIDTH(16)) u_ring_out_data  (rclk, rclk_released, 1'b0, ring_out_data);

endmodule
