// CHI outbound link: TXSNP, TXRSP and TXDAT output flops, mesh credits and link activation.
module cxb_chi_tx
  import cxb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_in,
  input  logic         port_reset_in,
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
  input  logic [308:0] dat_flit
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
  // Every snoop opcode in use has bit 0 set and bits 4:3 clear, the TxnID is a
  // tracker below 32, the address is line aligned and RetToSrc is 0. The output
  // flop holds the other bits, and the constant ones are tied at the port.
  typedef struct packed {
    logic [45:0] line;
    logic [2:1]  opcode;
    logic [4:0]  tracker;
    logic [6:0]  src_id;
    logic [6:0]  tgt_id;
  } snp_sent_t;

  logic          snp_flitv;
  logic          rsp_flitv;
  logic          dat_flitv;
  /* verilator lint_off UNUSEDSIGNAL */
  chi_snp_flit_t snp_in;         // constant fields are not read
  /* verilator lint_on UNUSEDSIGNAL */
  chi_snp_flit_t snp_out;
  snp_sent_t     snp_next;
  snp_sent_t     snp_sent;

  assign snp_in = chi_snp_flit_t'(snp_flit);
  assign snp_next.line = snp_in.addr[48:3];
  assign snp_next.opcode = snp_in.opcode[2:1];
  assign snp_next.tracker = snp_in.txn_id[4:0];
  assign snp_next.src_id = snp_in.src_id;
  assign snp_next.tgt_id = snp_in.tgt_id;

  cxb_chi_tx_channel #(
    .WIDTH ($bits(snp_sent_t))
  ) u_snp_channel (
    .clk        (clk),
    .clear      (in_reset),
    .scan_en    (scan_en),
    .link_run   (link_run),
    .port_lcrdv (chi_txsnp_lcrdv),
    .port_flitv (snp_flitv),
    .port_flit  (snp_sent),
    .in_valid   (snp_valid),
    .in_ready   (snp_ready),
    .in_flit    (snp_next)
  );

  always_comb begin
    snp_out = '0;
    snp_out.tgt_id = snp_sent.tgt_id;
    snp_out.src_id = snp_sent.src_id;
    snp_out.txn_id = {3'd0, snp_sent.tracker};
    snp_out.opcode = {2'b00, snp_sent.opcode, 1'b1};
    snp_out.addr = {snp_sent.line, 3'd0};
  end

  assign chi_txsnp_flit = snp_out;

  // RESPONSES
  // Round robin between the two sources. A source is ready unless the other
  // one is valid and holds the turn. Source 0 takes part with its offer,
  // because its valid waits on the context read. An offer that then sends
  // nothing holds source 1 off for that cycle.
  // Both sources send only Comp and CompDBIDResp, which differ in opcode bit
  // 0. Resp is I or UC, and a DBID is a data-buffer slot below 128. The output
  // flop holds the bits that vary.
  typedef struct packed {
    logic [6:0] dbid;
    logic       unique_state;  // Resp UC rather than I
    logic [1:0] resp_err;
    logic       dbid_resp;     // CompDBIDResp rather than Comp
    logic [7:0] txn_id;
    logic [6:0] src_id;
    logic [6:0] tgt_id;
  } rsp_sent_t;

  logic          rsp_turn;       // source that wins a tie
  logic          rsp_channel_ready;
  logic          rsp_select;
  logic          rsp_send_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  chi_rsp_flit_t rsp_in;         // constant fields are not read
  /* verilator lint_on UNUSEDSIGNAL */
  chi_rsp_flit_t rsp_out;
  rsp_sent_t     rsp_next;
  rsp_sent_t     rsp_sent;

  assign rsp_select = rsp_valid[1] && (rsp_turn || !rsp_offer0);
  assign rsp_ready[0] = rsp_channel_ready && !(rsp_valid[1] && rsp_turn);
  assign rsp_ready[1] = rsp_channel_ready && rsp_select;
  assign rsp_send_valid = rsp_select ? rsp_valid[1] : rsp_valid[0];
  assign rsp_in = chi_rsp_flit_t'(rsp_select ? rsp_flit1 : rsp_flit0);

  assign rsp_next.dbid = rsp_in.dbid[6:0];
  assign rsp_next.unique_state = rsp_in.resp[1];
  assign rsp_next.resp_err = rsp_in.resp_err;
  assign rsp_next.dbid_resp = rsp_in.opcode[0];
  assign rsp_next.txn_id = rsp_in.txn_id;
  assign rsp_next.src_id = rsp_in.src_id;
  assign rsp_next.tgt_id = rsp_in.tgt_id;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      rsp_turn <= 1'b0;
    end else if (rsp_channel_ready && rsp_send_valid) begin
      rsp_turn <= !rsp_select;
    end
  end

  cxb_chi_tx_channel #(
    .WIDTH ($bits(rsp_sent_t))
  ) u_rsp_channel (
    .clk        (clk),
    .clear      (in_reset),
    .scan_en    (scan_en),
    .link_run   (link_run),
    .port_lcrdv (chi_txrsp_lcrdv),
    .port_flitv (rsp_flitv),
    .port_flit  (rsp_sent),
    .in_valid   (rsp_send_valid),
    .in_ready   (rsp_channel_ready),
    .in_flit    (rsp_next)
  );

  always_comb begin
    rsp_out.tgt_id = rsp_sent.tgt_id;
    rsp_out.src_id = rsp_sent.src_id;
    rsp_out.txn_id = rsp_sent.txn_id;
    rsp_out.opcode = rsp_sent.dbid_resp ? RSP_COMP_DBID_RESP : RSP_COMP;
    rsp_out.resp_err = rsp_sent.resp_err;
    rsp_out.resp = rsp_sent.unique_state ? RESP_UC : RESP_I;
    rsp_out.dbid = {1'b0, rsp_sent.dbid};
  end

  assign chi_txrsp_flit = rsp_out;

  // DATA
  // TXDAT carries CompData alone, with HomeNID equal to SrcID, the four Poison
  // bits equal, and RespErr OK or DERR. The output flop holds one copy of each
  // field that varies, and the rest is tied or repeated at the port.
  typedef struct packed {
    logic [255:0] data;
    logic         poison;
    logic         upper_half;    // DataID bit 1
    logic [6:0]   dbid;
    logic [2:0]   resp;
    logic         data_error;    // RespErr bit 1
    logic [7:0]   txn_id;
    logic [6:0]   src_id;
    logic [6:0]   tgt_id;
  } dat_sent_t;

  /* verilator lint_off UNUSEDSIGNAL */
  chi_dat_flit_t dat_in;         // constant and repeated fields are not read
  /* verilator lint_on UNUSEDSIGNAL */
  chi_dat_flit_t dat_out;
  dat_sent_t     dat_next;
  dat_sent_t     dat_sent;

  assign dat_in = chi_dat_flit_t'(dat_flit);
  assign dat_next.data = dat_in.data;
  assign dat_next.poison = dat_in.poison[0];
  assign dat_next.upper_half = dat_in.data_id[1];
  assign dat_next.dbid = dat_in.dbid[6:0];
  assign dat_next.resp = dat_in.resp;
  assign dat_next.data_error = dat_in.resp_err[1];
  assign dat_next.txn_id = dat_in.txn_id;
  assign dat_next.src_id = dat_in.src_id;
  assign dat_next.tgt_id = dat_in.tgt_id;

  cxb_chi_tx_channel #(
    .WIDTH ($bits(dat_sent_t))
  ) u_dat_channel (
    .clk        (clk),
    .clear      (in_reset),
    .scan_en    (scan_en),
    .link_run   (link_run),
    .port_lcrdv (chi_txdat_lcrdv),
    .port_flitv (dat_flitv),
    .port_flit  (dat_sent),
    .in_valid   (dat_valid),
    .in_ready   (dat_ready),
    .in_flit    (dat_next)
  );

  always_comb begin
    dat_out = '0;
    dat_out.tgt_id = dat_sent.tgt_id;
    dat_out.src_id = dat_sent.src_id;
    dat_out.txn_id = dat_sent.txn_id;
    dat_out.home_nid = dat_sent.src_id;
    dat_out.opcode = DAT_COMP_DATA;
    dat_out.resp_err = {dat_sent.data_error, 1'b0};
    dat_out.resp = dat_sent.resp;
    dat_out.dbid = {1'b0, dat_sent.dbid};
    dat_out.data_id = {dat_sent.upper_half, 1'b0};
    dat_out.poison = {4{dat_sent.poison}};
    dat_out.data = dat_sent.data;
  end

  assign chi_txdat_flit = dat_out;

  // PORT QUALIFICATION
  // Low from the moment rst_n falls, because the synchronizer output is set
  // asynchronously. The flops behind them are cleared only at the next edges.
  assign chi_tx_linkactivereq = link_request && !port_reset_in;
  assign chi_txsnp_flitv = snp_flitv && !port_reset_in;
  assign chi_txrsp_flitv = rsp_flitv && !port_reset_in;
  assign chi_txdat_flitv = dat_flitv && !port_reset_in;

endmodule
