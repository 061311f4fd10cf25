// Four-state reset check: every one-bit output of the top must be known after reset.
`timescale 1ns/1ps
module anole_cxb_reset_x_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic checking = 1'b0;
  int errors = 0;

  always #0.5 clk = ~clk;
  always #1.0 axi_clk = ~axi_clk;

  // STIMULUS
  // Every input is held at 0 apart from the clocks and resets, so that any X seen comes from the design.
  logic [15:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic chi_rxreq_flitv = 1'b0;
  logic [80:0] chi_rxreq_flit = '0;
  logic chi_rxrsp_flitv = 1'b0;
  logic [39:0] chi_rxrsp_flit = '0;
  logic chi_rxdat_flitv = 1'b0;
  logic [308:0] chi_rxdat_flit = '0;
  logic chi_txsnp_lcrdv = 1'b0;
  logic chi_txrsp_lcrdv = 1'b0;
  logic chi_txdat_lcrdv = 1'b0;
  logic chi_rx_linkactivereq = 1'b0;
  logic chi_tx_linkactiveack = 1'b0;
  logic cxl_d2h_req_ready = 1'b0;
  logic cxl_d2h_rsp_ready = 1'b0;
  logic cxl_d2h_data_ready = 1'b0;
  logic cxl_h2d_req_valid = 1'b0;
  logic [2:0] cxl_h2d_req_opcode = '0;
  logic [45:0] cxl_h2d_req_address = '0;
  logic [11:0] cxl_h2d_req_uqid = '0;
  logic cxl_h2d_rsp_valid = 1'b0;
  logic [3:0] cxl_h2d_rsp_opcode = '0;
  logic [11:0] cxl_h2d_rsp_rspdata = '0;
  logic [11:0] cxl_h2d_rsp_cqid = '0;
  logic cxl_h2d_data_valid = 1'b0;
  logic [11:0] cxl_h2d_data_cqid = '0;
  logic cxl_h2d_data_chunk = 1'b0;
  logic cxl_h2d_data_goerr = 1'b0;
  logic cxl_h2d_data_poison = 1'b0;
  logic [255:0] cxl_h2d_data_data = '0;
  logic s_axi_aw_valid = 1'b0;
  logic [11:0] s_axi_aw_addr = '0;
  logic s_axi_w_valid = 1'b0;
  logic [31:0] s_axi_w_data = '0;
  logic [3:0] s_axi_w_strb = '0;
  logic s_axi_b_ready = 1'b0;
  logic s_axi_ar_valid = 1'b0;
  logic [11:0] s_axi_ar_addr = '0;
  logic s_axi_r_ready = 1'b0;

  // OUTPUTS
  wire [15:0] scan_out;
  wire chi_rxreq_lcrdv;
  wire chi_rxrsp_lcrdv;
  wire chi_rxdat_lcrdv;
  wire chi_txsnp_flitv;
  wire [76:0] chi_txsnp_flit;
  wire chi_txrsp_flitv;
  wire [39:0] chi_txrsp_flit;
  wire chi_txdat_flitv;
  wire [308:0] chi_txdat_flit;
  wire chi_rx_linkactiveack;
  wire chi_tx_linkactivereq;
  wire cxl_d2h_req_valid;
  wire [4:0] cxl_d2h_req_opcode;
  wire [11:0] cxl_d2h_req_cqid;
  wire [45:0] cxl_d2h_req_address;
  wire cxl_d2h_rsp_valid;
  wire [4:0] cxl_d2h_rsp_opcode;
  wire [11:0] cxl_d2h_rsp_uqid;
  wire cxl_d2h_data_valid;
  wire [11:0] cxl_d2h_data_uqid;
  wire cxl_d2h_data_chunk;
  wire cxl_d2h_data_bogus;
  wire cxl_d2h_data_poison;
  wire [255:0] cxl_d2h_data_data;
  wire cxl_h2d_req_ready;
  wire cxl_h2d_rsp_ready;
  wire cxl_h2d_data_ready;
  wire s_axi_aw_ready;
  wire s_axi_w_ready;
  wire s_axi_b_valid;
  wire [1:0] s_axi_b_resp;
  wire s_axi_ar_ready;
  wire s_axi_r_valid;
  wire [31:0] s_axi_r_data;
  wire [1:0] s_axi_r_resp;

  anole_cxb dut (.*);

  // CONTROL OUTPUTS
  wire [19:0] control = {
    chi_rxreq_lcrdv, chi_rxrsp_lcrdv, chi_rxdat_lcrdv,
    chi_txsnp_flitv, chi_txrsp_flitv, chi_txdat_flitv,
    chi_rx_linkactiveack, chi_tx_linkactivereq,
    cxl_d2h_req_valid, cxl_d2h_rsp_valid, cxl_d2h_data_valid,
    cxl_h2d_req_ready, cxl_h2d_rsp_ready, cxl_h2d_data_ready,
    s_axi_aw_ready, s_axi_w_ready, s_axi_b_valid, s_axi_ar_ready, s_axi_r_valid,
    scan_out[0]};

  always @(negedge clk) begin
    if (checking && ($isunknown(control) || $isunknown(scan_out))) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("XCHECK unknown at %0t: control=%b scan_out=%b", $time, control, scan_out);
    end
  end

  // SEQUENCE
  // Reset is held for 20 core cycles and checked from its fifth cycle, once the synchronizer and each unit's registered copy have acted.
  initial begin
    #5.2;
    checking = 1'b1;
    #15;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #400;
    chi_rx_linkactivereq = 1'b1;
    #20;
    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    #400;
    $display("XCHECK end=%0t errors=%0d", $time, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
