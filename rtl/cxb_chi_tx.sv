// CHI outbound link: TXSNP, TXRSP and TXDAT output flops, mesh credits and link activation.
module cxb_chi_tx (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         core_ready,
  input  logic         scan_en,

  // PORT SIDE
  output logic         chi_txsnp_flitv,
  output logic [76:0]  chi_txsnp_flit,
  input  logic         chi_txsnp_lcrdv,
  output logic         chi_txrsp_flitv,
  output logic [39:0]  chi_txrsp_flit,
  input  logic         chi_txrsp_lcrdv,
  output logic         chi_txdat_flitv,
  output logic [308:0] chi_txdat_flit,
  input  logic         chi_txdat_lcrdv,
  output logic         chi_tx_linkactivereq,
  input  logic         chi_tx_linkactiveack,

  // CORE SIDE
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [76:0]  snp_flit,
  input  logic [1:0]   rsp_valid,
  input  logic         rsp_offer0,     // source 0 may be valid, known from its flops
  output logic [1:0]   rsp_ready,
  input  logic [39:0]  rsp_flit0,
  input  logic [39:0]  rsp_flit1,
  input  logic         dat_valid,
  output logic         dat_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [308:0] dat_flit  // bit 308 reserved
  /* verilator lint_on UNUSEDSIGNAL */
);

  // RESET
  logic reset;
  logic in_reset;

  (* keep *)  // one reset flop per unit, never merged across the core
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  assign in_reset = reset || !core_ready;

  // LINK ACTIVATION
  // The request rises again only from STOP, after the mesh has dropped the
  // ack of the previous activation.
  logic link_ack;
  logic link_request;
  logic link_run;

  always_ff @(posedge clk) begin
    link_ack <= chi_tx_linkactiveack;
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      link_request <= 1'b0;
    end else if (!link_ack) begin
      link_request <= 1'b1;
    end
  end

  assign link_run = link_request && link_ack;

  // SNOOPS
  logic snp_flitv;
  logic rsp_flitv;
  logic dat_flitv;

  cxb_chi_tx_channel #(
    .WIDTH (77)
  ) u_snp_channel (
    .clk        (clk),
    .clear      (in_reset),
    .scan_en    (scan_en),
    .link_run   (link_run),
    .port_lcrdv (chi_txsnp_lcrdv),
    .port_flitv (snp_flitv),
    .port_flit  (chi_txsnp_flit),
    .in_valid   (snp_valid),
    .in_ready   (snp_ready),
    .in_flit    (snp_flit)
  );

  // RESPONSES
  // Round robin between the two sources. A source is ready unless the other
  // one is valid and holds the turn. Source 0 takes part with its offer,
  // because its valid waits on the context read. An offer that then sends
  // nothing holds source 1 off for that cycle.
  logic        rsp_turn;       // source that wins a tie
  logic        rsp_channel_ready;
  logic        rsp_select;
  logic        rsp_send_valid;
  logic [39:0] rsp_flit;

  assign rsp_select = rsp_valid[1] && (rsp_turn || !rsp_offer0);
  assign rsp_ready[0] = rsp_channel_ready && !(rsp_valid[1] && rsp_turn);
  assign rsp_ready[1] = rsp_channel_ready && rsp_select;
  assign rsp_send_valid = rsp_select ? rsp_valid[1] : rsp_valid[0];
  assign rsp_flit = rsp_select ? rsp_flit1 : rsp_flit0;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      rsp_turn <= 1'b0;
    end else if (rsp_channel_ready && rsp_send_valid) begin
      rsp_turn <= !rsp_select;
    end
  end

  cxb_chi_tx_channel #(
    .WIDTH (40)
  ) u_rsp_channel (
    .clk        (clk),
    .clear      (in_reset),
    .scan_en    (scan_en),
    .link_run   (link_run),
    .port_lcrdv (chi_txrsp_lcrdv),
    .port_flitv (rsp_flitv),
    .port_flit  (chi_txrsp_flit),
    .in_valid   (rsp_send_valid),
    .in_ready   (rsp_channel_ready),
    .in_flit    (rsp_flit)
  );

  // DATA
  cxb_chi_tx_channel #(
    .WIDTH (308)
  ) u_dat_channel (
    .clk        (clk),
    .clear      (in_reset),
    .scan_en    (scan_en),
    .link_run   (link_run),
    .port_lcrdv (chi_txdat_lcrdv),
    .port_flitv (dat_flitv),
    .port_flit  (chi_txdat_flit[307:0]),
    .in_valid   (dat_valid),
    .in_ready   (dat_ready),
    .in_flit    (dat_flit[307:0])
  );

  assign chi_txdat_flit[308] = 1'b0;

  // PORT QUALIFICATION
  // Low from the moment rst_n falls, because the synchronizer output is set
  // asynchronously. The flops behind them are cleared only at the next edges.
  assign chi_tx_linkactivereq = link_request && !reset_in;
  assign chi_txsnp_flitv = snp_flitv && !reset_in;
  assign chi_txrsp_flitv = rsp_flitv && !reset_in;
  assign chi_txdat_flitv = dat_flitv && !reset_in;

endmodule
