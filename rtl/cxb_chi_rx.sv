// CHI inbound link: flit capture, link activation and credit return for RXREQ, RXRSP and RXDAT.
module cxb_chi_rx (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         port_reset_in,
  input  logic         core_ready,
  input  logic         scan_en,

  // PORT SIDE
  input  logic         chi_rxreq_flitv,
  input  logic [80:0]  chi_rxreq_flit,
  output logic         chi_rxreq_lcrdv,
  input  logic         chi_rxrsp_flitv,
  input  logic [39:0]  chi_rxrsp_flit,
  output logic         chi_rxrsp_lcrdv,
  input  logic         chi_rxdat_flitv,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [308:0] chi_rxdat_flit,  // bit 308 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         chi_rxdat_lcrdv,
  input  logic         chi_rx_linkactivereq,
  output logic         chi_rx_linkactiveack,

  // SETTINGS
  input  logic [3:0]   credit_req,
  input  logic [3:0]   credit_rsp,
  input  logic [3:0]   credit_dat,

  // CORE SIDE
  output logic         req_valid,
  input  logic         req_ready,
  output logic [80:0]  req_flit,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [39:0]  rsp_flit,
  output logic         dat_valid,
  input  logic         dat_ready,
  output logic [308:0] dat_flit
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
  logic link_request;
  logic link_ack;
  logic link_run;
  logic req_home;
  logic rsp_home;
  logic dat_home;

  always_ff @(posedge clk) begin
    link_request <= chi_rx_linkactivereq;
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      link_ack <= 1'b0;
    end else if (!link_ack) begin
      link_ack <= link_request;
    end else if (!link_request && req_home && rsp_home && dat_home) begin
      link_ack <= 1'b0;
    end
  end

  assign link_run = link_request && link_ack;

  // CHANNELS
  logic req_lcrdv;
  logic rsp_lcrdv;
  logic dat_lcrdv;

  cxb_chi_rx_queue #(
    .WIDTH        (81),
    .OPCODE_LSB   (22),
    .OPCODE_WIDTH (6),
    .OUTPUT_FLOP  (1'b1)
  ) u_req_queue (
    .clk          (clk),
    .clear        (in_reset),
    .scan_en      (scan_en),
    .grant_enable (link_run),
    .credit_limit (credit_req),
    .credits_home (req_home),
    .port_flitv   (chi_rxreq_flitv),
    .port_flit    (chi_rxreq_flit),
    .port_lcrdv   (req_lcrdv),
    .out_valid    (req_valid),
    .out_ready    (req_ready),
    .out_flit     (req_flit)
  );

  cxb_chi_rx_queue #(
    .WIDTH        (40),
    .OPCODE_LSB   (22),
    .OPCODE_WIDTH (5),
    .OUTPUT_FLOP  (1'b1)
  ) u_rsp_queue (
    .clk          (clk),
    .clear        (in_reset),
    .scan_en      (scan_en),
    .grant_enable (link_run),
    .credit_limit (credit_rsp),
    .credits_home (rsp_home),
    .port_flitv   (chi_rxrsp_flitv),
    .port_flit    (chi_rxrsp_flit),
    .port_lcrdv   (rsp_lcrdv),
    .out_valid    (rsp_valid),
    .out_ready    (rsp_ready),
    .out_flit     (rsp_flit)
  );

  // The reserved top bit of a DAT flit is neither stored nor forwarded
  cxb_chi_rx_queue #(
    .WIDTH        (308),
    .OPCODE_LSB   (29),
    .OPCODE_WIDTH (4)
  ) u_dat_queue (
    .clk          (clk),
    .clear        (in_reset),
    .scan_en      (scan_en),
    .grant_enable (link_run),
    .credit_limit (credit_dat),
    .credits_home (dat_home),
    .port_flitv   (chi_rxdat_flitv),
    .port_flit    (chi_rxdat_flit[307:0]),
    .port_lcrdv   (dat_lcrdv),
    .out_valid    (dat_valid),
    .out_ready    (dat_ready),
    .out_flit     (dat_flit[307:0])
  );

  assign dat_flit[308] = 1'b0;

  // PORT QUALIFICATION
  // The synchronizer output is set asynchronously, so these outputs fall at
  // once when rst_n falls, before any flop has been cleared. This is a path
  // from the synchronizer flop to the ports.
  assign chi_rx_linkactiveack = link_ack && !port_reset_in;
  assign chi_rxreq_lcrdv = req_lcrdv && !port_reset_in;
  assign chi_rxrsp_lcrdv = rsp_lcrdv && !port_reset_in;
  assign chi_rxdat_lcrdv = dat_lcrdv && !port_reset_in;

endmodule
