// Channel partition from an unknown state: outputs after both of its resets.
`timescale 1ns / 1ps

module rdc_channel_reset_tb;

  localparam real SCLK_PERIOD = 8.68;
  localparam real RCLK_PERIOD = 40.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_RCLK = 300;

  // CLOCKS
  logic sclk = 1'b0;
  logic rclk = 1'b0;

  always #(SCLK_PERIOD / 2) sclk = ~sclk;

  initial begin
    #7.777;  // rclk off the sclk edges
    forever #(RCLK_PERIOD / 2) rclk = ~rclk;
  end

  // RESETS
  // The partition gets its resets from the top's synchronizers: they fall
  // together at power-up and each rises just after a rising edge of its own
  // clock. Later each domain is reset alone. The power-up resets must
  // overlap, because an sclk reset released before rclk's is asserted lets
  // reset_flag take the unknown acknowledge and hold it. The control outputs
  // must be unknown before the first reset, or the check proves nothing.
  logic sclk_rst_n = 1'b1;
  logic rclk_rst_n = 1'b1;
  logic sclk_released = 1'b0;
  logic rclk_released = 1'b0;

  task automatic reset_sclk();
    sclk_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge sclk);
    #0.1 sclk_rst_n = 1'b1;
    sclk_released = 1'b1;
  endtask

  task automatic reset_rclk();
    rclk_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge rclk);
    #0.1 rclk_rst_n = 1'b1;
    rclk_released = 1'b1;
  endtask

  // PARTITION
  logic        cfg_pending;
  logic        dec_data;
  logic        dec_valid;
  logic        nbr_n_out_valid;
  logic        nbr_n_out_dec;
  logic [6:0]  nbr_n_out_delay;
  logic        nbr_s_out_valid;
  logic        nbr_s_out_dec;
  logic [6:0]  nbr_s_out_delay;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [2:0]  ring_out_node;
  logic [7:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic [1:0]  scan_out;

  rdc_channel dut (
    .sclk            (sclk),
    .sclk_rst_n      (sclk_rst_n),
    .rclk            (rclk),
    .rclk_rst_n      (rclk_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'd0),
    .scan_out        (scan_out),
    .sample_data     (8'd0),
    .sample_valid    (1'b0),
    .on_tape         (1'b0),
    .cfg_pending     (cfg_pending),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .nbr_n_in_valid  (1'b0),
    .nbr_n_in_dec    (1'b0),
    .nbr_n_in_delay  (7'd0),
    .nbr_n_out_valid (nbr_n_out_valid),
    .nbr_n_out_dec   (nbr_n_out_dec),
    .nbr_n_out_delay (nbr_n_out_delay),
    .nbr_s_in_valid  (1'b0),
    .nbr_s_in_dec    (1'b0),
    .nbr_s_in_delay  (7'd0),
    .nbr_s_out_valid (nbr_s_out_valid),
    .nbr_s_out_dec   (nbr_s_out_dec),
    .nbr_s_out_delay (nbr_s_out_delay),
    .ring_in_valid   (1'b0),
    .ring_in_write   (1'b0),
    .ring_in_ack     (1'b0),
    .ring_in_node    (3'd0),
    .ring_in_addr    (8'd0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .node_id         (2'd1)
  );

  // SEQUENCE
  initial begin
    repeat (3) @(posedge sclk);
    #0.1;
    $display("RESET start unknown=%0d outputs=6", int'($isunknown(cfg_pending)) + int'($isunknown(ring_out_valid))
             + int'($isunknown(ring_out_ack)) + int'($isunknown(dec_valid)) + int'($isunknown(nbr_n_out_valid))
             + int'($isunknown(nbr_s_out_valid)));
    $display("RESET phase=both at=%0.3f", $realtime);
    fork
      reset_sclk();
      reset_rclk();
    join
    repeat (CHECK_RCLK) @(posedge rclk);
    @(posedge sclk) #0.1;
    $display("RESET phase=sclk at=%0.3f", $realtime);
    reset_sclk();
    repeat (CHECK_RCLK) @(posedge rclk);
    #0.1;
    $display("RESET phase=rclk at=%0.3f", $realtime);
    reset_rclk();
    repeat (CHECK_RCLK) @(posedge rclk);
    $display("RESET done rclk_cycles=%0d", 3 * CHECK_RCLK);
    $finish;
  end

  // CHECKS
  // Every output is sampled at the falling edges of its own clock once its
  // domain's reset has been released. No data output is excused here: the
  // partition resets every register behind its ports.
  x_watch #(.NAME("cfg_pending"),     .KIND("control"), .WIDTH(1))  u_cfg_pending     (rclk, rclk_released, 1'b0, cfg_pending);
  x_watch #(.NAME("ring_out_valid"),  .KIND("control"), .WIDTH(1))  u_ring_out_valid  (rclk, rclk_released, 1'b0, ring_out_valid);
  x_watch #(.NAME("ring_out_ack"),    .KIND("control"), .WIDTH(1))  u_ring_out_ack    (rclk, rclk_released, 1'b0, ring_out_ack);
  x_watch #(.NAME("dec_valid"),       .KIND("control"), .WIDTH(1))  u_dec_valid       (sclk, sclk_released, 1'b0, dec_valid);
  x_watch #(.NAME("nbr_n_out_valid"), .KIND("control"), .WIDTH(1))  u_nbr_n_out_valid (sclk, sclk_released, 1'b0, nbr_n_out_valid);
  x_watch #(.NAME("nbr_s_out_valid"), .KIND("control"), .WIDTH(1))  u_nbr_s_out_valid (sclk, sclk_released, 1'b0, nbr_s_out_valid);
  x_watch #(.NAME("ring_out_write"),  .KIND("data"),    .WIDTH(1))  u_ring_out_write  (rclk, rclk_released, 1'b0, ring_out_write);
  x_watch #(.NAME("ring_out_node"),   .KIND("data"),    .WIDTH(3))  u_ring_out_node   (rclk, rclk_released, 1'b0, ring_out_node);
  x_watch #(.NAME("ring_out_addr"),   .KIND("data"),    .WIDTH(8))  u_ring_out_addr   (rclk, rclk_released, 1'b0, ring_out_addr);
  x_watch #(.NAME("ring_out_data"),   .KIND("data"),    .WIDTH(16)) u_ring_out_data   (rclk, rclk_released, 1'b0, ring_out_data);
  x_watch #(.NAME("dec_data"),        .KIND("data"),    .WIDTH(1))  u_dec_data        (sclk, sclk_released, 1'b0, dec_data);
  x_watch #(.NAME("nbr_n_out_dec"),   .KIND("data"),    .WIDTH(1))  u_nbr_n_out_dec   (sclk, sclk_released, 1'b0, nbr_n_out_dec);
  x_watch #(.NAME("nbr_n_out_delay"), .KIND("data"),    .WIDTH(2))  u_nbr_n_out_delay (sclk, sclk_released, 1'b0, nbr_n_out_delay);
  x_watch #(.NAME("nbr_s_out_dec"),   .KIND("data"),    .WIDTH(1))  u_nbr_s_out_dec   (sclk, sclk_released, 1'b0, nbr_s_out_dec);
  x_watch #(.NAME("nbr_s_out_delay"), .KIND("data"),    .WIDTH(2))  u_nbr_s_out_delay (sclk, sclk_released, 1'b0, nbr_s_out_delay);

endmodule
