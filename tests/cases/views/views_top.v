// Small top that reads the block through its abstract and timing model.
module views_top (
  input  clk,
  input  axi_clk,
  input  request_in,
  input  write_valid_in,
  output request_out,
  output write_ready_out
);

  wire request_launch;
  wire request_capture;
  wire write_valid_launch;
  wire write_ready_capture;

  // CORE CLOCK PATHS
  DFFHQNx1_ASAP7_75t_L u_request_launch (.CLK(clk), .D(request_in), .QN(request_launch));
  DFFHQNx1_ASAP7_75t_L u_request_capture (.CLK(clk), .D(request_capture), .QN(request_out));

  // AXI4-LITE PATHS
  DFFHQNx1_ASAP7_75t_L u_write_launch (.CLK(axi_clk), .D(write_valid_in), .QN(write_valid_launch));
  DFFHQNx1_ASAP7_75t_L u_write_capture (.CLK(axi_clk), .D(write_ready_capture), .QN(write_ready_out));

  anole_cxb u_block (
    .clk(clk),
    .axi_clk(axi_clk),
    .chi_rxreq_flitv(request_launch),
    .cxl_d2h_req_valid(request_capture),
    .s_axi_aw_valid(write_valid_launch),
    .s_axi_aw_ready(write_ready_capture)
  );

endmodule
