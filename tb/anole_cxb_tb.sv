// Top-level self-checking testbench of the Anole-CXB slice.
`timescale 1ns/1ps

module anole_cxb_tb;
  import cxb_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic axi_clk = 0;
  // Both resets start high and fall at time 0. The synchronizers are set by
  // the falling edge, and a reset held low from time 0 has none in simulation.
  logic rst_n = 1;
  logic axi_rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // PORTS
  logic         chi_rxreq_flitv;
  logic [80:0]  chi_rxreq_flit;
  logic         chi_rxreq_lcrdv;
  logic         chi_rxrsp_flitv;
  logic [39:0]  chi_rxrsp_flit;
  logic         chi_rxrsp_lcrdv;
  logic         chi_rxdat_flitv;
  logic [308:0] chi_rxdat_flit;
  logic         chi_rxdat_lcrdv;
  logic         chi_txsnp_flitv;
  logic [76:0]  chi_txsnp_flit;
  logic         chi_txsnp_lcrdv;
  logic         chi_txrsp_flitv;
  logic [39:0]  chi_txrsp_flit;
  logic         chi_txrsp_lcrdv;
  logic         chi_txdat_flitv;
  logic [308:0] chi_txdat_flit;
  logic         chi_txdat_lcrdv;
  logic         chi_rx_linkactivereq;
  logic         chi_rx_linkactiveack;
  logic         chi_tx_linkactivereq;
  logic         chi_tx_linkactiveack;

  logic         cxl_d2h_req_valid;
  logic         cxl_d2h_req_ready;
  logic [4:0]   cxl_d2h_req_opcode;
  logic [11:0]  cxl_d2h_req_cqid;
  logic [45:0]  cxl_d2h_req_address;
  logic         cxl_d2h_rsp_valid;
  logic         cxl_d2h_rsp_ready;
  logic [4:0]   cxl_d2h_rsp_opcode;
  logic [11:0]  cxl_d2h_rsp_uqid;
  logic         cxl_d2h_data_valid;
  logic         cxl_d2h_data_ready;
  logic [11:0]  cxl_d2h_data_uqid;
  logic         cxl_d2h_data_chunk;
  logic         cxl_d2h_data_bogus;
  logic         cxl_d2h_data_poison;
  logic [255:0] cxl_d2h_data_data;
  logic         cxl_h2d_req_valid;
  logic         cxl_h2d_req_ready;
  logic [2:0]   cxl_h2d_req_opcode;
  logic [45:0]  cxl_h2d_req_address;
  logic [11:0]  cxl_h2d_req_uqid;
  logic         cxl_h2d_rsp_valid;
  logic         cxl_h2d_rsp_ready;
  logic [3:0]   cxl_h2d_rsp_opcode;
  logic [11:0]  cxl_h2d_rsp_rspdata;
  logic [11:0]  cxl_h2d_rsp_cqid;
  logic         cxl_h2d_data_valid;
  logic         cxl_h2d_data_ready;
  logic [11:0]  cxl_h2d_data_cqid;
  logic         cxl_h2d_data_chunk;
  logic         cxl_h2d_data_goerr;
  logic         cxl_h2d_data_poison;
  logic [255:0] cxl_h2d_data_data;

  logic         s_axi_aw_valid;
  logic         s_axi_aw_ready;
  logic [11:0]  s_axi_aw_addr;
  logic         s_axi_w_valid;
  logic         s_axi_w_ready;
  logic [31:0]  s_axi_w_data;
  logic [3:0]   s_axi_w_strb;
  logic         s_axi_b_valid;
  logic         s_axi_b_ready;
  logic [1:0]   s_axi_b_resp;
  logic         s_axi_ar_valid;
  logic         s_axi_ar_ready;
  logic [11:0]  s_axi_ar_addr;
  logic         s_axi_r_valid;
  logic         s_axi_r_ready;
  logic [31:0]  s_axi_r_data;
  logic [1:0]   s_axi_r_resp;

  // DESIGN
  anole_cxb dut (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (rst_n),
    .axi_rst_n            (axi_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .chi_rxreq_flitv      (chi_rxreq_flitv),
    .chi_rxreq_flit       (chi_rxreq_flit),
    .chi_rxreq_lcrdv      (chi_rxreq_lcrdv),
    .chi_rxrsp_flitv      (chi_rxrsp_flitv),
    .chi_rxrsp_flit       (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv      (chi_rxrsp_lcrdv),
    .chi_rxdat_flitv      (chi_rxdat_flitv),
    .chi_rxdat_flit       (chi_rxdat_flit),
    .chi_rxdat_lcrdv      (chi_rxdat_lcrdv),
    .chi_txsnp_flitv      (chi_txsnp_flitv),
    .chi_txsnp_flit       (chi_txsnp_flit),
    .chi_txsnp_lcrdv      (chi_txsnp_lcrdv),
    .chi_txrsp_flitv      (chi_txrsp_flitv),
    .chi_txrsp_flit       (chi_txrsp_flit),
    .chi_txrsp_lcrdv      (chi_txrsp_lcrdv),
    .chi_txdat_flitv      (chi_txdat_flitv),
    .chi_txdat_flit       (chi_txdat_flit),
    .chi_txdat_lcrdv      (chi_txdat_lcrdv),
    .chi_rx_linkactivereq (chi_rx_linkactivereq),
    .chi_rx_linkactiveack (chi_rx_linkactiveack),
    .chi_tx_linkactivereq (chi_tx_linkactivereq),
    .chi_tx_linkactiveack (chi_tx_linkactiveack),
    .cxl_d2h_req_valid    (cxl_d2h_req_valid),
    .cxl_d2h_req_ready    (cxl_d2h_req_ready),
    .cxl_d2h_req_opcode   (cxl_d2h_req_opcode),
    .cxl_d2h_req_cqid     (cxl_d2h_req_cqid),
    .cxl_d2h_req_address  (cxl_d2h_req_address),
    .cxl_d2h_rsp_valid    (cxl_d2h_rsp_valid),
    .cxl_d2h_rsp_ready    (cxl_d2h_rsp_ready),
    .cxl_d2h_rsp_opcode   (cxl_d2h_rsp_opcode),
    .cxl_d2h_rsp_uqid     (cxl_d2h_rsp_uqid),
    .cxl_d2h_data_valid   (cxl_d2h_data_valid),
    .cxl_d2h_data_ready   (cxl_d2h_data_ready),
    .cxl_d2h_data_uqid    (cxl_d2h_data_uqid),
    .cxl_d2h_data_chunk   (cxl_d2h_data_chunk),
    .cxl_d2h_data_bogus   (cxl_d2h_data_bogus),
    .cxl_d2h_data_poison  (cxl_d2h_data_poison),
    .cxl_d2h_data_data    (cxl_d2h_data_data),
    .cxl_h2d_req_valid    (cxl_h2d_req_valid),
    .cxl_h2d_req_ready    (cxl_h2d_req_ready),
    .cxl_h2d_req_opcode   (cxl_h2d_req_opcode),
    .cxl_h2d_req_address  (cxl_h2d_req_address),
    .cxl_h2d_req_uqid     (cxl_h2d_req_uqid),
    .cxl_h2d_rsp_valid    (cxl_h2d_rsp_valid),
    .cxl_h2d_rsp_ready    (cxl_h2d_rsp_ready),
    .cxl_h2d_rsp_opcode   (cxl_h2d_rsp_opcode),
    .cxl_h2d_rsp_rspdata  (cxl_h2d_rsp_rspdata),
    .cxl_h2d_rsp_cqid     (cxl_h2d_rsp_cqid),
    .cxl_h2d_data_valid   (cxl_h2d_data_valid),
    .cxl_h2d_data_ready   (cxl_h2d_data_ready),
    .cxl_h2d_data_cqid    (cxl_h2d_data_cqid),
    .cxl_h2d_data_chunk   (cxl_h2d_data_chunk),
    .cxl_h2d_data_goerr   (cxl_h2d_data_goerr),
    .cxl_h2d_data_poison  (cxl_h2d_data_poison),
    .cxl_h2d_data_data    (cxl_h2d_data_data),
    .s_axi_aw_valid       (s_axi_aw_valid),
    .s_axi_aw_ready       (s_axi_aw_ready),
    .s_axi_aw_addr        (s_axi_aw_addr),
    .s_axi_w_valid        (s_axi_w_valid),
    .s_axi_w_ready        (s_axi_w_ready),
    .s_axi_w_data         (s_axi_w_data),
    .s_axi_w_strb         (s_axi_w_strb),
    .s_axi_b_valid        (s_axi_b_valid),
    .s_axi_b_ready        (s_axi_b_ready),
    .s_axi_b_resp         (s_axi_b_resp),
    .s_axi_ar_valid       (s_axi_ar_valid),
    .s_axi_ar_ready       (s_axi_ar_ready),
    .s_axi_ar_addr        (s_axi_ar_addr),
    .s_axi_r_valid        (s_axi_r_valid),
    .s_axi_r_ready        (s_axi_r_ready),
    .s_axi_r_data         (s_axi_r_data),
    .s_axi_r_resp         (s_axi_r_resp)
  );

  // PEERS
  cxb_tb_mesh mesh (
    .clk                  (clk),
    .chi_rxreq_flitv      (chi_rxreq_flitv),
    .chi_rxreq_flit       (chi_rxreq_flit),
    .chi_rxreq_lcrdv      (chi_rxreq_lcrdv),
    .chi_rxrsp_flitv      (chi_rxrsp_flitv),
    .chi_rxrsp_flit       (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv      (chi_rxrsp_lcrdv),
    .chi_rxdat_flitv      (chi_rxdat_flitv),
    .chi_rxdat_flit       (chi_rxdat_flit),
    .chi_rxdat_lcrdv      (chi_rxdat_lcrdv),
    .chi_txsnp_flitv      (chi_txsnp_flitv),
    .chi_txsnp_flit       (chi_txsnp_flit),
    .chi_txsnp_lcrdv      (chi_txsnp_lcrdv),
    .chi_txrsp_flitv      (chi_txrsp_flitv),
    .chi_txrsp_flit       (chi_txrsp_flit),
    .chi_txrsp_lcrdv      (chi_txrsp_lcrdv),
    .chi_txdat_flitv      (chi_txdat_flitv),
    .chi_txdat_flit       (chi_txdat_flit),
    .chi_txdat_lcrdv      (chi_txdat_lcrdv),
    .chi_rx_linkactivereq (chi_rx_linkactivereq),
    .chi_rx_linkactiveack (chi_rx_linkactiveack),
    .chi_tx_linkactivereq (chi_tx_linkactivereq),
    .chi_tx_linkactiveack (chi_tx_linkactiveack)
  );

  cxb_tb_host host (
    .clk                  (clk),
    .cxl_d2h_req_valid    (cxl_d2h_req_valid),
    .cxl_d2h_req_ready    (cxl_d2h_req_ready),
    .cxl_d2h_req_opcode   (cxl_d2h_req_opcode),
    .cxl_d2h_req_cqid     (cxl_d2h_req_cqid),
    .cxl_d2h_req_address  (cxl_d2h_req_address),
    .cxl_d2h_rsp_valid    (cxl_d2h_rsp_valid),
    .cxl_d2h_rsp_ready    (cxl_d2h_rsp_ready),
    .cxl_d2h_rsp_opcode   (cxl_d2h_rsp_opcode),
    .cxl_d2h_rsp_uqid     (cxl_d2h_rsp_uqid),
    .cxl_d2h_data_valid   (cxl_d2h_data_valid),
    .cxl_d2h_data_ready   (cxl_d2h_data_ready),
    .cxl_d2h_data_uqid    (cxl_d2h_data_uqid),
    .cxl_d2h_data_chunk   (cxl_d2h_data_chunk),
    .cxl_d2h_data_bogus   (cxl_d2h_data_bogus),
    .cxl_d2h_data_poison  (cxl_d2h_data_poison),
    .cxl_d2h_data_data    (cxl_d2h_data_data),
    .cxl_h2d_req_valid    (cxl_h2d_req_valid),
    .cxl_h2d_req_ready    (cxl_h2d_req_ready),
    .cxl_h2d_req_opcode   (cxl_h2d_req_opcode),
    .cxl_h2d_req_address  (cxl_h2d_req_address),
    .cxl_h2d_req_uqid     (cxl_h2d_req_uqid),
    .cxl_h2d_rsp_valid    (cxl_h2d_rsp_valid),
    .cxl_h2d_rsp_ready    (cxl_h2d_rsp_ready),
    .cxl_h2d_rsp_opcode   (cxl_h2d_rsp_opcode),
    .cxl_h2d_rsp_rspdata  (cxl_h2d_rsp_rspdata),
    .cxl_h2d_rsp_cqid     (cxl_h2d_rsp_cqid),
    .cxl_h2d_data_valid   (cxl_h2d_data_valid),
    .cxl_h2d_data_ready   (cxl_h2d_data_ready),
    .cxl_h2d_data_cqid    (cxl_h2d_data_cqid),
    .cxl_h2d_data_chunk   (cxl_h2d_data_chunk),
    .cxl_h2d_data_goerr   (cxl_h2d_data_goerr),
    .cxl_h2d_data_poison  (cxl_h2d_data_poison),
    .cxl_h2d_data_data    (cxl_h2d_data_data)
  );

  cxb_tb_axil axil (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .s_axi_aw_valid (s_axi_aw_valid),
    .s_axi_aw_ready (s_axi_aw_ready),
    .s_axi_aw_addr  (s_axi_aw_addr),
    .s_axi_w_valid  (s_axi_w_valid),
    .s_axi_w_ready  (s_axi_w_ready),
    .s_axi_w_data   (s_axi_w_data),
    .s_axi_w_strb   (s_axi_w_strb),
    .s_axi_b_valid  (s_axi_b_valid),
    .s_axi_b_ready  (s_axi_b_ready),
    .s_axi_b_resp   (s_axi_b_resp),
    .s_axi_ar_valid (s_axi_ar_valid),
    .s_axi_ar_ready (s_axi_ar_ready),
    .s_axi_ar_addr  (s_axi_ar_addr),
    .s_axi_r_valid  (s_axi_r_valid),
    .s_axi_r_ready  (s_axi_r_ready),
    .s_axi_r_data   (s_axi_r_data),
    .s_axi_r_resp   (s_axi_r_resp)
  );

  // OUTPUTS FROM FLOPS
  // Every output must hold from just after a rising clk edge until the next
  // one, whatever the bench drives at the falling edge in between. The clock
  // process takes both samples, just before each edge, because two more
  // time steps a cycle slowed every run by about a sixth.
  logic [1023:0] outputs_early;

  function automatic logic [1023:0] output_snapshot();
    return 1024'({scan_out, chi_rxreq_lcrdv, chi_rxrsp_lcrdv, chi_rxdat_lcrdv, chi_txsnp_flitv,
                  chi_txsnp_flit, chi_txrsp_flitv, chi_txrsp_flit, chi_txdat_flitv, chi_txdat_flit,
                  chi_rx_linkactiveack, chi_tx_linkactivereq, cxl_d2h_req_valid, cxl_d2h_req_opcode,
                  cxl_d2h_req_cqid, cxl_d2h_req_address, cxl_d2h_rsp_valid, cxl_d2h_rsp_opcode,
                  cxl_d2h_rsp_uqid, cxl_d2h_data_valid, cxl_d2h_data_uqid, cxl_d2h_data_chunk,
                  cxl_d2h_data_bogus, cxl_d2h_data_poison, cxl_d2h_data_data, cxl_h2d_req_ready,
                  cxl_h2d_rsp_ready, cxl_h2d_data_ready, s_axi_aw_ready, s_axi_w_ready,
                  s_axi_b_valid, s_axi_b_resp, s_axi_ar_ready, s_axi_r_valid, s_axi_r_data,
                  s_axi_r_resp});
  endfunction

  function automatic void check_outputs_held();
    if (rst_n && axi_rst_n && cycle > 4 && output_snapshot() != outputs_early)
      fail($sformatf("outputs changed between clock edges (bits %0h)", output_snapshot() ^ outputs_early));
  endfunction

  // PORTS IN RESET
  // Judged just before every rising edge from time 0, so a flop that powers
  // up set counts until an edge under reset has cleared it. The CHI and CXL
  // handshake outputs are judged from the cycle in which rst_n falls, in
  // either mode, because their gates act without a clock edge. A core reset
  // lowers the AXI4-Lite readies through their flops, so they are not judged
  // in the first 4 cycles after it, nor the AXI4-Lite outputs in the first 6
  // after an axi_rst_n asserted in mid-run.
  longint unsigned axi_reset_asserted_cycle = 0;
  bit reset_ports_reported = 0;

  function automatic string core_ports_offered();
    string offered;
    offered = "";
    if (chi_rxreq_lcrdv) offered = {offered, " chi_rxreq_lcrdv"};
    if (chi_rxrsp_lcrdv) offered = {offered, " chi_rxrsp_lcrdv"};
    if (chi_rxdat_lcrdv) offered = {offered, " chi_rxdat_lcrdv"};
    if (chi_rx_linkactiveack) offered = {offered, " chi_rx_linkactiveack"};
    if (chi_tx_linkactivereq) offered = {offered, " chi_tx_linkactivereq"};
    if (chi_txsnp_flitv) offered = {offered, " chi_txsnp_flitv"};
    if (chi_txrsp_flitv) offered = {offered, " chi_txrsp_flitv"};
    if (chi_txdat_flitv) offered = {offered, " chi_txdat_flitv"};
    if (cxl_d2h_req_valid) offered = {offered, " cxl_d2h_req_valid"};
    if (cxl_d2h_rsp_valid) offered = {offered, " cxl_d2h_rsp_valid"};
    if (cxl_d2h_data_valid) offered = {offered, " cxl_d2h_data_valid"};
    if (cxl_h2d_req_ready) offered = {offered, " cxl_h2d_req_ready"};
    if (cxl_h2d_rsp_ready) offered = {offered, " cxl_h2d_rsp_ready"};
    if (cxl_h2d_data_ready) offered = {offered, " cxl_h2d_data_ready"};
    return offered;
  endfunction

  function automatic void check_ports_in_reset();
    bit core_settled;
    bit axi_quiet;
    string offered;
    core_settled = core_in_reset && (reset_asserted_cycle == 0 || cycle > reset_asserted_cycle + 4);
    axi_quiet = axil.axi_in_reset && (axi_reset_asserted_cycle == 0 || cycle > axi_reset_asserted_cycle + 6);
    offered = "";
    if (core_in_reset) offered = core_ports_offered();

    // The registers are in the core domain, so either reset closes the
    // AXI4-Lite port. An access taken before a core reset is still answered.
    if (core_settled || axi_quiet) begin
      if (s_axi_aw_ready) offered = {offered, " s_axi_aw_ready"};
      if (s_axi_w_ready) offered = {offered, " s_axi_w_ready"};
      if (s_axi_ar_ready) offered = {offered, " s_axi_ar_ready"};
    end
    if (axi_quiet) begin
      if (s_axi_b_valid) offered = {offered, " s_axi_b_valid"};
      if (s_axi_r_valid) offered = {offered, " s_axi_r_valid"};
    end

    if (offered.len() > 0 && !reset_ports_reported) begin
      fail($sformatf("offered or accepted while its domain is in reset:%s", offered));
      reset_ports_reported = 1;
    end
    if (!core_in_reset && !axil.axi_in_reset) reset_ports_reported = 0;
  endfunction

  // CLOCK
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (period_ns <= 0.0) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      check_outputs_held();
      check_ports_in_reset();
      clk = 1;
      axi_clk = ~axi_clk;
      cycle++;
      #(period_ns / 2.0);
      outputs_early = output_snapshot();
      clk = 0;
    end
  end

  // CHANNEL USE
  // Transfers at the ports, LCrdReturn flits included, and the cycles in
  // which a CXL valid waited for its ready
  localparam int CHANNELS = 12;
  localparam string CHANNEL_NAMES [CHANNELS] = '{"RXREQ", "RXRSP", "RXDAT", "TXSNP", "TXRSP", "TXDAT",
                                                 "D2H request", "D2H response", "D2H data",
                                                 "H2D request", "H2D response", "H2D data"};
  longint unsigned channel_flits [CHANNELS] = '{default: 0};
  longint unsigned channel_held [CHANNELS] = '{default: 0};

  always @(posedge clk) begin
    channel_flits[0] += longint'(chi_rxreq_flitv);
    channel_flits[1] += longint'(chi_rxrsp_flitv);
    channel_flits[2] += longint'(chi_rxdat_flitv);
    channel_flits[3] += longint'(chi_txsnp_flitv);
    channel_flits[4] += longint'(chi_txrsp_flitv);
    channel_flits[5] += longint'(chi_txdat_flitv);
    channel_flits[6] += longint'(cxl_d2h_req_valid && cxl_d2h_req_ready);
    channel_flits[7] += longint'(cxl_d2h_rsp_valid && cxl_d2h_rsp_ready);
    channel_flits[8] += longint'(cxl_d2h_data_valid && cxl_d2h_data_ready);
    channel_flits[9] += longint'(cxl_h2d_req_valid && cxl_h2d_req_ready);
    channel_flits[10] += longint'(cxl_h2d_rsp_valid && cxl_h2d_rsp_ready);
    channel_flits[11] += longint'(cxl_h2d_data_valid && cxl_h2d_data_ready);
    channel_held[6] += longint'(cxl_d2h_req_valid && !cxl_d2h_req_ready);
    channel_held[7] += longint'(cxl_d2h_rsp_valid && !cxl_d2h_rsp_ready);
    channel_held[8] += longint'(cxl_d2h_data_valid && !cxl_d2h_data_ready);
    channel_held[9] += longint'(cxl_h2d_req_valid && !cxl_h2d_req_ready);
    channel_held[10] += longint'(cxl_h2d_rsp_valid && !cxl_h2d_rsp_ready);
    channel_held[11] += longint'(cxl_h2d_data_valid && !cxl_h2d_data_ready);
  end

  // RUN CONTROL
  string test_name = "workload";
  longint unsigned cycle_limit = 200000;
  longint unsigned next_tag = 64'h100;
  int next_requester = 0;
  bit finishing = 0;

  task automatic report_and_finish();
    if (finishing) return;
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("requests %0d, snoops %0d, D2H beats %0d, H2D beats %0d, host stores %0d, device stores %0d",
             count_req_flits, count_snoops, count_d2h_beats, count_h2d_beats, host_store_count,
             device_store_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog and request deadlines
  initial begin
    int oldest;
    int oldest_snoop;
    oldest = 0;
    oldest_snoop = 0;
    forever begin
      @(negedge clk);
      check_flip_deadline();
      foreach (deadline_snoops[index]) begin
        int id;
        id = deadline_snoops[index];
        if (!snoops[id].forwarded && !snoops[id].done && !snoops[id].late &&
            cycle > snoops[id].h2d_cycle + longint'(snoops[id].deadline)) begin
          fail($sformatf("time-out: snoop UQID %03h on line %s has not reached the mesh %0d cycles after it was accepted",
                         snoops[id].uqid, line_name(snoops[id].line), snoops[id].deadline));
          snoops[id].late = 1;
        end
      end
      foreach (deadline_requests[index]) begin
        int id;
        id = deadline_requests[index];
        if (!requests[id].done && !requests[id].late &&
            cycle > requests[id].port_cycle + longint'(requests[id].deadline)) begin
          fail($sformatf("time-out: request of requester %0d TxnID %02h on line %s has not completed %0d cycles after it was sent, CompData beats %02b",
                         requests[id].rn, requests[id].txn, line_name(requests[id].line),
                         requests[id].deadline, requests[id].beats));
          requests[id].late = 1;
        end
      end
      if (error_count >= error_limit) begin
        $display("stopping after %0d failed checks", error_count);
        report_and_finish();
      end
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run still going at cycle %0d", cycle));
        report_and_finish();
      end
      if (cycle % 256 == 0) begin
        while (oldest < requests.size() && requests[oldest].done) oldest++;
        for (int id = oldest; id < requests.size() && id < oldest + 2048; id++) begin
          if (!requests[id].done && cycle > requests[id].port_cycle + request_deadline) begin
            fail($sformatf("request %0d (requester %0d TxnID %02h opcode %02h line %s) open since cycle %0d, D2H %0d at %0d with CQID %03h, host answer %0d at %0d, CompData beats %02b, copy-back %0d, D2H beats %02b",
                           id, requests[id].rn, requests[id].txn, requests[id].op,
                           line_name(requests[id].line), requests[id].port_cycle, requests[id].d2h_seen,
                           requests[id].d2h_cycle, requests[id].cqid, requests[id].answered,
                           requests[id].go_cycle, requests[id].beats, requests[id].copyback_sent,
                           requests[id].d2h_beats));
            requests[id].done = 1;
          end
        end
        while (oldest_snoop < snoops.size() && snoops[oldest_snoop].done) oldest_snoop++;
        for (int id = oldest_snoop; id < snoops.size() && id < oldest_snoop + 2048; id++) begin
          if (!snoops[id].done && !snoops[id].late && cycle > snoops[id].h2d_cycle + request_deadline) begin
            fail($sformatf("snoop UQID %03h (op %0d line %s) open since cycle %0d, forwarded %0d at %0d, mesh answered %0d, D2H response %0d",
                           snoops[id].uqid, snoops[id].op, line_name(snoops[id].line), snoops[id].h2d_cycle,
                           snoops[id].forwarded, snoops[id].txsnp_cycle, snoops[id].answered,
                           snoops[id].response_seen));
            snoops[id].late = 1;
          end
        end
      end
    end
  end

  // progress lines for bring-up
  initial begin
    if ($test$plusargs("progress"))
      forever begin
        wait_cycles(100);
        $display("progress %0d: req %0d snp %0d d2h %0d h2d %0d open %0d/%0d mesh req %0d rsp %0d dat %0d credits %0d %0d %0d host rsp %0d data %0d",
                 cycle, count_req_flits, count_snoops, count_d2h_beats, count_h2d_beats,
                 outstanding_requests, outstanding_snoops, mesh.request_queue.size(),
                 mesh.response_queue.size() > 0 ? int'(mesh.response_queue[0].due) : -1, mesh.data_queue.size(), mesh.rx_credits[0],
                 mesh.rx_credits[1], mesh.rx_credits[2], host.rsp_queue.size(), host.data_queue.size());
        $display("  outbound credits held by the slice %0d %0d %0d, flits %0d %0d %0d, links rx %0d/%0d tx %0d/%0d",
                 mesh.tx_granted[0], mesh.tx_granted[1], mesh.tx_granted[2], mesh.tx_flits[0],
                 mesh.tx_flits[1], mesh.tx_flits[2], mesh.rx_request, chi_rx_linkactiveack,
                 chi_tx_linkactivereq, mesh.tx_ack);
        if (host.data_queue.size() > 0 && request_by_cqid.exists(host.data_queue[0].cqid)) begin
          request_t record;
          record = requests[request_by_cqid[host.data_queue[0].cqid]];
          $display("  data head CQID %03h chunk %0d: opcode %02h line %s answered %0d GO cycle %0d D2H cycle %0d",
                   host.data_queue[0].cqid, host.data_queue[0].chunk, record.op, line_name(record.line),
                   record.answered, record.go_cycle, record.d2h_cycle);
        end
      end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic longint unsigned fresh_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic bit requests_waiting_for(int rn);
    foreach (mesh.request_queue[index])
      if (mesh.request_queue[index].rn == rn) return 1;
    return 0;
  endfunction

  function automatic int pick_requester();
    next_requester = (next_requester + 1) % REQUESTERS;
    return next_requester;
  endfunction

  // RESETS

  task automatic wait_links(int limit = 400);
    longint unsigned start;
    start = cycle;
    while (!(mesh.rx_request && chi_rx_linkactiveack && chi_tx_linkactivereq && mesh.tx_ack)) begin
      @(negedge clk);
      if (cycle > start + longint'(limit)) begin
        fail("CHI links did not come up");
        return;
      end
    end
  endtask

  function automatic void core_defaults();
    node_id = 7'h00;
    snoop_target = 7'h00;
    devmem_register = 32'h0;
    for (int word = 0; word < 256; word++) bias_words[word] = 32'h0;
    for (int channel = 0; channel < 3; channel++) credit_setting[channel] = 4'd8;
  endfunction

  function automatic void clear_counts();
    count_req_flits = 0;
    count_snoops = 0;
    count_go_err = 0;
    count_nderr = 0;
    count_goerr_beats = 0;
    count_flips = 0;
    count_drops = 0;
  endfunction

  task automatic sweep_wait();
    repeat (SWEEP_CYCLES) @(negedge clk);
    core_in_reset = 0;
    quiet_until = cycle + QUIET_CYCLES;
    host.ready_check_from = cycle + 16;
  endtask

  // no request enters the pipeline for RESET_QUIET_CYCLES after the sweep
  task automatic wait_quiet();
    while (cycle < quiet_until + 8) @(negedge clk);
  endtask

  task automatic power_up(bit configure = 1);
    core_defaults();
    rst_n = 0;
    axi_rst_n = 0;
    core_in_reset = 1;
    axil.axi_in_reset = 1;
    reset_asserted_cycle = 0;
    wait_cycles(8);
    rst_n = 1;
    axi_rst_n = 1;
    axil.axi_in_reset = 0;
    axil.axi_reset_cycle = cycle;
    reset_released_cycle = cycle;
    sweep_wait();
    wait_links();
    if (configure) begin
      axil.write(REG_NODE, {9'h0, SNOOP_TARGET, 9'h0, NODE_ID});
      axil.write(REG_REQ_COUNT, 32'hFFFFFFFF);
    end
    clear_counts();
    wait_quiet();
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    $display("core reset at cycle %0d, test_mode %0d, active before it:%s", cycle, test_mode,
             core_ports_offered());
    rst_n = 0;
    core_in_reset = 1;
    reset_asserted_cycle = cycle;

    // The port gates act without a clock edge, so the ports are judged again
    // a quarter period after the fall as well as before the next edge.
    fork
      begin
        #(period_ns / 4.0);
        check_ports_in_reset();
      end
    join_none
    host.ready_check_from = 0;
    abandon_all();
    mesh.drop_transactions();
    host.abandon();
    clear_counts();
    core_defaults();
    wait_cycles(length);
    rst_n = 1;
    reset_released_cycle = cycle;
    sweep_wait();
  endtask

  task automatic axi_reset(int length);
    @(negedge clk);
    axi_rst_n = 0;
    axil.axi_in_reset = 1;
    axi_reset_asserted_cycle = cycle;
    wait_cycles(length);
    @(negedge clk);
    while (!axi_clk) @(negedge clk);
    axi_rst_n = 1;
    axil.axi_in_reset = 0;
    axil.axi_reset_cycle = cycle;
  endtask

  // DRAIN AND END OF RUN

  // A running flip sends its lines until its last GO, so the limit counts only
  // cycles without one. The flip has its own bound in the watchdog.
  task automatic drain(int limit = 5000);
    longint unsigned start;
    start = cycle;
    while (outstanding_requests > 0 || outstanding_snoops > 0 || mesh.requests_waiting() > 0 ||
           mesh.response_queue.size() > 0 || mesh.data_queue.size() > 0 || !host.idle() ||
           flip_by_cqid.size() > 0) begin
      @(negedge clk);
      if (flip_running() && !flip_late) start = cycle;
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("traffic did not drain: %0d requests, %0d snoops and %0d sequencer lines open",
                       outstanding_requests, outstanding_snoops, flip_by_cqid.size()));
        begin
          int shown;
          shown = 0;
          foreach (requests[id])
            if (!requests[id].done && shown < 12) begin
              shown++;
              $display("  open request %0d: requester %0d TxnID %02h opcode %02h line %s d2h %0d answered %0d beats %02b copy-back %0d D2H beats %02b",
                       id, requests[id].rn, requests[id].txn, requests[id].op,
                       line_name(requests[id].line), requests[id].d2h_seen, requests[id].answered,
                       requests[id].beats, requests[id].copyback_sent, requests[id].d2h_beats);
            end
          shown = 0;
          foreach (snoops[id])
            if (!snoops[id].done && shown < 12) begin
              shown++;
              $display("  open snoop UQID %03h op %0d line %s forwarded %0d answered %0d response %0d",
                       snoops[id].uqid, snoops[id].op, line_name(snoops[id].line),
                       snoops[id].forwarded, snoops[id].answered, snoops[id].response_seen);
            end
        end
        return;
      end
    end
  endtask

  task automatic check_credits();
    wait_cycles(40);
    for (int channel = 0; channel < 3; channel++)
      if (mesh.rx_credits[channel] != int'(credit_setting[channel]))
        fail($sformatf("mesh holds %0d credits on inbound channel %0d after traffic, CREDITS is %0d",
                       mesh.rx_credits[channel], channel, credit_setting[channel]));
  endtask

  // OUTBOUND CREDITS AFTER A DRAIN
  // The slice must again hold every TXSNP, TXRSP and TXDAT credit that the
  // mesh has granted. Its counters are not visible, so the mesh stops
  // granting on one channel, the bench offers more work for that channel
  // than the credits held, and exactly as many flits must come out as the
  // mesh has granted. The request path goes last, because a held TXRSP can
  // stop it.
  localparam string OUTBOUND_NAMES [3] = '{"TXSNP", "TXRSP", "TXDAT"};

  task automatic count_outbound_flits(int channel);
    longint unsigned tag;
    longint unsigned start;
    longint unsigned first;
    int granted;
    int work;
    int sent;

    mesh.hold_until[channel] = 0;
    start = cycle;
    while ((mesh.tx_busy[channel] > 0 || mesh.tx_granted[channel] < mesh.pool[channel]) && cycle < start + 100)
      @(negedge clk);
    granted = mesh.tx_granted[channel];
    if (granted != mesh.pool[channel]) begin
      fail($sformatf("bench error: the mesh holds back %0d of %0d %s credits after a drain",
                     mesh.pool[channel] - granted, mesh.pool[channel], OUTBOUND_NAMES[channel]));
      return;
    end
    mesh.hold_until[channel] = cycle + 100000;
    first = mesh.tx_flits[channel];
    tag = fresh_tag();
    next_tag += 2;
    work = granted + 2;
    case (channel)
      0: for (int index = 0; index < work; index++)
        host.send_snoop(SNP_DATA, line_of(slice_address(tag, index)));
      1: for (int index = 0; index < work; index++)
        void'(mesh.send(pick_requester(), 6'h3F, slice_address(tag, index), 1'b0));
      default: for (int index = 0; index < work / 2 + 1; index++)
        void'(mesh.send(pick_requester(), READ_ONCE, slice_address(tag, index), 1'b0));
    endcase
    wait_cycles(host.round_trip + 60);
    sent = int'(mesh.tx_flits[channel] - first);
    if (sent != granted)
      fail($sformatf("%s: %0d flits sent against %0d credits granted, after a drain and with grants stopped",
                     OUTBOUND_NAMES[channel], sent, granted));
    mesh.hold_until[channel] = 0;
    drain();
  endtask

  task automatic check_outbound_credits();
    int round_trip;
    bit directed;
    round_trip = host.round_trip;
    directed = host.directed;
    host.round_trip = 20;
    host.directed = 0;
    count_outbound_flits(0);
    count_outbound_flits(2);
    count_outbound_flits(1);
    host.round_trip = round_trip;
    host.directed = directed;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    axil.read(REG_REQ_COUNT, value);
    if (value != 32'(count_req_flits))
      fail($sformatf("REQ_COUNT %0d, %0d requests sent", value, count_req_flits));
    axil.read(REG_SNP_COUNT, value);
    if (value != 32'(count_snoops))
      fail($sformatf("SNP_COUNT %0d, %0d snoops sent", value, count_snoops));
    axil.read(REG_DROP_COUNT, value);
    if (value != 32'(count_drops))
      fail($sformatf("DROP_COUNT %0d, %0d stray messages sent", value, count_drops));
    axil.read(REG_FLIP_COUNT, value);
    if (value != 32'(count_flips))
      fail($sformatf("FLIP_COUNT %0d, %0d flips answered", value, count_flips));
    axil.read(REG_ERROR_COUNT, value);
    if (value != 32'(count_go_err + count_nderr + count_goerr_beats))
      fail($sformatf("ERROR_COUNT %0d, expected %0d GO-Err, %0d goerr beats and %0d NDERR", value,
                     count_go_err, count_goerr_beats, count_nderr));
    axil.read(REG_REPLAY_COUNT, value);
    $display("REPLAY_COUNT %0d", value);
    axil.read(REG_STALL_COUNT, value);
    $display("STALL_COUNT %0d", value);
    axil.read(REG_CTX_STALL_COUNT, value);
    $display("CTX_STALL_COUNT %0d", value);
    axil.read(REG_STATUS, value);
    if (value[2:0] != 3'b001 || value[13:8] != 0 || value[21:16] != 0 || value[29:24] != 0)
      fail($sformatf("STATUS %08h when idle", value));
  endtask

  // Bits 1 and 2 are compared only where the bench's own view holds for the
  // whole read. The slice ends a flip a few cycles after the last GO that
  // the host sends, and the quiet period a few cycles after quiet_until.
  task automatic check_status(string when);
    logic [31:0] value;
    longint unsigned issued;
    bit flip_before;
    bit quiet_before;
    issued = cycle;
    flip_before = flip_running();
    quiet_before = cycle + 16 < quiet_until;
    axil.read(REG_STATUS, value);
    if (!value[0]) fail($sformatf("STATUS %08h %s: core ready is clear", value, when));
    if (flip_before && flip_running() && !value[1])
      fail($sformatf("STATUS %08h %s: no flip in progress while the flip of granule %04h runs", value,
                     when, flip_granule));
    if (!flip_before && !flip_running() && issued > flip_done_cycle + 16 && value[1])
      fail($sformatf("STATUS %08h %s: flip in progress, but the last flip ended at cycle %0d", value,
                     when, flip_done_cycle));
    if (quiet_before && cycle < quiet_until && !value[2])
      fail($sformatf("STATUS %08h %s: no quiet period %0d cycles before it ends", value, when,
                     quiet_until - cycle));
    if (issued > quiet_until + 64 && value[2])
      fail($sformatf("STATUS %08h %s: quiet period %0d cycles after it should have ended", value, when,
                     issued - quiet_until));
    $display("STATUS %08h %s", value, when);
  endtask

  // A failed flip also runs to its last line, and the slice takes no other
  // flip until then.
  task automatic wait_flip_end();
    while (flip_running() && !(flip_late && cycle > flip_deadline() + 16)) @(negedge clk);
  endtask

  task automatic finish_run(bit counters = 1);
    drain();
    check_outbound_credits();
    check_credits();
    if (counters) check_counters();
    report_and_finish();
  endtask

  // TRAFFIC

  task automatic send_when_room(int rn, logic [5:0] op, logic [51:0] address, logic eca);
    while (mesh.requests_waiting() >= 4) @(negedge clk);
    void'(mesh.send(rn, op, address, eca));
  endtask

  task automatic snoop_when_room(logic [2:0] op, line_t line);
    while (host.snoops_waiting() >= 4) @(negedge clk);
    host.send_snoop(op, line);
  endtask

  // Lines that the device owns dirty, ready for a writeback, as after an
  // earlier RdOwn and store.
  function automatic void preload_dirty(int rn, line_t line, longint unsigned seed);
    logic [511:0] value;
    value = make_value(seed);
    void'(memory_of(line));
    set_cache(rn, line, CACHE_UD, value);
    host_directory[line] = DIR_M;
    golden[line] = value;
  endfunction

  function automatic void preload_clean(int rn, line_t line, cache_state_t state);
    set_cache(rn, line, state, golden_of(line));
    if (state == CACHE_SC && directory_of(line) == DIR_I) host_directory[line] = DIR_S;
    if (state == CACHE_UC) host_directory[line] = DIR_E;
  endfunction

  // random traffic over a pool of lines, kept legal for the requester that sends it
  task automatic mixed_traffic(int count, int lines, int snoop_percent, int max_waiting = 4);
    line_t pool [$];
    longint unsigned tag;
    tag = fresh_tag();
    for (int index = 0; index < lines; index++)
      pool.push_back(line_of(slice_address(tag + longint'(index / 128), index % 128)));
    next_tag += longint'(lines / 128 + 1);
    for (int step = 0; step < count && !core_in_reset; step++) begin
      line_t line;
      int rn;
      cache_state_t state;
      int holders;
      bit busy;
      while (mesh.requests_waiting() >= max_waiting) @(negedge clk);
      line = pool[$urandom_range(lines - 1)];
      busy = pending_d2h.exists(line) || active_entry.exists(line);
      holders = 0;
      rn = -1;
      for (int other = 0; other < requester_count; other++)
        if (state_of(other, line) != CACHE_I) begin
          holders++;
          rn = other;
        end
      if ($urandom_range(99) < snoop_percent && !host.snoop_pending(line) &&
          !(host.pull_open.exists(line) && host.pull_open[line] > 0)) begin
        snoop_when_room(3'($urandom_range(1, 3)), line);
      end else if (!busy) begin
        if (rn >= 0 && holders == 1 && !released(rn, line) && $urandom_range(1) == 1) begin
          state = state_of(rn, line);
          if (state == CACHE_UD) void'(mesh.send(rn, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
          else void'(mesh.send(rn, EVICT, {line, 6'h0}, 1'b0));
        end else begin
          int reader;
          reader = pick_requester();
          if (state_of(reader, line) == CACHE_I && read_allowed(reader, line) && $urandom_range(2) != 0)
            void'(mesh.send(reader, $urandom_range(1) == 1 ? READ_SHARED : READ_UNIQUE, {line, 6'h0}, 1'b1));
          else if (state_of(reader, line) == CACHE_I && read_once_allowed(reader, line))
            void'(mesh.send(reader, READ_ONCE, {line, 6'h0}, 1'b0));
        end
      end
      @(negedge clk);
    end
  endtask

  // TESTS

  task automatic latency_probe(int probes);
    host.round_trip = 20;
    measure_latency = 1;
    for (int index = 0; index < probes; index++) begin
      line_t line;
      line = line_of(slice_address(fresh_tag(), index * 17 % 128));
      drain();
      wait_cycles(30);
      void'(mesh.send(pick_requester(), index % 2 == 0 ? READ_SHARED : READ_UNIQUE, {line, 6'h0}, 1'b1));
      drain();
      wait_cycles(30);
      host.send_snoop(3'(1 + index % 3), line_of(slice_address(fresh_tag(), index * 29 % 128)));
    end
    drain();
    measure_latency = 0;
    $display("FIGURE req_latency_cycles %0d", max_req_latency);
    $display("FIGURE snp_latency_cycles %0d", max_snp_latency);
    if (max_req_latency > 6) fail($sformatf("request latency %0d cycles, the bound is 6", max_req_latency));
    if (max_snp_latency > 6) fail($sformatf("snoop latency %0d cycles, the bound is 6", max_snp_latency));
    if (max_req_latency == 0 || max_snp_latency == 0) fail("latency probe measured nothing");
  endtask

  // FULL-RATE TRAFFIC
  // One slice's sequential lines step the set index. Reads alternate with
  // WriteBackFull at one request a cycle, beside one host snoop a cycle to
  // lines that no requester holds, so the mesh answers every snoop without
  // data. The workload's reads send no CompAck, so every channel carries at
  // most one flit a cycle. The coherent mix reads with CompAck, which shares
  // RXRSP with the snoop responses.
  task automatic full_rate_traffic(string prefix, bit coherent);
    int requests_total;
    longint unsigned read_tag;
    longint unsigned snoop_tag;
    longint unsigned start;
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned base [4];
    longint unsigned channel_base [CHANNELS];
    longint unsigned held_base [CHANNELS];
    real window_ns;
    real rates [4];
    real loads [CHANNELS];
    real waits [CHANNELS];
    int first;

    requests_total = 2600;
    host.round_trip = 400;
    read_tag = fresh_tag();
    next_tag += 64;
    snoop_tag = fresh_tag();
    next_tag += 64;
    for (int index = 1; index < requests_total; index += 2)
      preload_dirty(index % 16 + 16, line_of(slice_address(read_tag + longint'(index / 128), index % 128)),
                    longint'(index) * 7 + 3);
    start = cycle;
    window_start = start + 450;
    window_end = start + longint'(requests_total);
    first = requests.size();
    fork
      for (int index = 0; index < requests_total; index++) begin
        line_t line;
        line = line_of(slice_address(read_tag + longint'(index / 128), index % 128));
        while (mesh.requests_waiting() >= 4) @(negedge clk);
        if (index % 2 == 1)
          void'(mesh.send(index % 16 + 16, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
        else if (coherent)
          void'(mesh.send(index % 16, index % 4 == 0 ? READ_SHARED : READ_UNIQUE, {line, 6'h0}, 1'b1));
        else
          void'(mesh.send(index % 16, index % 4 == 0 ? READ_ONCE : READ_SHARED, {line, 6'h0}, 1'b0));
        @(negedge clk);
      end
      for (int index = 0; index < requests_total && !$test$plusargs("no_snoops"); index++) begin
        while (host.snoops_waiting() >= 4) @(negedge clk);
        host.send_snoop(3'(1 + index % 3),
                        line_of(slice_address(snoop_tag + longint'(index / 128), index % 128)));
        @(negedge clk);
      end
      begin
        while (cycle < window_start) @(negedge clk);
        base = '{count_req_flits, count_snoops, count_d2h_beats, count_h2d_beats};
        channel_base = channel_flits;
        held_base = channel_held;
        while (cycle < window_end) @(negedge clk);
        window_ns = real'(cycle - window_start) * period_ns;
        rates[0] = real'(count_req_flits - base[0]) / real'(cycle - window_start);
        rates[1] = real'(count_snoops - base[1]) / real'(cycle - window_start);
        rates[2] = real'(count_d2h_beats - base[2]) * 32.0 / window_ns;
        rates[3] = real'(count_h2d_beats - base[3]) * 32.0 / window_ns;
        foreach (loads[channel]) begin
          loads[channel] = real'(channel_flits[channel] - channel_base[channel]) / real'(cycle - window_start);
          waits[channel] = real'(channel_held[channel] - held_base[channel]) / real'(cycle - window_start);
        end
      end
    join
    $display("steady window cycles %0d to %0d, host round trip %0d cycles", window_start, window_end,
             host.round_trip);
    foreach (loads[channel])
      if (channel < 6) $display("  %s %0.3f flits a cycle", CHANNEL_NAMES[channel], loads[channel]);
      else $display("  %s %0.3f a cycle, valid without ready in %0.3f", CHANNEL_NAMES[channel], loads[channel],
                    waits[channel]);
    $display("FIGURE %sreq_rate %0.3f", prefix, rates[0]);
    $display("FIGURE %ssnp_rate %0.3f", prefix, rates[1]);
    $display("FIGURE %sd2h_gbps %0.2f", prefix, rates[2]);
    $display("FIGURE %sh2d_gbps %0.2f", prefix, rates[3]);
    drain();
    report_lifetimes(first);
  endtask

  // port to D2H request, and D2H request to retire, as the bench sees them
  task automatic report_lifetimes(int first);
    longint unsigned wait_sum [2];
    longint unsigned wait_max [2];
    longint unsigned life_sum [2];
    longint unsigned life_max [2];
    int count [2];
    wait_sum = '{0, 0};
    wait_max = '{0, 0};
    life_sum = '{0, 0};
    life_max = '{0, 0};
    count = '{0, 0};
    for (int id = first; id < requests.size(); id++) begin
      int kind;
      longint unsigned waited;
      longint unsigned lived;
      if (!requests[id].d2h_seen || !requests[id].retired) continue;
      kind = requests[id].kind == KIND_WRITEBACK ? 1 : 0;
      waited = requests[id].d2h_cycle - requests[id].port_cycle;
      lived = requests[id].retire_cycle - requests[id].d2h_cycle;
      count[kind]++;
      wait_sum[kind] += waited;
      life_sum[kind] += lived;
      if (waited > wait_max[kind]) wait_max[kind] = waited;
      if (lived > life_max[kind]) life_max[kind] = lived;
    end
    foreach (count[kind])
      if (count[kind] > 0)
        $display("  %s: %0d, port to D2H %0.1f cycles on average (at most %0d), D2H to retire %0.1f (at most %0d)",
                 kind == 1 ? "writebacks" : "reads", count[kind], real'(wait_sum[kind]) / real'(count[kind]),
                 wait_max[kind], real'(life_sum[kind]) / real'(count[kind]), life_max[kind]);
  endtask

  task automatic run_workload();
    power_up();
    latency_probe(8);
    full_rate_traffic("", 0);
    finish_run();
  endtask

  task automatic run_coherent();
    power_up();
    full_rate_traffic("coherent_", 1);
    reads_at_1us();
    finish_run();
  endtask

  // reads alone at up to one a cycle against a 1 us host round trip
  task automatic reads_at_1us();
    longint unsigned tag;
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned base;
    real gbps;
    int index;

    host.round_trip = int'(1000.0 / period_ns);
    tag = fresh_tag();
    next_tag += 64;
    window_start = cycle + longint'(host.round_trip) + 300;
    window_end = window_start + 2000;
    index = 0;
    fork
      while (cycle < window_end) begin
        line_t line;
        line = line_of(slice_address(tag + longint'(index / 128), index % 128));
        while (mesh.requests_waiting() >= 4) @(negedge clk);
        void'(mesh.send(index % REQUESTERS, index % 2 == 0 ? READ_SHARED : READ_UNIQUE, {line, 6'h0}, 1'b1));
        index++;
        @(negedge clk);
      end
      begin
        while (cycle < window_start) @(negedge clk);
        base = count_h2d_beats;
        while (cycle < window_end) @(negedge clk);
        gbps = real'(count_h2d_beats - base) * 32.0 / (real'(window_end - window_start) * period_ns);
      end
    join
    $display("reads %0d, host round trip %0d cycles", index, host.round_trip);
    $display("FIGURE read_1us_gbps %0.2f", gbps);
  endtask

  task automatic run_rst_core();
    logic [31:0] value;
    logic [1:0] result;
    bit ok;
    logic [51:0] devmem_base;

    // The host fails every flip here with GO-I, so no granule goes to device
    // bias. The flips run has a flip that completes.
    host.flip_answer = GO_I;

    // power-up: a request and a bias write wait at the ports through the sweep
    core_defaults();
    rst_n = 0;
    axi_rst_n = 0;
    core_in_reset = 1;
    axil.axi_in_reset = 1;
    wait_cycles(8);
    rst_n = 1;
    axi_rst_n = 1;
    axil.axi_in_reset = 0;
    axil.axi_reset_cycle = cycle;
    reset_released_cycle = cycle;
    void'(mesh.send(0, READ_SHARED, slice_address(fresh_tag(), 5), 1'b1));
    fork
      axil.write(REG_BIAS + 12'h004, 32'h0000_0100);
      sweep_wait();
    join
    if (axil.accept_cycle < reset_released_cycle + SWEEP_CYCLES)
      fail("bias write accepted before the sweep ended");
    $display("power-up: bias write accepted %0d cycles after the release", axil.accept_cycle - reset_released_cycle);
    wait_links();
    check_status("in the quiet period after power-up");
    axil.write(REG_NODE, {9'h0, SNOOP_TARGET, 9'h0, NODE_ID});
    axil.write(REG_DEVMEM, 32'h8000_0000 | 32'h00123);
    axil.expect_read(REG_BIAS + 12'h004, 32'h0000_0100);
    devmem_base = 52'h00123 << 34;
    void'(mesh.send(1, READ_SHARED, devmem_base | (52'd40 << 21) | (52'(SLICE) << 6), 1'b0));
    void'(mesh.send(2, READ_SHARED, devmem_base | (52'd200 << 21) | (52'(SLICE) << 6), 1'b0));

    // The flip that these reads start is left to the core reset below, since
    // the failed flip after that reset is followed to its last line.
    wait_requests_done(quiet_until + 2000);
    if (outstanding_requests > 0) fail("device-memory reads after power-up still open 2,000 cycles after the quiet period");
    if (!flip_running()) fail("no flip started after the device-memory reads of power-up");
    axil.write(REG_REQ_COUNT, 32'hFFFFFFFF);
    clear_counts();

    // traffic, bias bits and an AXI4-Lite access when rst_n falls
    host.round_trip = 60;
    mesh.store_percent = 20;
    host.store_percent = 20;
    axil.write(REG_BIAS + 12'h008, 32'hFFFF_0000);
    axil.write(REG_BIAS + 12'h3F0, 32'h0000_00FF);
    fork
      mixed_traffic(100000, 300, 30);
      begin
        wait_cycles(500);
        fork
          begin
            axil.access(1, REG_BIAS + 12'h00C, 32'h1234_5678, 4'hF, result, value, ok, 600, 1);
            if (!ok) fail("write in flight at the core reset got no response");
            else if (result != 2'b10)
              fail($sformatf("write in flight at the core reset answered %02b, expected SLVERR", result));
          end
          begin
            while (axil.phase != axil.WRITE_RESPONSE) @(negedge clk);
            core_reset(20);
          end
          begin
            // a request and a bias write wait at the ports through the reset and the sweep
            while (!core_in_reset) @(negedge clk);
            while (chi_rx_linkactiveack || mesh.rx_request) @(negedge clk);
            wait_cycles(2);
            void'(mesh.send(3, READ_SHARED, slice_address(fresh_tag(), 9), 1'b1));
            axil.write(REG_BIAS + 12'h010, 32'h0000_0001);
            if (axil.accept_cycle < reset_released_cycle + SWEEP_CYCLES)
              fail("bias write accepted before the sweep ended");
            $display("after the core reset: bias write accepted %0d cycles after the release",
                     axil.accept_cycle - reset_released_cycle);
          end
        join
      end
    join

    // after rst_n alone: bias cleared except the word written in the first cycle
    wait_links();
    axil.write(REG_NODE, {9'h0, SNOOP_TARGET, 9'h0, NODE_ID});
    axil.write(REG_DEVMEM, 32'h8000_0000 | 32'h00123);
    axil.expect_read(REG_BIAS + 12'h008, 32'h0);
    axil.expect_read(REG_BIAS + 12'h3F0, 32'h0);
    axil.expect_read(REG_BIAS + 12'h00C, 32'h0);
    axil.expect_read(REG_BIAS + 12'h010, 32'h0000_0001);
    void'(mesh.send(3, READ_SHARED, devmem_base | (52'd80 << 21) | (52'(SLICE) << 6), 1'b0));
    void'(mesh.send(4, READ_UNIQUE, devmem_base | (52'd128 << 21) | (52'(SLICE) << 6), 1'b0));
    void'(mesh.send(5, READ_ONCE, devmem_base | (52'd8064 << 21) | (52'(SLICE) << 6), 1'b0));
    evict_beside_failed_lines();
    check_status("during a failed flip");

    // A core reset ends the failed flip while its lines still pile up in the
    // respond states. The rest of the flip would take another 7,500 cycles
    // and adds nothing that the directed case failed_flip does not check.
    core_reset(20);
    wait_links();
    axil.write(REG_NODE, {9'h0, SNOOP_TARGET, 9'h0, NODE_ID});

    // the mesh cycles the inbound link with new credit settings
    $display("link cycle at %0d", cycle);
    axil.write(REG_CREDITS, 32'h0006_0503);
    mesh.deactivate = 1;
    while (chi_rx_linkactiveack) @(negedge clk);
    for (int channel = 0; channel < 3; channel++) credit_setting[channel] = channel == 0 ? 4'd3 : channel == 1 ? 4'd5 : 4'd6;
    mesh.deactivate = 0;
    wait_links();
    check_credits();
    mixed_traffic(300, 200, 20);
    drain();
    check_credits();
    axil.write(REG_CREDITS, 32'h0008_0808);
    mesh.deactivate = 1;
    while (chi_rx_linkactiveack) @(negedge clk);
    for (int channel = 0; channel < 3; channel++) credit_setting[channel] = 4'd8;
    mesh.deactivate = 0;
    wait_links();
    check_credits();

    // full traffic again
    $display("full traffic again at %0d", cycle);
    axil.write(REG_REQ_COUNT, 32'hFFFFFFFF);
    clear_counts();
    mesh.store_percent = 0;
    host.store_percent = 0;
    host.round_trip = 100;
    begin
      longint unsigned tag;
      tag = fresh_tag();
      next_tag += 16;
      fork
        for (int index = 0; index < 800; index++) begin
          line_t line;
          line = line_of(slice_address(tag + longint'(index / 128), index % 128));
          if (index % 2 == 1) preload_dirty(index % 16 + 16, line, longint'(index) + 99);
          while (mesh.requests_waiting() >= 4) @(negedge clk);
          if (index % 2 == 1) void'(mesh.send(index % 16 + 16, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
          else void'(mesh.send(index % 16, READ_UNIQUE, {line, 6'h0}, 1'b1));
          @(negedge clk);
        end
        for (int index = 0; index < 800; index++) begin
          while (host.snoops_waiting() >= 4) @(negedge clk);
          host.send_snoop(3'(1 + index % 3), line_of(slice_address(tag + 8 + longint'(index / 128), index % 128)));
          @(negedge clk);
        end
      join
    end
    drain();
    way_rewritten_from_window();
    late_answers_after_reset();
    finish_run();
  endtask

  // FAILED FLIP LINES IN THE RESPOND STATES
  // A flip line whose GO finds the line retire queue full retires through the
  // work stage and carries the failure of its GO-I there. TXRSP credits are
  // held behind an Evict, so the work stage stops, and a burst of CompAcks
  // then takes the retire port while the failed flip goes on, so that its
  // lines pile up in the respond states.

  task automatic wait_requests_done(longint unsigned limit);
    while ((outstanding_requests > 0 || mesh.requests_waiting() > 0) && cycle < limit) @(negedge clk);
  endtask

  task automatic stop_work_stage(longint unsigned tag, longint unsigned limit);
    line_t line;
    wait_requests_done(limit);
    mesh.hold_until[1] = cycle + 100000;
    mesh.response_pause = 1;

    // NDERR answers use up the TXRSP credits that the slice holds
    while (mesh.tx_granted[1] > 0 && cycle < limit) begin
      void'(mesh.send(pick_requester(), 6'h3F, slice_address(tag, 2), 1'b0));
      wait_requests_done(limit);
      wait_cycles(4);
    end

    // the first Evict holds the work stage, the second waits as its next pick
    for (int index = 0; index < 2; index++) begin
      line = line_of(slice_address(tag, 3 + index));
      preload_clean(24 + index, line, CACHE_SC);
      void'(mesh.send(24 + index, EVICT, {line, 6'h0}, 1'b0));
      wait_cycles(host.round_trip + 20);
    end
  endtask

  task automatic reads_with_held_acks(longint unsigned tag, int count, longint unsigned limit);
    int first;
    int complete;
    first = requests.size();
    for (int index = 0; index < count; index++) begin
      while (mesh.requests_waiting() >= 4) @(negedge clk);
      void'(mesh.send(32 + index % 16, READ_UNIQUE, slice_address(tag, 5 + index), 1'b1));
      @(negedge clk);
    end
    complete = 0;
    while (complete < count && cycle < limit) begin
      @(negedge clk);
      complete = 0;
      for (int id = first; id < requests.size(); id++)
        if (requests[id].kind == KIND_READ && requests[id].beats == 2'b11) complete++;
    end
  endtask

  // Failed lines of set 127 wait beside an Evict of set 126, which must still
  // get Comp with Resp I and RespErr OK. The host answers the lines sent
  // after the burst late, so that the pile drains once TXRSP credits return.
  task automatic evict_beside_failed_lines();
    longint unsigned tag;
    longint unsigned start;
    line_t line;
    int round_trip;

    start = cycle;
    wait_requests_done(start + 2000);
    if (!flip_running()) begin
      fail("bench error: no flip runs beside the Evict of set 126");
      return;
    end
    tag = fresh_tag();
    next_tag += 2;
    stop_work_stage(tag, start + 3000);
    reads_with_held_acks(tag + 1, 100, start + 5000);

    line = line_of(slice_address(tag, 126));
    preload_clean(26, line, CACHE_SC);
    void'(mesh.send(26, EVICT, {line, 6'h0}, 1'b0));
    wait_cycles(host.round_trip + 20);

    // the CompAcks go as the flip sends its line of set 127
    while (!(cxl_d2h_req_valid && cxl_d2h_req_opcode == RD_OWN_NO_DATA && cxl_d2h_req_address[8:2] == 7'd127) &&
           cycle < start + 6000)
      @(negedge clk);
    mesh.response_pause = 0;
    wait_cycles(5);
    round_trip = host.round_trip;
    host.round_trip = 400;
    while (mesh.response_queue.size() > 0 && cycle < start + 7000) @(negedge clk);
    wait_cycles(20);
    mesh.hold_until[1] = 0;
    wait_cycles(200);
    host.round_trip = round_trip;
    $display("cycle %0d: Evict of set 126 beside failed flip lines", cycle);
  endtask

  function automatic bit requests_seen(int first, int count);
    if (requests.size() < first + count) return 0;
    for (int id = first; id < first + count; id++)
      if (!requests[id].d2h_seen) return 0;
    return 1;
  endfunction

  // Four reads fill set 77 against a 1 us host round trip and rst_n is
  // pulsed. The old GOs and data reach the slice in the quiet period and
  // must be dropped. Every CQID of the set then belongs to an old read, so a
  // new read to the set takes one of them whichever way the slice picks.
  // 56 more reads in sets 0 to 55 make their GOs and data arrive back to
  // back, so that the drops of the two channels come in the same cycles.
  task automatic late_answers_after_reset();
    logic [11:0] old_cqids [4];
    logic [11:0] new_cqids [4];
    logic [31:0] value;
    line_t quiet_line;
    longint unsigned tag;
    longint unsigned limit;
    int first;
    int filled;
    int reused;

    drain();
    if (flip_running()) fail("bench error: a flip runs, so set 77 cannot be filled");
    wait_cycles(32);
    check_status("before the late answers");

    $display("late host answers after a core reset at %0d", cycle);
    host.round_trip = int'(1000.0 / period_ns);
    tag = fresh_tag();
    next_tag += 8;
    first = requests.size();
    for (int way = 0; way < 4; way++)
      void'(mesh.send(30 + way, READ_UNIQUE, slice_address(tag + longint'(way), 77), 1'b1));
    for (int index = 0; index < 56; index++)
      void'(mesh.send(index % 28, READ_SHARED, slice_address(tag, index), 1'b0));
    limit = cycle + 300;
    while (cycle < limit && !(requests.size() == first + 60 && requests_seen(first, 60))) @(negedge clk);
    if (!requests_seen(first, 60)) fail("the 60 reads before the core reset did not all reach D2H in 300 cycles");
    filled = 0;
    for (int way = 0; way < 4; way++) begin
      old_cqids[way] = 12'hFFF;
      if (requests.size() > first + way && requests[first + way].d2h_seen) begin
        old_cqids[way] = requests[first + way].cqid;
        filled++;
        for (int other = 0; other < way; other++)
          if (old_cqids[other] == old_cqids[way]) filled--;
      end
    end
    if (filled != 4)
      fail($sformatf("the four reads before the core reset hold %0d ways of set 77 after 200 cycles", filled));
    wait_cycles(100);
    core_reset(20);
    wait_links();
    check_status("in the quiet period after the core reset");
    axil.write(REG_NODE, {9'h0, SNOOP_TARGET, 9'h0, NODE_ID});

    // New reads wait at the port through the quiet period, and a snoop is
    // served in it. The new reads keep the 1 us round trip, so that an old
    // answer that is not dropped finds one of them still waiting.
    first = requests.size();
    for (int way = 0; way < 4; way++)
      void'(mesh.send(40 + way, READ_UNIQUE, slice_address(tag + 4 + longint'(way), 77), 1'b1));
    quiet_line = line_of(slice_address(fresh_tag(), 78));
    host.send_snoop(SNP_INV, quiet_line);
    while (cycle + 16 < quiet_until) @(negedge clk);
    if (host_snoop_open(quiet_line)) fail("a snoop sent in the quiet period is still open at its end");
    if (host.rsp_queue.size() > 0 || host.data_queue.size() > 0)
      fail("H2D messages from before the core reset were still waiting at the end of the quiet period");
    limit = cycle + 600;
    while (cycle < limit && !(requests.size() == first + 4 && requests[first].d2h_seen &&
                              requests[first + 1].d2h_seen && requests[first + 2].d2h_seen &&
                              requests[first + 3].d2h_seen)) @(negedge clk);
    check_status("after the quiet period");
    reused = 0;
    for (int way = 0; way < 4; way++) begin
      new_cqids[way] = 12'hFFF;
      if (requests.size() > first + way && requests[first + way].d2h_seen)
        new_cqids[way] = requests[first + way].cqid;
      foreach (old_cqids[index])
        if (new_cqids[way] != 12'hFFF && new_cqids[way] == old_cqids[index]) reused++;
    end
    $display("CQIDs before the reset %03h %03h %03h %03h, after %03h %03h %03h %03h", old_cqids[0],
             old_cqids[1], old_cqids[2], old_cqids[3], new_cqids[0], new_cqids[1], new_cqids[2],
             new_cqids[3]);
    if (reused == 0) fail("no read after the core reset took the CQID of a read from before it");
    drain();
    axil.read(REG_DROP_COUNT, value);
    $display("late host answers: %0d H2D messages dropped, DROP_COUNT %0d, %0d CQIDs reused", count_drops,
             value, reused);
  endtask

  // WAY REWRITTEN FROM THE WINDOW
  // Reads hold ways 0, 1 and 3 of set 41 and an Evict holds way 2. A second
  // Evict waits for the full set and takes way 2 once the first one
  // retires, while the way 3 read is still in the window, because WRITE_AGE
  // 15 and a snoop stream on bank 1 hold back its snoop copy write. The row
  // composed for the second Evict must carry the way 3 tag unchanged, so a
  // ReadOnce of that line, sent once the window has emptied, waits for the
  // read to retire. This runs in rst_core, where every flop starts with
  // random contents, so idle window entries hold random lines.
  task automatic way_rewritten_from_window();
    longint unsigned tag;
    longint unsigned snoop_tag;
    line_t lines [5];
    bit done;
    tag = fresh_tag();
    next_tag += 8;
    snoop_tag = fresh_tag();
    next_tag += 2;
    for (int index = 0; index < 5; index++) lines[index] = line_of(slice_address(tag + longint'(index), 41));
    preload_clean(3, lines[2], CACHE_SC);
    preload_clean(4, lines[4], CACHE_SC);
    axil.write(REG_WRITE_AGE, 32'd15);

    // The host answers at once and the reads stay open until a late CompAck.
    // Grants of E keep the ReadOnce within the mesh rule.
    host.round_trip = 1;
    host.modified_grant_percent = 0;
    mesh.ack_delay = 150;
    done = 0;
    fork
      begin
        wait_cycles(30);
        void'(mesh.send(0, READ_UNIQUE, {lines[0], 6'h0}, 1'b1));
        void'(mesh.send(1, READ_UNIQUE, {lines[1], 6'h0}, 1'b1));
        void'(mesh.send(3, EVICT, {lines[2], 6'h0}, 1'b0));
        void'(mesh.send(2, READ_UNIQUE, {lines[3], 6'h0}, 1'b1));
        void'(mesh.send(4, EVICT, {lines[4], 6'h0}, 1'b0));
        wait_cycles(80);
        done = 1;
      end
      for (int index = 0; !done; index++) begin
        while (host.snoops_waiting() >= 4) @(negedge clk);
        host.send_snoop(SNP_DATA, line_of(slice_address(snoop_tag + longint'(index / 64), (index * 2 + 1) % 128)));
        @(negedge clk);
      end
    join
    void'(mesh.send(5, READ_ONCE, {lines[3], 6'h0}, 1'b0));
    drain();
    host.modified_grant_percent = 20;
    mesh.ack_delay = 3;
    axil.write(REG_WRITE_AGE, 32'd4);
  endtask

  task automatic run_rst_axi();
    logic [31:0] value;
    logic [1:0] result;
    bit ok;

    power_up();
    host.round_trip = 60;
    fork
      mixed_traffic(1500, 400, 25);
      begin
        // a write abandoned after its address and data were taken
        axil.write(REG_BIAS + 12'h028, 32'hAAAA_0000);
        fork
          axil.access(1, REG_BIAS + 12'h028, 32'h0000_5555, 4'hF, result, value, ok, 300, 1);
          begin
            while (axil.phase != axil.WRITE_RESPONSE && axil.phase != axil.IDLE) @(negedge clk);
            axi_reset(6);
          end
        join
        axil.read(REG_BIAS + 12'h028, value);
        if (value != 32'hAAAA_0000 && value != 32'h0000_5555)
          fail($sformatf("bias word reads %08h after an abandoned write", value));

        // a read abandoned, then an access in the first cycle after the reset
        wait_cycles(40);
        fork
          axil.access(0, REG_ID, 32'h0, 4'h0, result, value, ok, 300, 1);
          begin
            while (axil.phase == axil.IDLE) @(negedge clk);
            wait_cycles(2);
            axi_reset(4);
          end
        join
        axil.expect_read(REG_ID, ID_VALUE);
        axil.expect_read(REG_NODE, {9'h0, SNOOP_TARGET, 9'h0, NODE_ID}, 32'h007F007F);

        // an idle reset, then a write at once
        wait_cycles(40);
        axi_reset(10);
        axil.write(REG_BIAS + 12'h02C, 32'h0F0F_0F0F);
        axil.expect_read(REG_BIAS + 12'h02C, 32'h0F0F_0F0F);
        axil.expect_read(REG_DEVMEM, 32'h0, 32'h8003FFFF);
        axil.expect_read(REG_CREDITS, 32'h0008_0808, 32'h000F0F0F);
        if (mesh.rx_low_cycles != 0 || !mesh.tx_ack) fail("CHI links dropped during an AXI4-Lite reset");
        writes_with_late_address();
      end
    join
    finish_run();
  endtask

  // WRITE DATA AHEAD OF ITS ADDRESS
  // A write is performed only once both AW and W have been taken. W leads AW
  // by up to five axi_clk cycles, after a read and after a write, and again
  // in the first cycle after an AXI4-Lite reset. Each word is read back
  // together with the word of the access before it.
  task automatic writes_with_late_address();
    logic [11:0] word;
    logic [11:0] previous;
    logic [31:0] data;
    for (int lag = 0; lag < 6; lag++) begin
      word = REG_BIAS + 12'h040 + 12'(4 * lag);
      data = 32'hC0DE_0000 | 32'(lag);
      axil.expect_read(REG_ID, ID_VALUE);
      axil.address_lag = lag;
      axil.write(word, data);
      axil.address_lag = 0;
      axil.expect_read(word, data);
    end
    for (int lag = 1; lag < 6; lag++) begin
      previous = REG_BIAS + 12'h060 + 12'(8 * lag);
      word = previous + 12'h004;
      axil.write(previous, 32'hA5A5_0000 | 32'(lag));
      axil.address_lag = lag;
      axil.write(word, 32'h5A5A_0000 | 32'(lag));
      axil.address_lag = 0;
      axil.expect_read(previous, 32'hA5A5_0000 | 32'(lag));
      axil.expect_read(word, 32'h5A5A_0000 | 32'(lag));
    end
    axil.write(REG_BIAS + 12'h0A0, 32'h0000_7777);
    axi_reset(6);
    axil.address_lag = 4;
    axil.write(REG_BIAS + 12'h0A4, 32'h0000_8888);
    axil.address_lag = 0;
    axil.expect_read(REG_BIAS + 12'h0A0, 32'h0000_7777);
    axil.expect_read(REG_BIAS + 12'h0A4, 32'h0000_8888);
  endtask

  // two requests to one line, the second 0 to 3 idle cycles after the first,
  // in the pairs that the mesh may send together
  task automatic pair_requests(int gap, int kind, line_t line);
    int first;
    int second;
    first = 10 + kind;
    second = 20 + kind;
    case (kind)
      0: preload_dirty(first, line, longint'(line) + 11);
      1: preload_clean(first, line, CACHE_UC);
      2: preload_clean(first, line, CACHE_SC);
      default: ;
    endcase
    @(posedge clk);
    case (kind)
      0: void'(mesh.send(first, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
      1, 2: void'(mesh.send(first, EVICT, {line, 6'h0}, 1'b0));
      3: void'(mesh.send(first, READ_UNIQUE, {line, 6'h0}, 1'b1));
      default: void'(mesh.send(first, READ_ONCE, {line, 6'h0}, 1'b0));
    endcase
    repeat (gap + 1) @(posedge clk);
    case (kind)
      0, 1: void'(mesh.send(second, READ_UNIQUE, {line, 6'h0}, 1'b1));
      2: void'(mesh.send(second, READ_SHARED, {line, 6'h0}, 1'b1));
      default: void'(mesh.send(second, READ_ONCE, {line, 6'h0}, 1'b0));
    endcase
  endtask

  task automatic run_same_line();
    power_up();
    host.round_trip = 30;
    host.ready_percent = 75;
    mesh.store_percent = 30;
    host.store_percent = 30;

    // request pairs 0 to 3 idle cycles apart
    for (int trial = 0; trial < 40; trial++) begin
      pair_requests(trial % 4, (trial / 4) % 5, line_of(slice_address(fresh_tag(), trial % 128)));
      wait_cycles(8);
    end
    drain();

    // request and snoop to one line, the snoop 3 cycles before to 3 after
    for (int trial = 0; trial < 56; trial++) begin
      line_t line;
      int offset;
      int kind;
      logic [2:0] op;
      offset = trial % 7 - 3;
      kind = (trial / 7) % 4;
      op = 3'(1 + trial % 3);
      line = line_of(slice_address(fresh_tag(), (trial * 5) % 128));
      case (kind)
        0: preload_dirty(14, line, longint'(trial) + 2000);
        1: preload_clean(14, line, CACHE_UC);
        2: preload_clean(14, line, CACHE_SC);
        default: ;
      endcase
      fork
        begin
          repeat (3 + (offset < 0 ? 0 : offset)) @(posedge clk);
          host.send_snoop(op, line);
        end
        begin
          repeat (3 + (offset < 0 ? -offset : 0)) @(posedge clk);
          case (kind)
            0: void'(mesh.send(14, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
            1, 2: void'(mesh.send(14, EVICT, {line, 6'h0}, 1'b0));
            default: void'(mesh.send(15, trial % 2 == 0 ? READ_UNIQUE : READ_SHARED, {line, 6'h0}, 1'b1));
          endcase
        end
      join
      wait_cycles(6);
    end
    drain();

    // twenty requesters on one line: one reads for ownership, nineteen read once,
    // and snoops arrive among them
    for (int round = 0; round < 3; round++) begin
      line_t line;
      line = line_of(slice_address(fresh_tag(), 64 + round));
      fork
        begin
          void'(mesh.send(20, round == 1 ? READ_SHARED : READ_UNIQUE, {line, 6'h0}, 1'b1));
          for (int rn = 1; rn < 20; rn++) void'(mesh.send(rn + 20, READ_ONCE, {line, 6'h0}, 1'b0));
        end
        begin
          for (int count = 0; count < 3; count++) begin
            wait_cycles(10 + 25 * count);
            if (!host.snoop_pending(line)) host.send_snoop(3'(1 + (count + round) % 3), line);
          end
        end
      join
      drain();
    end

    // twenty requesters pass one line along: each sends ReadUnique as soon as
    // the one before has sent its WriteBackFull or Evict
    begin
      line_t line;
      line = line_of(slice_address(fresh_tag(), 70));
      for (int rn = 0; rn < 20; rn++) begin
        int previous;
        previous = (rn + 19) % 20 + 40;
        if (rn > 0) begin
          while (state_of(previous, line) == CACHE_I || requests_waiting_for(previous)) @(negedge clk);
          if (state_of(previous, line) == CACHE_UD) void'(mesh.send(previous, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
          else void'(mesh.send(previous, EVICT, {line, 6'h0}, 1'b0));
        end
        void'(mesh.send(rn + 40, READ_UNIQUE, {line, 6'h0}, 1'b1));
      end
      drain();
    end

    // seventeen requesters on one full set, once alone and once beside a line burst
    for (int round = 0; round < 2; round++) begin
      longint unsigned tag;
      line_t crowded;
      tag = fresh_tag();
      next_tag += 20;
      crowded = line_of(slice_address(fresh_tag(), 100));
      for (int rn = 0; rn < 17; rn++)
        void'(mesh.send(rn + 40, READ_UNIQUE, slice_address(tag + longint'(rn), 33), 1'b1));
      if (round == 1)
        for (int rn = 0; rn < 20; rn++)
          void'(mesh.send(rn, READ_ONCE, {crowded, 6'h0}, 1'b0));
      drain();
    end

    // the same crowding with writebacks and evictions mixed in
    mixed_traffic(800, 24, 20, 8);
    drain();
    pairs_with_full_window();
    finish_run();
  endtask

  // Row writes are held back by the largest WRITE_AGE and by a snoop stream
  // that keeps bank 0 of the snoop copy busy, while reads allocate as fast as
  // the pipeline takes them, so the window fills. Same-line pairs arrive in
  // consecutive cycles when the last STATUS read showed the highest occupancy
  // seen so far, half of them with a snoop to the line 2 to 5 cycles later.
  task automatic pairs_with_full_window();
    axil.write(REG_WRITE_AGE, 32'd15);
    host.ready_percent = 100;
    mesh.store_percent = 0;
    host.store_percent = 0;
    pairs_in_stream(300);
    axil.write(REG_WRITE_AGE, 32'd4);
  endtask

  task automatic pairs_in_stream(int reads);
    longint unsigned tag;
    longint unsigned snoop_tag;
    longint unsigned pair_tag;
    logic [31:0] status;
    int samples [$];
    int last;
    int peak;
    int at_peak;
    int pairs_at_peak;
    bit done;
    tag = fresh_tag();
    next_tag += 16;
    snoop_tag = fresh_tag();
    next_tag += 32;
    pair_tag = fresh_tag();
    next_tag += 16;
    last = 0;
    peak = 0;
    pairs_at_peak = 0;
    done = 0;
    fork
      begin
        for (int index = 0; index < reads; index++) begin
          line_t line;
          line = line_of(slice_address(tag + longint'(index / 64), (index * 3) % 128));
          while (mesh.requests_waiting() >= 4) @(negedge clk);
          void'(mesh.send(48 + index % 8, index % 2 == 0 ? READ_SHARED : READ_UNIQUE, {line, 6'h0}, 1'b1));
          @(negedge clk);
        end
        done = 1;
      end
      begin
        for (int index = 0; !done; index++) begin
          while (host.snoops_waiting() >= 4) @(negedge clk);
          host.send_snoop(SNP_DATA, line_of(slice_address(snoop_tag + longint'(index / 64), (index * 2) % 128)));
          @(negedge clk);
        end
      end
      begin
        wait_cycles(40);
        for (int pair = 0; pair < 12; pair++) begin
          line_t line;
          int first;
          int second;
          int waited;
          waited = 0;
          while (waited < 40 && !(last > 0 && last >= peak)) begin
            @(negedge clk);
            waited++;
          end
          if (last > 0 && last >= peak) pairs_at_peak++;
          line = line_of(slice_address(pair_tag + longint'(pair), (pair * 6) % 128));
          first = 56 + pair % 4;
          second = 60 + pair % 4;
          case (pair % 3)
            0: begin
              preload_dirty(first, line, longint'(pair) + 13000);
              void'(mesh.send(first, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
              void'(mesh.send(second, READ_UNIQUE, {line, 6'h0}, 1'b1));
            end
            1: begin
              void'(mesh.send(first, READ_UNIQUE, {line, 6'h0}, 1'b1));
              void'(mesh.send(second, READ_ONCE, {line, 6'h0}, 1'b0));
            end
            default: begin
              preload_clean(first, line, CACHE_UC);
              void'(mesh.send(first, EVICT, {line, 6'h0}, 1'b0));
              void'(mesh.send(second, READ_UNIQUE, {line, 6'h0}, 1'b1));
            end
          endcase
          if (pair % 2 == 1) begin
            wait_cycles(2 + pair % 4);
            if (!host.snoop_pending(line)) host.send_snoop(3'(1 + pair % 3), line);
          end
          wait_cycles(12);
        end
      end
      begin
        while (!done) begin
          axil.read(REG_STATUS, status);
          last = int'(status[13:8]);
          samples.push_back(last);
          if (last > peak) peak = last;
        end
      end
    join
    at_peak = 0;
    foreach (samples[index]) if (samples[index] == peak) at_peak++;
    $display("window entries in use peaked at %0d, in %0d of %0d STATUS reads, %0d of 12 pairs sent at the peak",
             peak, at_peak, samples.size(), pairs_at_peak);
    drain();
  endtask

  task automatic run_go_credit();
    power_up();
    mesh.pool = '{12, 2, 2};
    host.round_trip = 30;
    host.snoop_after_go_percent = 100;
    host.snoop_after_go_gap = 1;
    mesh.store_percent = 40;
    fork
      begin
        for (int round = 0; round < 40; round++) begin
          mesh.hold_until[1] = cycle + 20 + longint'($urandom_range(60));
          mesh.hold_until[2] = cycle + 20 + longint'($urandom_range(60));
          wait_cycles(120);
        end
      end
      begin
        for (int step = 0; step < 240; step++) begin
          line_t line;
          line = line_of(slice_address(fresh_tag(), step % 128));
          host.snoop_after_go_gap = 1 + step % 3;
          case (step % 4)
            0, 1: void'(mesh.send(step % 8, step % 4 == 0 ? READ_UNIQUE : READ_SHARED, {line, 6'h0}, 1'b1));
            2: begin
              // writeback with a snoop between DirtyEvict and GO_WritePull
              preload_dirty(8 + step % 8, line, longint'(step) + 5000);
              void'(mesh.send(8 + step % 8, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
              fork
                begin
                  automatic line_t target = line;
                  wait (requests.size() > 0 && active_entry.exists(target));
                  wait_cycles(4);
                  if (!host.snoop_pending(target)) host.send_snoop(3'(1 + step % 3), target);
                end
              join_none
            end
            default: begin
              preload_dirty(8 + step % 8, line, longint'(step) + 6000);
              void'(mesh.send(8 + step % 8, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
            end
          endcase
          wait_cycles(18);
        end
      end
    join
    host.snoop_after_go_percent = 0;
    mesh.hold_until = '{0, 0, 0};
    pulls_without_slots();
    reads_beside_held_pulls();
    read_after_slots_ran_short();
    held_snoops_on_every_tracker();
    finish_run();
  endtask

  // HELD SNOOPS ON EVERY TRACKER
  // Snoops to idle lines that the mesh answers late take the lowest snoop
  // tracker entries, and snoops that must wait for a CompAck then take the
  // entries above them. Each round starts seven entries higher. A held snoop
  // must reach the mesh within HELD_DEADLINE cycles of its arrival, which
  // covers its CompAck with room to spare.
  localparam int HELD_DEADLINE = 200;
  localparam int HELD_PER_ROUND = 7;

  task automatic held_snoops_on_every_tracker();
    bit covered [32];
    logic [11:0] held_uqids [$];
    int snoop_first;
    int missing;
    int turn;
    int acknowledge;
    drain();
    turn = mesh.snoop_turn;
    acknowledge = mesh.ack_delay;
    host.round_trip = 50;
    mesh.ack_delay = 40;
    snoop_first = snoops.size();
    for (int base = 0; base < 32; base += HELD_PER_ROUND) begin
      longint unsigned tag;
      int reads;
      int first;
      reads = base + HELD_PER_ROUND <= 32 ? HELD_PER_ROUND : 32 - base;
      tag = fresh_tag();
      next_tag += 2;
      first = requests.size();
      mesh.snoop_turn = 150;

      // reads in sets 1 to 7, then late snoops to idle lines
      for (int index = 0; index < reads; index++)
        void'(mesh.send(40 + index, READ_UNIQUE, slice_address(tag, 1 + index), 1'b1));
      for (int index = 0; index < base; index++)
        host.send_snoop(SNP_DATA, line_of(slice_address(tag + 1, 64 + index)));

      // one snoop a cycle after each GO
      for (int index = 0; index < reads; index++) begin
        logic [11:0] uqid;
        while (!(requests.size() > first + index && requests[first + index].answered)) @(negedge clk);
        wait_cycles(1);
        uqid = host.take_uqid();
        held_uqids.push_back(uqid);
        host.send_snoop_uqid(SNP_DATA, requests[first + index].line, uqid, HELD_DEADLINE);
      end
      while (host.snoops_waiting() > 0) @(negedge clk);
      mesh.snoop_turn = turn;
      drain();
    end
    mesh.ack_delay = acknowledge;

    for (int id = snoop_first; id < snoops.size(); id++)
      foreach (held_uqids[index])
        if (snoops[id].uqid == held_uqids[index] && snoops[id].forwarded) covered[snoops[id].txnid] = 1;
    missing = 0;
    foreach (covered[index]) if (!covered[index]) missing++;
    $display("held snoops took %0d of 32 snoop tracker entries", 32 - missing);
    if (missing > 0)
      fail($sformatf("bench error: %0d snoop tracker entries held no snoop for a CompAck", missing));
  endtask

  // TXRSP credits are held for 300 cycles while writebacks get a GO_WritePull
  // every second cycle, so more pulls arrive than the data buffer has slots.
  task automatic pulls_without_slots();
    longint unsigned tag;
    longint unsigned hold_end;
    int first;
    int pulls;
    drain();
    host.round_trip = 30;
    mesh.store_percent = 0;
    tag = fresh_tag();
    next_tag += 4;
    first = requests.size();
    hold_end = cycle + 330;
    mesh.hold_until[1] = hold_end;
    for (int index = 0; index < 240; index++) begin
      line_t line;
      int rn;
      line = line_of(slice_address(tag + longint'(index / 128), index % 128));
      rn = 16 + index % 32;
      preload_dirty(rn, line, longint'(index) + 9000);
      void'(mesh.send(rn, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
      wait_cycles(2);
    end
    drain();
    pulls = 0;
    for (int id = first; id < requests.size(); id++)
      if (requests[id].kind == KIND_WRITEBACK && requests[id].answered && requests[id].go_cycle < hold_end) pulls++;
    $display("GO_WritePull while TXRSP credits were held: %0d", pulls);
    if (pulls <= 128) fail($sformatf("bench error: only %0d pulls arrived while TXRSP credits were held", pulls));
    mesh.hold_until = '{0, 0, 0};
  endtask

  // DATA-BUFFER SLOTS FOR READS
  // Reads take a DBID only while more than 16 of the 128 slots are free. With
  // TXRSP credits held, each GO_WritePull keeps its slot until its
  // CompDBIDResp can go out, so the bench sets the number of free slots by
  // the number of pulls and checks the reserve once the count has settled.

  function automatic void count_pulls(int first, output int held, output int open);
    held = 0;
    open = 0;
    for (int id = first; id < requests.size(); id++) begin
      if (requests[id].kind != KIND_WRITEBACK || requests[id].done) continue;
      if (requests[id].answered && !requests[id].copyback_sent) held++;
      else open++;
    end
  endfunction

  // Writebacks are added until exactly `target` pulls hold a slot and no
  // other writeback is on its way.
  task automatic hold_slots(longint unsigned tag, int first, int target, ref int sent);
    int held;
    int open;
    int settled;
    longint unsigned start;
    start = cycle;
    settled = 0;
    while (settled < 24) begin
      count_pulls(first, held, open);
      if (held + open + mesh.requests_waiting() < target) begin
        line_t line;
        int rn;
        line = line_of(slice_address(tag + longint'(sent / 128), sent % 128));
        rn = 16 + sent % 32;
        preload_dirty(rn, line, longint'(sent) + 12000);
        void'(mesh.send(rn, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
        sent++;
      end
      settled = held == target && open == 0 && mesh.requests_waiting() == 0 ? settled + 1 : 0;
      if (cycle > start + 3000) begin
        fail($sformatf("bench error: %0d GO_WritePulls hold a slot, %0d wanted", held, target));
        return;
      end
      wait_cycles(2);
    end
  endtask

  function automatic int request_of_line(int first, line_t line);
    for (int id = requests.size() - 1; id >= first; id--)
      if (requests[id].line == line) return id;
    return -1;
  endfunction

  task automatic reads_beside_held_pulls();
    longint unsigned tag;
    int first;
    int sent;
    int reader;
    line_t line;
    drain();
    host.round_trip = 30;
    mesh.store_percent = 0;
    tag = fresh_tag();
    next_tag += 4;
    first = requests.size();
    sent = 0;
    mesh.hold_until[1] = cycle + 100000;

    // 112 pulls leave 16 slots, which a ReadOnce may not take
    hold_slots(tag, first, 112, sent);
    line = line_of(slice_address(tag + 3, 17));
    void'(mesh.send(40, READ_ONCE, {line, 6'h0}, 1'b0));
    wait_cycles(150);
    reader = request_of_line(first, line);
    if (reader < 0 || !requests[reader].answered)
      fail($sformatf("bench error: the ReadOnce of line %s has no host answer", line_name(line)));
    else if (requests[reader].beats != 2'b00)
      fail($sformatf("CompData for line %s while only 16 data-buffer slots were free", line_name(line)));

    // The last free slots go to writebacks whose requester loses the line
    // to a snoop before GO_WritePull. Their copy-back carries Resp I and
    // must reach the host with bogus set.
    hold_slots(tag, first, 118, sent);
    for (int index = 0; index < 8; index++) begin
      line_t target;
      int rn;
      int id;
      longint unsigned start;
      target = line_of(slice_address(tag + 3, 40 + index));
      rn = 48 + index;
      preload_dirty(rn, target, longint'(index) + 13000);
      void'(mesh.send(rn, WRITE_BACK_FULL, {target, 6'h0}, 1'b0));
      start = cycle;
      while (!active_entry.exists(target) && cycle < start + 200) @(negedge clk);
      wait_cycles(2);
      host.send_snoop(SNP_INV, target);
      id = request_of_line(first, target);
      while (id >= 0 && !requests[id].answered && cycle < start + 400) @(negedge clk);
      if (id < 0 || !requests[id].answered)
        fail($sformatf("bench error: no GO_WritePull for line %s", line_name(target)));
      wait_cycles(4);
    end
    mesh.hold_until[1] = 0;
    drain();
    begin
      string text;
      text = "";
      for (int id = first; id < requests.size(); id++)
        if (requests[id].kind == KIND_WRITEBACK && requests[id].copyback_state == CACHE_I)
          text = {text, $sformatf(" %0d", requests[id].dbid)};
      $display("writebacks with Resp I copy-backs took DBIDs%s", text);
    end
  endtask

  // A read whose GO comes first has its context and DBID from the GO, so its
  // data goes out as soon as it arrives. Here the host sends the data 600
  // cycles after the GO, and meanwhile held pulls leave fewer than 16 slots
  // free.
  task automatic read_after_slots_ran_short();
    longint unsigned tag;
    longint unsigned offered;
    int first;
    int sent;
    int reader;
    line_t line;
    drain();
    tag = fresh_tag();
    next_tag += 4;
    first = requests.size();
    sent = 0;
    host.data_lag = 600;
    line = line_of(slice_address(tag + 3, 70));
    void'(mesh.send(44, READ_UNIQUE, {line, 6'h0}, 1'b1));
    wait_cycles(60);
    host.data_lag = 0;
    reader = request_of_line(first, line);
    if (reader < 0 || !requests[reader].answered) begin
      fail($sformatf("bench error: no GO for the ReadUnique of line %s", line_name(line)));
      return;
    end
    offered = requests[reader].go_cycle + 600;

    mesh.hold_until[1] = cycle + 100000;
    hold_slots(tag, first, 116, sent);
    if (cycle >= offered) fail("bench error: the pulls took longer than the data lag");
    while (requests[reader].beats != 2'b11 && cycle < offered + 40) @(negedge clk);
    if (requests[reader].beats != 2'b11)
      fail($sformatf("read of line %s: GO %0d cycles before its data, but no CompData %0d cycles after the data",
                     line_name(line), 600, cycle - offered));
    mesh.hold_until[1] = 0;
    drain();
  endtask

  task automatic run_errors();
    logic [31:0] value;
    logic [11:0] unmapped [8];
    power_up();
    host.round_trip = 40;
    host.data_first_percent = 30;
    host.go_err_percent = 10;
    host.goerr_percent = 10;
    host.poison_percent = 15;
    host.chunk_swap_percent = 30;
    host.ready_percent = 70;
    mesh.poison_percent = 20;
    void'($value$plusargs("data_first=%d", host.data_first_percent));
    void'($value$plusargs("go_err=%d", host.go_err_percent));
    void'($value$plusargs("goerr=%d", host.goerr_percent));
    void'($value$plusargs("poison=%d", host.poison_percent));
    void'($value$plusargs("chunk_swap=%d", host.chunk_swap_percent));
    fork
      mixed_traffic(900, 200, 15);
      begin
        for (int step = 0; step < 40; step++) begin
          logic [5:0] op;
          wait_cycles(20);
          op = 6'($urandom_range(63));
          if (op == REQ_LCRDRETURN || op == READ_SHARED || op == READ_ONCE || op == READ_UNIQUE ||
              op == EVICT || op == WRITE_BACK_FULL) op = 6'h3F;
          void'(mesh.send(pick_requester(), op, slice_address(fresh_tag(), step), 1'b1));
        end
      end
      begin
        unmapped = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h200, 12'h3FC, 12'h800, 12'hFFC};
        for (int step = 0; step < 16; step++) begin
          axil.read(unmapped[step % 8], value, 2'b10);
          if (value != 32'h0) fail($sformatf("unmapped read of %03h returned %08h", unmapped[step % 8], value));
          axil.write(unmapped[(step + 3) % 8], 32'hFFFF_FFFF, 4'hF, 2'b10);
          axil.expect_read(REG_ID, ID_VALUE);
        end
      end
    join
    drain();

    // stray host messages while no CQID is outstanding
    for (int step = 0; step < 6; step++) begin
      host.raw_response(1 + step * 3, step % 3 == 2 ? 4'hF : H2D_GO, 12'(GO_E), 12'(step * 77 % 512));
      count_drops++;
    end
    host.raw_response(30, H2D_GO_WRITEPULL, 12'h0AB, 12'h1FF);
    count_drops++;
    for (int step = 0; step < 4; step++) begin
      host.raw_data(40 + step, 12'(step * 91 % 512), 1'(step % 2), 1'(step / 2), 1'b0,
                    make_value(longint'(step))[255:0]);
      count_drops++;
    end
    wait_cycles(120);
    host.data_first_percent = 0;
    host.go_err_percent = 0;
    host.goerr_percent = 0;
    host.poison_percent = 0;
    mixed_traffic(200, 100, 10);
    finish_run();
  endtask

  task automatic measure_stream(string name, int count, bit requests_on, bit snoops_on, int stride,
                                bit random_sets, int snoop_stride = 0);
    longint unsigned tag;
    longint unsigned snoop_tag;
    longint unsigned first;
    longint unsigned request_base;
    longint unsigned snoop_base;
    longint unsigned request_end;
    longint unsigned snoop_end;
    real request_rate;
    real snoop_rate;
    tag = fresh_tag();
    next_tag += longint'(count);
    snoop_tag = fresh_tag();
    next_tag += longint'(count);
    drain();
    first = cycle;
    request_base = count_req_flits;
    snoop_base = count_snoops;
    request_end = first;
    snoop_end = first;
    fork
      // one read, one writeback and two evictions in every four requests, so
      // that neither data channel limits the request rate
      if (requests_on)
        for (int index = 0; index < count; index++) begin
          int set_index;
          int rn;
          line_t line;
          set_index = random_sets ? $urandom_range(127) : (index * stride) % 128;
          line = line_of(slice_address(tag + longint'(random_sets ? index : index * stride / 128), set_index));
          rn = index % REQUESTERS;
          while (mesh.requests_waiting() >= 4) @(negedge clk);
          case (index % 4)
            0: void'(mesh.send(rn, READ_SHARED, {line, 6'h0}, 1'b1));
            1: begin
              preload_dirty(rn, line, longint'(index) + 7000);
              void'(mesh.send(rn, WRITE_BACK_FULL, {line, 6'h0}, 1'b0));
            end
            default: begin
              preload_clean(rn, line, CACHE_SC);
              void'(mesh.send(rn, EVICT, {line, 6'h0}, 1'b0));
            end
          endcase
          @(negedge clk);
          if (index == count - 1) begin
            while (mesh.requests_waiting() > 0) @(negedge clk);
            request_end = cycle;
          end
        end
      if (snoops_on)
        for (int index = 0; index < count; index++) begin
          int set_index;
          int step;
          step = snoop_stride == 0 ? stride : snoop_stride;
          set_index = random_sets && snoop_stride == 0 ? $urandom_range(127) : (index * step) % 128;
          while (host.snoops_waiting() >= 4) @(negedge clk);
          host.send_snoop(SNP_DATA, line_of(slice_address(snoop_tag + longint'(index / 64), set_index)));
          @(negedge clk);
          if (index == count - 1) begin
            while (host.snoops_waiting() > 0) @(negedge clk);
            snoop_end = cycle;
          end
        end
    join
    request_rate = real'(count_req_flits - request_base) / real'(request_end - first + 1);
    snoop_rate = real'(count_snoops - snoop_base) / real'(snoop_end - first + 1);
    if (requests_on) $display("FIGURE %s_req_rate %0.3f", name, request_rate);
    if (snoops_on) $display("FIGURE %s_snp_rate %0.3f", name, snoop_rate);
    drain();
    if (requests_on && name == "random" && request_rate < 0.80)
      fail($sformatf("random request rate %0.3f below 0.80", request_rate));
    if (requests_on && name != "random" && request_rate < 0.40)
      fail($sformatf("%s request rate %0.3f below 0.40", name, request_rate));
    if (snoops_on && name == "random" && snoop_rate < 0.80)
      fail($sformatf("random snoop rate %0.3f below 0.80", snoop_rate));
    if (snoops_on && name != "random" && snoop_rate < 0.40)
      fail($sformatf("%s snoop rate %0.3f below 0.40", name, snoop_rate));
  endtask

  task automatic run_streams();
    power_up();
    host.round_trip = 60;
    measure_stream("random", 1000, 1, 1, 1, 1);
    measure_stream("strided", 800, 1, 1, 2, 0);
    measure_stream("mixed", 1000, 1, 1, 1, 1, 2);
    finish_run();
  endtask

  // DIRECTED CASES

  function automatic logic [511:0] hex_value(string text);
    logic [511:0] value;
    value = '0;
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      logic [3:0] digit;
      character = text[index];
      if (character >= "0" && character <= "9") digit = 4'(character - "0");
      else if (character >= "a" && character <= "f") digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F") digit = 4'(character - "A" + 10);
      else digit = 4'h0;
      value = (value << 4) | 512'(digit);
    end
    return value;
  endfunction

  function automatic void split(string text, ref string tokens [$]);
    string token;
    tokens.delete();
    token = "";
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      character = text[index];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(character)};
      end
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  function automatic bit read_lines(string path, ref string lines [$]);
    int handle;
    string text;
    lines.delete();
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() == 0 || text[0] == "#") continue;
      lines.push_back(text);
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic int key_length(string kind);
    case (kind)
      "txdat": return 4;
      "txrsp": return 3;
      "d2h_data": return 3;
      default: return 2;
    endcase
  endfunction

  function automatic bit tokens_match(string observed [$], string expected [$]);
    if (observed.size() != expected.size()) return 0;
    foreach (expected[index]) begin
      string want;
      string have;
      want = expected[index];
      have = observed[index];
      if (want.len() != have.len()) return 0;
      for (int position = 0; position < want.len(); position++)
        if (want[position] != "x" && want[position] != have[position]) return 0;
    end
    return 1;
  endfunction

  function automatic string event_key(string words [$]);
    string key;
    key = "";
    for (int position = 0; position < key_length(words[0]) && position < words.size(); position++)
      key = position == 0 ? words[0] : {key, " ", words[position]};
    return key;
  endfunction

  // Expected events are indexed by key, so that a case with a flip's 8,192
  // sequencer lines compares in linear time.
  function automatic void compare_events(string name, string expected [$], string observed [$],
                                         string loose [$]);
    int by_key [string][$];
    int loose_left [string];
    bit used [];
    int unexpected;
    int missing;
    used = new[expected.size()];
    foreach (loose[index]) begin
      if (!loose_left.exists(loose[index])) loose_left[loose[index]] = 0;
      loose_left[loose[index]]++;
    end
    foreach (expected[index]) begin
      string want [$];
      split(expected[index], want);
      if (want.size() == 0 || want[0] == "count") begin
        used[index] = 1;
        continue;
      end
      by_key[event_key(want)].push_back(index);
    end
    unexpected = 0;
    foreach (observed[index]) begin
      string have [$];
      string want [$];
      string key;
      bit matched;
      split(observed[index], have);
      key = event_key(have);
      matched = 0;
      if (by_key.exists(key) && by_key[key].size() > 0) begin
        split(expected[by_key[key][0]], want);
        if (want[0] == "axi_r" && want.size() == 5 && have.size() == 4) begin
          logic [31:0] mask;
          mask = 32'(hex_value(want[4]));
          matched = want[2] == have[2] && (32'(hex_value(have[3])) & mask) == 32'(hex_value(want[3]));
        end else begin
          matched = tokens_match(have, want);
        end
        if (matched) used[by_key[key].pop_front()] = 1;
      end
      if (!matched && loose_left.exists(observed[index]) && loose_left[observed[index]] > 0) begin
        loose_left[observed[index]]--;
        matched = 1;
      end
      if (!matched) begin
        unexpected++;
        if (unexpected <= 10) fail($sformatf("case %s: unexpected or wrong event: %s", name, observed[index]));
      end
    end
    if (unexpected > 10) fail($sformatf("case %s: %0d more unexpected or wrong events", name, unexpected - 10));
    missing = 0;
    foreach (expected[index])
      if (!used[index]) begin
        missing++;
        if (missing <= 10) fail($sformatf("case %s: missing event: %s", name, expected[index]));
      end
    if (missing > 10) fail($sformatf("case %s: %0d more expected events missing", name, missing - 10));
    missing = 0;
    foreach (loose_left[event_text]) missing += loose_left[event_text];
    if (missing > 0) fail($sformatf("case %s: %0d of %0d sequencer D2H requests missing", name, missing,
                                    loose.size()));
  endfunction

  // A flip's sequencer lines stand as one line in the expected file. Their
  // order against the other D2H requests of a line is free.
  function automatic void expand_flips(ref string expected [$], ref string loose [$]);
    string expanded [$];
    loose.delete();
    foreach (expected[index]) begin
      string words [$];
      split(expected[index], words);
      if (words.size() == 3 && words[0] == "d2h_flip") begin
        line_t first;
        first = 46'(hex_value(words[1]));
        for (int step = 0; step < words[2].atoi(); step++)
          loose.push_back($sformatf("d2h_req %012h %02h", first + 46'(4 * step), RD_OWN_NO_DATA));
      end else begin
        expanded.push_back(expected[index]);
      end
    end
    expected = expanded;
  endfunction

  typedef struct {
    int time_at;
    string tokens [$];
  } command_t;

  task automatic run_case(string name);
    string stimulus [$];
    string expected [$];
    string axi_events [$];
    string loose [$];
    line_t same_entry [$];
    command_t timed [$];
    command_t csr [$];
    int end_time;
    int sync_times [$];
    longint unsigned sync_shifts [$];
    longint unsigned shift;
    longint unsigned start;
    string tokens [$];
    int copyback_default;
    int pool_default [3];

    if (!read_lines({"tests/cases/", name, ".stim"}, stimulus) ||
        !read_lines({"tests/cases/", name, ".exp"}, expected)) begin
      fail($sformatf("case %s: files missing in tests/cases", name));
      return;
    end
    expand_flips(expected, loose);
    $display("case %s: %0d stimulus lines, %0d expected events", name, stimulus.size(),
             expected.size() + loose.size());
    drain();
    axil.write(REG_REQ_COUNT, 32'hFFFFFFFF);
    end_time = 1000;
    shift = 0;
    foreach (stimulus[index]) begin
      line_t line;
      split(stimulus[index], tokens);
      if (tokens.size() == 0) continue;
      case (tokens[0])
        "case", "#": ;
        "mem": begin
          line = 46'(hex_value(tokens[1]));
          host_memory[line] = hex_value(tokens[2]);
          golden[line] = host_memory[line];
        end
        "line": begin
          int rn;
          cache_state_t state;
          rn = int'(hex_value(tokens[1])) - int'(REQUESTER_BASE);
          line = 46'(hex_value(tokens[2]));
          state = tokens[3] == "UD" ? CACHE_UD : tokens[3] == "UC" ? CACHE_UC : tokens[3] == "SC" ? CACHE_SC : CACHE_I;
          set_cache(rn, line, state, hex_value(tokens[4]));
          if (state == CACHE_UD) begin
            golden[line] = hex_value(tokens[4]);
            host_directory[line] = DIR_M;
          end else if (state == CACHE_UC) begin
            host_directory[line] = DIR_E;
          end else if (state == CACHE_SC && directory_of(line) == DIR_I) begin
            host_directory[line] = DIR_S;
          end
        end
        "host": begin
          answer_t answer;
          line = 46'(hex_value(tokens[1]));
          answer.delay = tokens[2].atoi();
          answer.go = tokens[3] == "S" ? GO_S : tokens[3] == "E" ? GO_E : tokens[3] == "M" ? GO_M :
                      tokens[3] == "I" ? GO_I : tokens[3] == "X" ? GO_ERR : GO_NONE;
          answer.data_first = tokens[4].atoi();
          answer.poison = 2'(tokens[5].atoi());
          answer.goerr = 2'(tokens[6].atoi());
          answer.uqid = 12'(hex_value(tokens[7]));
          host.answers[line].push_back(answer);
        end
        "snpafter": begin
          follow_t follow;
          line = 46'(hex_value(tokens[1]));
          follow.op = 3'(hex_value(tokens[2]));
          follow.uqid = 12'(hex_value(tokens[3]));
          follow.gap = tokens[4].atoi();
          host.follow_snoops[line].push_back(follow);
        end
        "meshans": begin
          line = 46'(hex_value(tokens[1]));
          mesh.force_answer(line, tokens[2] == "d" ? 2'd1 : 2'd0, 3'(hex_value(tokens[3])),
                            tokens[4] == "-" ? '0 : hex_value(tokens[4]));
        end
        "flipanswer": begin
          host.flip_delay = tokens[1].atoi();
          host.flip_answer = tokens[2] == "M" ? GO_M : tokens[2] == "I" ? GO_I : tokens[2] == "X" ? GO_ERR : GO_E;
        end
        "sameentry": begin
          same_entry.push_back(46'(hex_value(tokens[1])));
          same_entry.push_back(46'(hex_value(tokens[2])));
        end
        "end": end_time = tokens[1].atoi();
        "csr_write", "csr_read": begin
          command_t command;
          command.time_at = tokens[1].atoi();
          command.tokens = tokens;
          csr.push_back(command);
        end
        "req", "snp", "h2d_rsp", "h2d_data", "hold", "rx_rsp", "rx_dat", "store", "flipwait", "flipnear",
        "copyback", "credits", "compack": begin
          command_t command;
          command.time_at = tokens[1].atoi();
          command.tokens = tokens;
          timed.push_back(command);
          if (tokens[0] == "flipwait" || tokens[0] == "flipnear") sync_times.push_back(command.time_at);
        end
        default: fail($sformatf("case %s: unknown stimulus line %s", name, stimulus[index]));
      endcase
    end

    copyback_default = mesh.copyback_delay;
    pool_default = mesh.pool;
    observed.delete();
    case_cqid.delete();
    capture = 1;
    start = cycle;
    fork
      begin
        int access_index;
        access_index = 0;
        foreach (csr[index]) begin
          logic [31:0] value;
          logic [1:0] result;
          bit ok;
          string words [$];
          int syncs;
          longint unsigned moved;
          words = csr[index].tokens;
          syncs = 0;
          foreach (sync_times[point]) if (sync_times[point] <= csr[index].time_at) syncs = point + 1;
          while (sync_shifts.size() < syncs) @(negedge clk);
          moved = syncs > 0 ? sync_shifts[syncs - 1] : 0;
          while (cycle < start + longint'(csr[index].time_at) + moved) @(negedge clk);
          if (words[0] == "csr_write") begin
            logic [11:0] offset;
            logic [31:0] data;
            logic [3:0] bytes;
            offset = 12'(hex_value(words[2]));
            data = 32'(hex_value(words[3]));
            bytes = 4'(hex_value(words[4]));
            axil.access(1, offset, data, bytes, result, value, ok);
            axi_events.push_back($sformatf("axi_w %03h %01h", access_index, result));
            if (ok && result == 2'b00) begin
              if (offset[11:2] == REG_NODE[11:2]) begin
                if (bytes[0]) node_id = data[6:0];
                if (bytes[2]) snoop_target = data[22:16];
              end
              if (offset[11:2] == REG_DEVMEM[11:2]) begin
                for (int lane = 0; lane < 4; lane++)
                  if (bytes[lane]) devmem_register[8*lane +: 8] = data[8*lane +: 8];
                devmem_register = devmem_register & 32'h8003FFFF;
              end
              if (offset >= REG_BIAS && offset <= 12'h7FF)
                for (int lane = 0; lane < 4; lane++)
                  if (bytes[lane]) bias_words[offset[9:2]][8*lane +: 8] = data[8*lane +: 8];
            end
          end else begin
            axil.access(0, 12'(hex_value(words[2])), 32'h0, 4'h0, result, value, ok);
            axi_events.push_back($sformatf("axi_r %03h %01h %08h", access_index, result, value));
          end
          access_index++;
        end
      end
      begin
        foreach (timed[index]) begin
          string words [$];
          words = timed[index].tokens;
          while (cycle < start + longint'(timed[index].time_at) + shift) @(posedge clk);
          case (words[0])
            "req": begin
              int rn;
              rn = int'(hex_value(words[2])) - int'(REQUESTER_BASE);
              void'(mesh.send_txn(rn, 8'(hex_value(words[3])), 6'(hex_value(words[4])),
                                   52'(hex_value(words[5])), 1'(words[6].atoi()),
                                   words.size() > 7 ? words[7].atoi() : 0));
            end
            "snp": host.send_snoop_uqid(3'(hex_value(words[2])), 46'(hex_value(words[3])),
                                        12'(hex_value(words[4])), words.size() > 5 ? words[5].atoi() : 0);
            "store": device_store_value(int'(hex_value(words[2])) - int'(REQUESTER_BASE),
                                        46'(hex_value(words[3])), hex_value(words[4]));
            "flipwait", "flipnear": begin
              // Later commands move by however much longer the flip takes.
              // flipnear holds them until the flip lacks at most N GOs.
              int lacking;
              lacking = words[0] == "flipnear" ? words[2].atoi() : 0;
              if (!flip_running() && flip_done_cycle < start)
                fail($sformatf("case %s: no bias flip ran before the %s at %0d", name, words[0],
                               timed[index].time_at));
              while (flip_running() && FLIP_LINES - flip_gos > lacking &&
                     !(flip_late && cycle > flip_deadline() + 16)) @(posedge clk);
              if (words[0] == "flipwait") wait_cycles(20);
              if (cycle > start + longint'(timed[index].time_at) + shift)
                shift = cycle - start - longint'(timed[index].time_at);
              $display("case %s: %s at cycle %0d, %0d of %0d GOs, later commands move by %0d cycles", name,
                       words[0], cycle, flip_running() ? flip_gos : FLIP_LINES, FLIP_LINES, shift);
              sync_shifts.push_back(shift);
            end
            "h2d_rsp": begin
              host.raw_response(1, 4'(hex_value(words[2])), 12'(hex_value(words[3])),
                                12'(hex_value(words[4])));
              count_drops++;
            end
            "h2d_data": begin
              host.raw_data(1, 12'(hex_value(words[2])), 1'(words[3].atoi()), 1'(words[4].atoi()),
                            1'(words[5].atoi()), 256'(hex_value(words[6])));
              count_drops++;
            end
            "rx_rsp": begin
              mesh.stray_response(5'(hex_value(words[2])), 8'(hex_value(words[3])));
              count_drops++;
            end
            "rx_dat": begin
              mesh.stray_data(4'(hex_value(words[2])), 8'(hex_value(words[3])));
              count_drops += 2;
            end
            "copyback": mesh.copyback_delay = words[2].atoi();
            "credits": begin
              int channel;
              channel = words[2] == "snp" ? 0 : words[2] == "rsp" ? 1 : 2;
              mesh.pool[channel] = words[3].atoi();
              mesh.return_delay[channel] = words[4].atoi();
            end
            "compack": begin
              mesh.ack_first_beat = words[2] == "1";
              mesh.ack_delay = words[3].atoi();
            end
            "hold": begin
              int channel;
              channel = words[2] == "snp" ? 0 : words[2] == "rsp" ? 1 : 2;
              mesh.hold_until[channel] = start + longint'(words[1].atoi()) + longint'(words[3].atoi());
            end
            default: ;
          endcase
        end
      end
    join
    while (cycle < start + longint'(end_time) + shift &&
           (outstanding_requests > 0 || outstanding_snoops > 0 || observed.size() + axi_events.size() <
            expected.size() + loose.size() - 8)) @(negedge clk);
    drain(4000);
    wait_cycles(50);
    capture = 0;
    foreach (axi_events[index]) observed.push_back(axi_events[index]);
    compare_events(name, expected, observed, loose);
    for (int index = 0; index + 1 < same_entry.size(); index += 2) begin
      if (!case_cqid.exists(same_entry[index]) || !case_cqid.exists(same_entry[index + 1]) ||
          case_cqid[same_entry[index]] != case_cqid[same_entry[index + 1]])
        fail($sformatf("case %s: bench error: lines %s and %s did not take the same table entry", name,
                       line_name(same_entry[index]), line_name(same_entry[index + 1])));
    end

    // counters of the case
    foreach (expected[index]) begin
      logic [31:0] value;
      logic [31:0] low;
      logic [31:0] high;
      split(expected[index], tokens);
      if (tokens[0] != "count") continue;
      low = 32'(hex_value(tokens[2]));
      high = 32'(hex_value(tokens[3]));
      axil.read(12'(hex_value(tokens[1])), value);
      if (value < low || value > high)
        fail($sformatf("case %s: counter %s reads %0d, expected %0d to %0d", name, tokens[1], value,
                       low, high));
    end
    mesh.hold_until = '{0, 0, 0};
    mesh.copyback_delay = copyback_default;
    mesh.pool = pool_default;
    mesh.return_delay = '{2, 2, 2};
    mesh.ack_first_beat = 0;
    mesh.ack_delay = 3;
  endtask

  task automatic run_directed(string list);
    string names [$];
    // two credits on TXRSP and TXDAT, so that a hold in a case starves them
    mesh.pool = '{12, 2, 2};
    power_up(0);
    host.directed = 1;
    if (!read_lines({"tests/cases/", list, ".list"}, names)) begin
      fail($sformatf("tests/cases/%s.list is missing", list));
      return;
    end
    foreach (names[index]) begin
      string tokens [$];
      split(names[index], tokens);
      if (tokens.size() > 0) run_case(tokens[0]);
    end
    finish_run(0);
  endtask

  // MAIN
  bit run_started = 0;

  initial begin
    int number;
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", number)) void'($urandom(number));
    case (test_name)
      "directed": cycle_limit = 70000;
      "flips": cycle_limit = 40000;
      "rst_core": cycle_limit = 40000;
      "same_line": cycle_limit = 24000;
      default: cycle_limit = 20000;
    endcase
    if ($value$plusargs("max_cycles=%d", number)) cycle_limit = longint'(number);
    if ($value$plusargs("error_limit=%d", number)) error_limit = number;

    // capture mode, with the reset synchronizers bypassed and the clocks running
    if ($test$plusargs("test_mode")) test_mode = 1;
    $display("test %s, clk period %0.3f ns, test_mode %0d, scan_en %0d", test_name, period_ns, test_mode, scan_en);
    case (test_name)
      "workload", "coherent", "rst_core", "rst_axi", "same_line", "go_credit", "errors", "streams",
      "directed", "flips": run_started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        report_and_finish();
      end
    endcase
  end

  // Each run has a process of its own, so that Verilator builds it as a
  // separate function. One process for all of them compiled very slowly.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      report_and_finish();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "coherent") begin
      run_coherent();
      report_and_finish();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "rst_core") begin
      run_rst_core();
      report_and_finish();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "rst_axi") begin
      run_rst_axi();
      report_and_finish();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "same_line") begin
      run_same_line();
      report_and_finish();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "go_credit") begin
      run_go_credit();
      report_and_finish();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "errors") begin
      run_errors();
      report_and_finish();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "streams") begin
      run_streams();
      report_and_finish();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "directed" || test_name == "flips") begin
      run_directed(test_name);
      report_and_finish();
    end
  end

endmodule
