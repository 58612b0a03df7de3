module reset_crossing_bad (sclk, sclk_rst_n, rclk, rclk_rst_n, data_in, request_in, data_out, request_out);
  input sclk;
  input sclk_rst_n;
  input rclk;
  input rclk_rst_n;
  input data_in;
  input request_in;
  output data_out;
  output request_out;

  wire copy_data;
  wire copy_data_n;
  wire copy_request;
  wire request_stage1;

  sg13g2_dfrbpq_1 u_copy_data (.CLK(rclk), .D(data_in), .RESET_B(rclk_rst_n), .Q(copy_data));
  sg13g2_inv_1 u_copy_data_inv (.A(copy_data), .Y(copy_data_n));
  sg13g2_dfrbpq_1 u_window_delay (.CLK(sclk), .D(copy_data_n), .RESET_B(sclk_rst_n), .Q(data_out));

  sg13g2_dfrbpq_1 u_copy_request (.CLK(rclk), .D(request_in), .RESET_B(rclk_rst_n), .Q(copy_request));
  sg13g2_dfrbpq_1 \u_request_sync.stage1  (.CLK(sclk), .D(copy_request), .RESET_B(sclk_rst_n), .Q(request_stage1));
  sg13g2_dfrbpq_1 \u_request_sync.q  (.CLK(sclk), .D(request_stage1), .RESET_B(sclk_rst_n), .Q(request_out));
endmodule
