// Anole-CXB, one slice of the CXL.cache to CHI coherence bridge.
module anole_cxb
  import cxb_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16,
  parameter int RESET_QUIET_CYCLES = 2048,
  localparam int WIW = $clog2(WINDOW_DEPTH)  // window index width
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,           // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // CHI
  input  logic         chi_rxreq_flitv,
  input  logic [80:0]  chi_rxreq_flit,
  output logic         chi_rxreq_lcrdv,
  input  logic         chi_rxrsp_flitv,
  input  logic [39:0]  chi_rxrsp_flit,
  output logic         chi_rxrsp_lcrdv,
  input  logic         chi_rxdat_flitv,
  input  logic [308:0] chi_rxdat_flit,
  output logic         chi_rxdat_lcrdv,
  output logic         chi_txsnp_flitv,
  output logic [76:0]  chi_txsnp_flit,
  input  logic         chi_txsnp_lcrdv,
  output logic         chi_txrsp_flitv,
  output logic [39:0]  chi_txrsp_flit,
  input  logic         chi_txrsp_lcrdv,
  output logic         chi_txdat_flitv,
  output logic [308:0] chi_txdat_flit,
  input  logic         chi_txdat_lcrdv,
  input  logic         chi_rx_linkactivereq,
  output logic         chi_rx_linkactiveack,
  output logic         chi_tx_linkactivereq,
  input  logic         chi_tx_linkactiveack,

  // CXL.cache
  output logic         cxl_d2h_req_valid,
  input  logic         cxl_d2h_req_ready,
  output logic [4:0]   cxl_d2h_req_opcode,
  output logic [11:0]  cxl_d2h_req_cqid,
  output logic [45:0]  cxl_d2h_req_address,
  output logic         cxl_d2h_rsp_valid,
  input  logic         cxl_d2h_rsp_ready,
  output logic [4:0]   cxl_d2h_rsp_opcode,
  output logic [11:0]  cxl_d2h_rsp_uqid,
  output logic         cxl_d2h_data_valid,
  input  logic         cxl_d2h_data_ready,
  output logic [11:0]  cxl_d2h_data_uqid,
  output logic         cxl_d2h_data_chunk,
  output logic         cxl_d2h_data_bogus,
  output logic         cxl_d2h_data_poison,
  output logic [255:0] cxl_d2h_data_data,
  input  logic         cxl_h2d_req_valid,
  output logic         cxl_h2d_req_ready,
  input  logic [2:0]   cxl_h2d_req_opcode,
  input  logic [45:0]  cxl_h2d_req_address,
  input  logic [11:0]  cxl_h2d_req_uqid,
  input  logic         cxl_h2d_rsp_valid,
  output logic         cxl_h2d_rsp_ready,
  input  logic [3:0]   cxl_h2d_rsp_opcode,
  input  logic [11:0]  cxl_h2d_rsp_rspdata,
  input  logic [11:0]  cxl_h2d_rsp_cqid,
  input  logic         cxl_h2d_data_valid,
  output logic         cxl_h2d_data_ready,
  input  logic [11:0]  cxl_h2d_data_cqid,
  input  logic         cxl_h2d_data_chunk,
  input  logic         cxl_h2d_data_goerr,
  input  logic         cxl_h2d_data_poison,
  input  logic [255:0] cxl_h2d_data_data,

  // AXI4-Lite
  input  logic         s_axi_aw_valid,
  output logic         s_axi_aw_ready,
  input  logic [11:0]  s_axi_aw_addr,
  input  logic         s_axi_w_valid,
  output logic         s_axi_w_ready,
  input  logic [31:0]  s_axi_w_data,
  input  logic [3:0]   s_axi_w_strb,
  output logic         s_axi_b_valid,
  input  logic         s_axi_b_ready,
  output logic [1:0]   s_axi_b_resp,
  input  logic         s_axi_ar_valid,
  output logic         s_axi_ar_ready,
  input  logic [11:0]  s_axi_ar_addr,
  output logic         s_axi_r_valid,
  input  logic         s_axi_r_ready,
  output logic [31:0]  s_axi_r_data,
  output logic [1:0]   s_axi_r_resp
);

  assign scan_out = '0;

  // RESETS
  logic core_reset;
  logic axi_reset;
  logic core_ready;
  logic [5:0] core_ready_copy;

  cxb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_out (core_reset)
  );

  // Each CHI and CXL unit gates its ports from a synchronizer of its own, placed
  // beside it. The core's synchronizer sits by the reset pin on the north edge,
  // and the gating fed from it missed the CXL port budget on the east edge.
  logic chi_rx_port_reset;
  logic chi_tx_port_reset;
  logic cxl_rx_port_reset;
  logic cxl_tx_port_reset;

  cxb_reset_sync u_chi_rx_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_out (chi_rx_port_reset)
  );

  cxb_reset_sync u_chi_tx_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_out (chi_tx_port_reset)
  );

  cxb_reset_sync u_cxl_rx_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_out (cxl_rx_port_reset)
  );

  cxb_reset_sync u_cxl_tx_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_out (cxl_tx_port_reset)
  );

  cxb_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .reset_out (axi_reset)
  );

  // SETTINGS AND STATUS
  logic [6:0]  node_id;
  logic [6:0]  snp_target;
  logic        devmem_enable;
  logic [17:0] devmem_base;
  logic [3:0]  credit_req;
  logic [3:0]  credit_rsp;
  logic [3:0]  credit_dat;
  logic [3:0]  write_age;
  logic [5:0]  window_used;
  logic [5:0]  tracker_used;
  logic [5:0]  replay_used;
  logic        flip_busy;
  logic        reset_quiet;
  logic        count_req;
  logic        count_snp;
  logic        count_replay;
  logic        count_stall;
  logic [2:0]  count_drop;
  logic        count_drop_data;
  logic        count_flip;
  logic [1:0]  count_error;
  logic        count_error_request;
  logic        count_ctx_stall;

  // CHI RECEIVE
  logic         req_valid;
  logic         req_ready;
  logic [80:0]  req_flit;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [39:0]  rsp_flit;
  logic         dat_valid;
  logic         dat_ready;
  logic [308:0] dat_flit;

  cxb_chi_rx u_chi_rx (
    .clk                  (clk),
    .reset_in             (core_reset),
    .port_reset_in        (chi_rx_port_reset),
    .core_ready           (core_ready_copy[0]),
    .scan_en              (scan_en),
    .chi_rxreq_flitv      (chi_rxreq_flitv),
    .chi_rxreq_flit       (chi_rxreq_flit),
    .chi_rxreq_lcrdv      (chi_rxreq_lcrdv),
    .chi_rxrsp_flitv      (chi_rxrsp_flitv),
    .chi_rxrsp_flit       (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv      (chi_rxrsp_lcrdv),
    .chi_rxdat_flitv      (chi_rxdat_flitv),
    .chi_rxdat_flit       (chi_rxdat_flit),
    .chi_rxdat_lcrdv      (chi_rxdat_lcrdv),
    .chi_rx_linkactivereq (chi_rx_linkactivereq),
    .chi_rx_linkactiveack (chi_rx_linkactiveack),
    .credit_req           (credit_req),
    .credit_rsp           (credit_rsp),
    .credit_dat           (credit_dat),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_flit             (req_flit),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_flit             (rsp_flit),
    .dat_valid            (dat_valid),
    .dat_ready            (dat_ready),
    .dat_flit             (dat_flit)
  );

  // CHI TRANSMIT
  logic         snp_valid;
  logic         snp_ready;
  logic [76:0]  snp_flit;
  logic [1:0]   tx_rsp_valid;
  logic         tx_rsp_offer;
  logic [1:0]   tx_rsp_ready;
  logic [39:0]  engine_rsp_flit;
  logic [39:0]  local_flit;
  logic         tx_dat_valid;
  logic         tx_dat_ready;
  logic [308:0] tx_dat_flit;

  cxb_chi_tx u_chi_tx (
    .clk                  (clk),
    .reset_in             (core_reset),
    .port_reset_in        (chi_tx_port_reset),
    .core_ready           (core_ready_copy[1]),
    .scan_en              (scan_en),
    .chi_txsnp_flitv      (chi_txsnp_flitv),
    .chi_txsnp_flit       (chi_txsnp_flit),
    .chi_txsnp_lcrdv      (chi_txsnp_lcrdv),
    .chi_txrsp_flitv      (chi_txrsp_flitv),
    .chi_txrsp_flit       (chi_txrsp_flit),
    .chi_txrsp_lcrdv      (chi_txrsp_lcrdv),
    .chi_txdat_flitv      (chi_txdat_flitv),
    .chi_txdat_flit       (chi_txdat_flit),
    .chi_txdat_lcrdv      (chi_txdat_lcrdv),
    .chi_tx_linkactivereq (chi_tx_linkactivereq),
    .chi_tx_linkactiveack (chi_tx_linkactiveack),
    .snp_valid            (snp_valid),
    .snp_ready            (snp_ready),
    .snp_flit             (snp_flit),
    .rsp_valid            (tx_rsp_valid),
    .rsp_offer0           (tx_rsp_offer),
    .rsp_ready            (tx_rsp_ready),
    .rsp_flit0            (engine_rsp_flit),
    .rsp_flit1            (local_flit),
    .dat_valid            (tx_dat_valid),
    .dat_ready            (tx_dat_ready),
    .dat_flit             (tx_dat_flit)
  );

  // CXL RECEIVE
  logic         h2d_req_valid;
  logic         h2d_req_ready;
  logic [2:0]   h2d_req_opcode;
  logic [45:0]  h2d_req_address;
  logic [11:0]  h2d_req_uqid;
  logic         h2d_rsp_valid;
  logic         h2d_rsp_ready;
  logic [3:0]   h2d_rsp_opcode;
  logic [11:0]  h2d_rsp_rspdata;
  logic [11:0]  h2d_rsp_cqid;
  logic         h2d_data_valid;
  logic         h2d_data_ready;
  logic [11:0]  h2d_data_cqid;
  logic         h2d_data_chunk;
  logic         h2d_data_goerr;
  logic         h2d_data_poison;
  logic [255:0] h2d_data_data;
  logic         h2d_rsp_next_load;
  entry_t       h2d_rsp_next_entry;
  logic         h2d_data_next_load;
  entry_t       h2d_data_next_entry;

  cxb_cxl_rx u_cxl_rx (
    .clk                 (clk),
    .reset_in            (core_reset),
    .port_reset_in       (cxl_rx_port_reset),
    .core_ready          (core_ready_copy[2]),
    .scan_en             (scan_en),
    .cxl_h2d_req_valid   (cxl_h2d_req_valid),
    .cxl_h2d_req_ready   (cxl_h2d_req_ready),
    .cxl_h2d_req_opcode  (cxl_h2d_req_opcode),
    .cxl_h2d_req_address (cxl_h2d_req_address),
    .cxl_h2d_req_uqid    (cxl_h2d_req_uqid),
    .cxl_h2d_rsp_valid   (cxl_h2d_rsp_valid),
    .cxl_h2d_rsp_ready   (cxl_h2d_rsp_ready),
    .cxl_h2d_rsp_opcode  (cxl_h2d_rsp_opcode),
    .cxl_h2d_rsp_rspdata (cxl_h2d_rsp_rspdata),
    .cxl_h2d_rsp_cqid    (cxl_h2d_rsp_cqid),
    .cxl_h2d_data_valid  (cxl_h2d_data_valid),
    .cxl_h2d_data_ready  (cxl_h2d_data_ready),
    .cxl_h2d_data_cqid   (cxl_h2d_data_cqid),
    .cxl_h2d_data_chunk  (cxl_h2d_data_chunk),
    .cxl_h2d_data_goerr  (cxl_h2d_data_goerr),
    .cxl_h2d_data_poison (cxl_h2d_data_poison),
    .cxl_h2d_data_data   (cxl_h2d_data_data),
    .h2d_req_valid       (h2d_req_valid),
    .h2d_req_ready       (h2d_req_ready),
    .h2d_req_opcode      (h2d_req_opcode),
    .h2d_req_address     (h2d_req_address),
    .h2d_req_uqid        (h2d_req_uqid),
    .h2d_rsp_valid       (h2d_rsp_valid),
    .h2d_rsp_ready       (h2d_rsp_ready),
    .h2d_rsp_opcode      (h2d_rsp_opcode),
    .h2d_rsp_rspdata     (h2d_rsp_rspdata),
    .h2d_rsp_cqid        (h2d_rsp_cqid),
    .h2d_data_valid      (h2d_data_valid),
    .h2d_data_ready      (h2d_data_ready),
    .h2d_data_cqid       (h2d_data_cqid),
    .h2d_data_chunk      (h2d_data_chunk),
    .h2d_data_goerr      (h2d_data_goerr),
    .h2d_data_poison     (h2d_data_poison),
    .h2d_data_data       (h2d_data_data),
    .h2d_rsp_next_load   (h2d_rsp_next_load),
    .h2d_rsp_next_entry  (h2d_rsp_next_entry),
    .h2d_data_next_load  (h2d_data_next_load),
    .h2d_data_next_entry (h2d_data_next_entry)
  );

  // CXL TRANSMIT
  logic         d2h_req_valid;
  logic         d2h_req_ready;
  logic [4:0]   d2h_req_opcode;
  logic [11:0]  d2h_req_cqid;
  logic [45:0]  d2h_req_address;
  logic         d2h_rsp_valid;
  logic         d2h_rsp_ready;
  logic [4:0]   d2h_rsp_opcode;
  logic [11:0]  d2h_rsp_uqid;
  logic         d2h_data_valid;
  logic         d2h_data_ready;
  logic         d2h_data_sent;
  logic [11:0]  d2h_data_uqid;
  logic         d2h_data_chunk;
  logic         d2h_data_bogus;
  logic         d2h_data_poison;
  logic [255:0] d2h_data_data;

  /* verilator lint_off PINCONNECTEMPTY */
  cxb_cxl_tx u_cxl_tx (
    .clk                 (clk),
    .reset_in            (core_reset),
    .port_reset_in       (cxl_tx_port_reset),
    .scan_en             (scan_en),
    .d2h_req_valid       (d2h_req_valid),
    .d2h_req_ready       (d2h_req_ready),
    .d2h_req_opcode      (d2h_req_opcode),
    .d2h_req_cqid        (d2h_req_cqid),
    .d2h_req_address     (d2h_req_address),
    .d2h_rsp_valid       (d2h_rsp_valid),
    .d2h_rsp_ready       (d2h_rsp_ready),
    .d2h_rsp_opcode      (d2h_rsp_opcode),
    .d2h_rsp_uqid        (d2h_rsp_uqid),
    .d2h_data_valid      (d2h_data_valid),
    .d2h_data_ready      (d2h_data_ready),
    .d2h_data_uqid       (d2h_data_uqid),
    .d2h_data_chunk      (d2h_data_chunk),
    .d2h_data_bogus      (d2h_data_bogus),
    .d2h_data_poison     (d2h_data_poison),
    .d2h_data_data       (d2h_data_data),
    .d2h_req_sent        (),
    .d2h_rsp_sent        (),
    .d2h_data_sent       (d2h_data_sent),
    .cxl_d2h_req_valid   (cxl_d2h_req_valid),
    .cxl_d2h_req_ready   (cxl_d2h_req_ready),
    .cxl_d2h_req_opcode  (cxl_d2h_req_opcode),
    .cxl_d2h_req_cqid    (cxl_d2h_req_cqid),
    .cxl_d2h_req_address (cxl_d2h_req_address),
    .cxl_d2h_rsp_valid   (cxl_d2h_rsp_valid),
    .cxl_d2h_rsp_ready   (cxl_d2h_rsp_ready),
    .cxl_d2h_rsp_opcode  (cxl_d2h_rsp_opcode),
    .cxl_d2h_rsp_uqid    (cxl_d2h_rsp_uqid),
    .cxl_d2h_data_valid  (cxl_d2h_data_valid),
    .cxl_d2h_data_ready  (cxl_d2h_data_ready),
    .cxl_d2h_data_uqid   (cxl_d2h_data_uqid),
    .cxl_d2h_data_chunk  (cxl_d2h_data_chunk),
    .cxl_d2h_data_bogus  (cxl_d2h_data_bogus),
    .cxl_d2h_data_poison (cxl_d2h_data_poison),
    .cxl_d2h_data_data   (cxl_d2h_data_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // BIAS TABLE
  logic        lookup_valid;
  logic [7:0]  lookup_word;
  logic [31:0] lookup_data;
  logic        flip_valid;
  logic        flip_ready;
  logic [12:0] flip_granule;
  logic        flip_line_valid;
  logic        flip_line_error;
  logic        bias_valid;
  logic        bias_write;
  logic [7:0]  bias_word;
  logic [31:0] bias_wdata;
  logic [3:0]  bias_wstrb;
  logic        bias_done;
  logic [31:0] bias_rdata;

  cxb_bias_table u_bias_table (
    .clk          (clk),
    .reset_in     (core_reset),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .core_ready_copy (core_ready_copy),
    .lookup_valid (lookup_valid),
    .lookup_word  (lookup_word),
    .lookup_data  (lookup_data),
    .flip_valid   (flip_valid),
    .flip_ready   (flip_ready),
    .flip_granule (flip_granule),
    .csr_valid    (bias_valid),
    .csr_write    (bias_write),
    .csr_word     (bias_word),
    .csr_wdata    (bias_wdata),
    .csr_wstrb    (bias_wstrb),
    .csr_done     (bias_done),
    .csr_rdata    (bias_rdata)
  );

  // REGISTERS
  logic        csr_req;
  logic        csr_req_write;
  logic [11:2] csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic [3:0]  csr_req_wstrb;
  logic        csr_ack;
  logic [31:0] csr_ack_rdata;
  logic        csr_ack_slverr;

  cxb_csr u_csr (
    .clk             (clk),
    .reset_in        (core_reset),
    .axi_reset_in    (axi_reset),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .req             (csr_req),
    .req_write       (csr_req_write),
    .req_addr        (csr_req_addr),
    .req_wdata       (csr_req_wdata),
    .req_wstrb       (csr_req_wstrb),
    .ack             (csr_ack),
    .ack_rdata       (csr_ack_rdata),
    .ack_slverr      (csr_ack_slverr),
    .node_id         (node_id),
    .snp_target      (snp_target),
    .devmem_enable   (devmem_enable),
    .devmem_base     (devmem_base),
    .credit_req      (credit_req),
    .credit_rsp      (credit_rsp),
    .credit_dat      (credit_dat),
    .write_age       (write_age),
    .window_used     (window_used),
    .tracker_used    (tracker_used),
    .replay_used     (replay_used),
    .flip_busy       (flip_busy),
    .reset_quiet     (reset_quiet),
    .count_req       (count_req),
    .count_snp       (count_snp),
    .count_replay    (count_replay),
    .count_stall     (count_stall),
    .count_drop      (count_drop),
    .count_flip      (count_flip),
    .count_error     (count_error),
    .count_ctx_stall (count_ctx_stall),
    .bias_valid      (bias_valid),
    .bias_write      (bias_write),
    .bias_word       (bias_word),
    .bias_wdata      (bias_wdata),
    .bias_wstrb      (bias_wstrb),
    .bias_done       (bias_done),
    .bias_rdata      (bias_rdata)
  );

  cxb_axil_if u_axil_if (
    .axi_clk        (axi_clk),
    .axi_reset_in   (axi_reset),
    .core_reset     (core_reset),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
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
    .s_axi_r_resp   (s_axi_r_resp),
    .req            (csr_req),
    .req_write      (csr_req_write),
    .req_addr       (csr_req_addr),
    .req_wdata      (csr_req_wdata),
    .req_wstrb      (csr_req_wstrb),
    .ack            (csr_ack),
    .ack_rdata      (csr_ack_rdata),
    .ack_slverr     (csr_ack_slverr)
  );

  // CORE INTERCONNECT
  logic         req_read_valid;
  set_t         req_read_set;
  logic [2:0][3:0] req_group_index;
  logic [1:0]   req_group_source;
  tag_t [3:0]   req_row;
  logic [3:0]   req_row_ignore;
  logic [1:0]   req_steal;
  logic         snp_read_valid;
  set_t         snp_read_set;
  tag_t [3:0]   snp_row;
  logic [3:0]   snp_row_ignore;
  logic [1:0]   snp_steal;
  logic         row_push_valid;
  set_t         row_push_set;
  tag_t [3:0]   row_push_row;
  logic [3:0]   row_push_ignore;
  logic [WIW-1:0] row_push_window;
  logic [2:0]   row_free0;
  logic [2:0]   row_free1;
  logic [1:0]   req_done_valid;
  logic [2*WIW-1:0] req_done_index;
  logic [1:0]   snp_done_valid;
  logic [2*WIW-1:0] snp_done_index;
  set_t         req_state_set;
  logic [3:0]   req_ways_busy;
  set_t         snp_state_set;
  logic [3:0]   snp_used_ways;
  logic [3:0][3:1] hold_state_ways;
  entry_t       hold_state_entry;
  logic [3:1]   hold_state;
  state_t       go_state;
  state_t       data_state;
  logic [ENTRIES-1:0] respond_pending;
  logic [ENTRIES-1:0] respond_error;
  logic [ENTRIES-1:0] pull_waiting;
  logic         alloc_valid;
  entry_t       alloc_entry;
  state_t       alloc_state;
  line_t        alloc_line;
  logic         go_write_valid;
  entry_t       go_write_entry;
  state_t       go_write_state;
  logic         data_write_valid;
  entry_t       data_write_entry;
  logic         pull_write_valid;
  entry_t       pull_write_entry;
  logic         retire_valid;
  entry_t       retire_entry;
  logic         ctx_write_valid;
  entry_t       ctx_write_entry;
  context_t     ctx_write_data;
  logic         ctx_read_valid;
  entry_t       ctx_read_entry;
  logic [1:0]   ctx_bank_forced;
  logic         ctx_want_valid;
  logic         ctx_want_bank;
  context_t     ctx_read_data;

  line_t        req_window_line;
  logic         req_window_hit;
  entry_t       req_window_entry;
  logic         req_window_retired;
  logic [3:0]   req_pending_ways;
  line_t        snp_window_line;
  logic         snp_window_hit;
  entry_t       snp_window_entry;
  logic [3:0]   snp_pending_ways;
  logic         window_push_valid;
  logic         window_push_snoop;
  logic [WIW-1:0] window_push_index;
  set_t         compose_set;
  logic [3:0]   compose_valid;
  tag_t [3:0]   compose_tag;
  logic [3:0]   compose_ignore;

  line_t        tracker_line;
  logic [31:0]  tracker_match;
  logic         snp_stage1_valid;
  line_t        snp_stage1_line;
  logic         snp_stage2_valid;
  line_t        snp_stage2_line;
  logic         snp_stage3_valid;
  line_t        snp_stage3_line;
  logic [4:0]   snp_stage3_tracker;
  logic         tracker_retire_valid;
  logic [4:0]   tracker_retire_index;
  logic [4:0]   rsp_info_index;
  logic         rsp_info_open;
  logic         rsp_info_current;
  logic [11:0]  rsp_info_uqid;
  slot_t        rsp_info_slot;
  logic [4:0]   dat_info_index;
  logic         dat_info_open;
  logic         dat_info_current;
  logic [11:0]  dat_info_uqid;
  slot_t        dat_info_slot;

  logic         snp_slot_valid;
  slot_t        snp_slot_index;
  logic         snp_slot_take;
  logic [11:0]  snp_slot_uqid;
  logic         rsp_slot_valid;
  slot_t        rsp_slot_index;
  logic         rsp_slot_plenty;
  logic         rsp_slot_take;
  logic         rsp_slot_pull;
  logic [11:0]  rsp_slot_uqid;
  entry_t       rsp_slot_entry;
  logic         uqid_fill_valid;
  slot_t        uqid_fill_slot;
  logic [11:0]  uqid_fill_value;
  slot_t        ack_slot;
  slot_state_t  ack_slot_state;
  entry_t       owner_entry;
  logic [SLOTS-1:0] pull_pending;
  entry_t [SLOTS-1:0] pull_owner;
  logic [1:0]   mark_valid;
  slot_t [1:0]  mark_slot;
  slot_state_t [1:0] mark_state;
  logic [1:0]   free_valid;
  slot_t [1:0]  free_slot;
  logic         wb_retire_valid;
  entry_t       wb_retire_entry;
  logic         snoop_data_valid;
  logic         snoop_data_ready;
  logic [2:0]   snoop_data_resp;
  logic         snoop_data_current;
  logic [11:0]  snoop_data_uqid;
  logic         snoop_done_valid;
  logic         snoop_done_ready;
  logic [4:0]   snoop_done_tracker;

  // REQUEST PIPELINE
  cxb_req_pipe #(
    .WINDOW_DEPTH       (WINDOW_DEPTH),
    .RESET_QUIET_CYCLES (RESET_QUIET_CYCLES)
  ) u_req_pipe (
    .clk                  (clk),
    .reset_in             (core_reset),
    .core_ready           (core_ready_copy[3]),
    .scan_en              (scan_en),
    .node_id              (node_id),
    .devmem_enable        (devmem_enable),
    .devmem_base          (devmem_base),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_flit             (req_flit),
    .lookup_valid         (lookup_valid),
    .lookup_word          (lookup_word),
    .lookup_data          (lookup_data),
    .req_read_valid       (req_read_valid),
    .req_read_set         (req_read_set),
    .req_group_index      (req_group_index),
    .req_group_source     (req_group_source),
    .req_row              (req_row),
    .req_row_ignore       (req_row_ignore),
    .req_steal            (req_steal),
    .req_state_set        (req_state_set),
    .req_ways_busy        (req_ways_busy),
    .row_free0            (row_free0),
    .row_free1            (row_free1),
    .row_push_valid       (row_push_valid),
    .row_push_set         (row_push_set),
    .row_push_row         (row_push_row),
    .row_push_ignore      (row_push_ignore),
    .row_push_window      (row_push_window),
    .alloc_valid          (alloc_valid),
    .alloc_entry          (alloc_entry),
    .alloc_state          (alloc_state),
    .alloc_line           (alloc_line),
    .ctx_write_valid      (ctx_write_valid),
    .ctx_write_entry      (ctx_write_entry),
    .ctx_write_data       (ctx_write_data),
    .ctx_read_valid       (ctx_want_valid),
    .ctx_read_bank        (ctx_want_bank),
    .window_line          (req_window_line),
    .window_hit           (req_window_hit),
    .window_hit_entry     (req_window_entry),
    .window_hit_retired   (req_window_retired),
    .window_pending_ways  (req_pending_ways),
    .window_push_valid    (window_push_valid),
    .window_push_snoop    (window_push_snoop),
    .window_push_index    (window_push_index),
    .compose_set          (compose_set),
    .compose_valid        (compose_valid),
    .compose_tag          (compose_tag),
    .compose_ignore       (compose_ignore),
    .window_used          (window_used),
    .tracker_line         (tracker_line),
    .tracker_match        (tracker_match),
    .snp_stage1_valid     (snp_stage1_valid),
    .snp_stage1_line      (snp_stage1_line),
    .snp_stage2_valid     (snp_stage2_valid),
    .snp_stage2_line      (snp_stage2_line),
    .snp_stage3_valid     (snp_stage3_valid),
    .snp_stage3_line      (snp_stage3_line),
    .snp_stage3_tracker   (snp_stage3_tracker),
    .tracker_retire_valid (tracker_retire_valid),
    .tracker_retire_index (tracker_retire_index),
    .retire_valid         (retire_valid),
    .retire_entry         (retire_entry),
    .flip_line_valid      (flip_line_valid),
    .flip_line_error      (flip_line_error),
    .flip_valid           (flip_valid),
    .flip_ready           (flip_ready),
    .flip_granule         (flip_granule),
    .flip_busy            (flip_busy),
    .reset_quiet          (reset_quiet),
    .d2h_req_valid        (d2h_req_valid),
    .d2h_req_ready        (d2h_req_ready),
    .d2h_req_opcode       (d2h_req_opcode),
    .d2h_req_cqid         (d2h_req_cqid),
    .d2h_req_address      (d2h_req_address),
    .local_valid          (tx_rsp_valid[1]),
    .local_ready          (tx_rsp_ready[1]),
    .local_flit           (local_flit),
    .replay_used          (replay_used),
    .count_req            (count_req),
    .count_replay         (count_replay),
    .count_stall          (count_stall),
    .count_flip           (count_flip),
    .count_error          (count_error_request)
  );

  // SNOOP PIPELINE
  cxb_snp_pipe u_snp_pipe (
    .clk                  (clk),
    .reset_in             (core_reset),
    .core_ready           (core_ready_copy[4]),
    .scan_en              (scan_en),
    .node_id              (node_id),
    .snp_target           (snp_target),
    .h2d_req_valid        (h2d_req_valid),
    .h2d_req_ready        (h2d_req_ready),
    .h2d_req_opcode       (h2d_req_opcode),
    .h2d_req_address      (h2d_req_address),
    .h2d_req_uqid         (h2d_req_uqid),
    .snp_read_valid       (snp_read_valid),
    .snp_read_set         (snp_read_set),
    .snp_row              (snp_row),
    .snp_row_ignore       (snp_row_ignore),
    .snp_steal            (snp_steal),
    .snp_state_set        (snp_state_set),
    .snp_used_ways        (snp_used_ways),
    .hold_state_ways      (hold_state_ways),
    .hold_state_entry     (hold_state_entry),
    .hold_state           (hold_state),
    .window_line          (snp_window_line),
    .window_hit           (snp_window_hit),
    .window_hit_entry     (snp_window_entry),
    .window_pending_ways  (snp_pending_ways),
    .alloc_valid          (alloc_valid),
    .alloc_entry          (alloc_entry),
    .alloc_line           (alloc_line),
    .req_tracker_line     (tracker_line),
    .req_tracker_match    (tracker_match),
    .stage1_valid         (snp_stage1_valid),
    .stage1_line          (snp_stage1_line),
    .stage2_valid         (snp_stage2_valid),
    .stage2_line          (snp_stage2_line),
    .stage3_valid         (snp_stage3_valid),
    .stage3_line          (snp_stage3_line),
    .stage3_tracker       (snp_stage3_tracker),
    .retire_valid         (retire_valid),
    .retire_entry         (retire_entry),
    .tracker_retire_valid (tracker_retire_valid),
    .tracker_retire_index (tracker_retire_index),
    .rsp_info_index       (rsp_info_index),
    .rsp_info_open        (rsp_info_open),
    .rsp_info_current     (rsp_info_current),
    .rsp_info_uqid        (rsp_info_uqid),
    .rsp_info_slot        (rsp_info_slot),
    .dat_info_index       (dat_info_index),
    .dat_info_open        (dat_info_open),
    .dat_info_current     (dat_info_current),
    .dat_info_uqid        (dat_info_uqid),
    .dat_info_slot        (dat_info_slot),
    .slot_valid           (snp_slot_valid),
    .slot_index           (snp_slot_index),
    .slot_take            (snp_slot_take),
    .slot_uqid            (snp_slot_uqid),
    .snp_valid            (snp_valid),
    .snp_ready            (snp_ready),
    .snp_flit             (snp_flit),
    .d2h_rsp_room         (d2h_rsp_ready),
    .tracker_used         (tracker_used),
    .count_snp            (count_snp)
  );

  // CONFLICT TABLE
  cxb_conflict_table #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_conflict_table (
    .clk              (clk),
    .reset_in         (core_reset),
    .scan_en          (scan_en),
    .write_age        (write_age),
    .req_read_valid   (req_read_valid),
    .req_read_set     (req_read_set),
    .req_group_index  (req_group_index),
    .req_group_source (req_group_source),
    .req_row          (req_row),
    .req_row_ignore   (req_row_ignore),
    .req_steal        (req_steal),
    .snp_read_valid   (snp_read_valid),
    .snp_read_set     (snp_read_set),
    .snp_row          (snp_row),
    .snp_row_ignore   (snp_row_ignore),
    .snp_steal        (snp_steal),
    .row_push_valid   (row_push_valid),
    .row_push_set     (row_push_set),
    .row_push_row     (row_push_row),
    .row_push_ignore  (row_push_ignore),
    .row_push_window  (row_push_window),
    .row_free0        (row_free0),
    .row_free1        (row_free1),
    .req_done_valid   (req_done_valid),
    .req_done_index   (req_done_index),
    .snp_done_valid   (snp_done_valid),
    .snp_done_index   (snp_done_index),
    .req_state_set    (req_state_set),
    .req_ways_busy    (req_ways_busy),
    .snp_state_set    (snp_state_set),
    .snp_used_ways    (snp_used_ways),
    .hold_state_ways  (hold_state_ways),
    .hold_state_entry (hold_state_entry),
    .hold_state       (hold_state),
    .go_state_load    (h2d_rsp_next_load),
    .go_state_entry   (h2d_rsp_next_entry),
    .go_state         (go_state),
    .data_state_load  (h2d_data_next_load),
    .data_state_entry (h2d_data_next_entry),
    .data_state       (data_state),
    .respond_pending  (respond_pending),
    .respond_error    (respond_error),
    .pull_waiting     (pull_waiting),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_state      (alloc_state),
    .go_write_valid   (go_write_valid),
    .go_write_entry   (go_write_entry),
    .go_write_state   (go_write_state),
    .data_write_valid (data_write_valid),
    .data_write_entry (data_write_entry),
    .pull_write_valid (pull_write_valid),
    .pull_write_entry (pull_write_entry),
    .retire_valid     (retire_valid),
    .retire_entry     (retire_entry),
    .ctx_write_valid  (ctx_write_valid),
    .ctx_write_entry  (ctx_write_entry),
    .ctx_write_data   (ctx_write_data),
    .ctx_read_valid   (ctx_read_valid),
    .ctx_read_entry   (ctx_read_entry),
    .ctx_bank_forced  (ctx_bank_forced),
    .ctx_read_data    (ctx_read_data),
    .count_ctx_stall  (count_ctx_stall)
  );

  // WINDOW
  cxb_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk              (clk),
    .reset_in         (core_reset),
    .scan_en          (scan_en),
    .push_valid       (window_push_valid),
    .push_line        (alloc_line),
    .push_entry       (alloc_entry),
    .push_visible     (window_push_snoop),
    .push_index       (window_push_index),
    .req_done_valid   (req_done_valid),
    .req_done_index   (req_done_index),
    .snp_done_valid   (snp_done_valid),
    .snp_done_index   (snp_done_index),
    .retire_valid     (retire_valid),
    .retire_entry     (retire_entry),
    .req_line         (req_window_line),
    .req_hit          (req_window_hit),
    .req_hit_entry    (req_window_entry),
    .req_hit_retired  (req_window_retired),
    .req_pending_ways (req_pending_ways),
    .snp_line         (snp_window_line),
    .snp_hit          (snp_window_hit),
    .snp_hit_entry    (snp_window_entry),
    .snp_pending_ways (snp_pending_ways),
    .req_read_valid   (req_read_valid),
    .req_read_set     (req_read_set),
    .compose_set      (compose_set),
    .compose_valid    (compose_valid),
    .compose_tag      (compose_tag),
    .compose_ignore   (compose_ignore),
    .used_count       (window_used)
  );

  // RESPONSE ENGINE
  cxb_resp_engine u_resp_engine (
    .clk                  (clk),
    .reset_in             (core_reset),
    .core_ready           (core_ready_copy[5]),
    .scan_en              (scan_en),
    .node_id              (node_id),
    .h2d_rsp_valid        (h2d_rsp_valid),
    .h2d_rsp_ready        (h2d_rsp_ready),
    .h2d_rsp_opcode       (h2d_rsp_opcode),
    .h2d_rsp_rspdata      (h2d_rsp_rspdata),
    .h2d_rsp_cqid         (h2d_rsp_cqid),
    .h2d_data_valid       (h2d_data_valid),
    .h2d_data_ready       (h2d_data_ready),
    .h2d_data_cqid        (h2d_data_cqid),
    .h2d_data_chunk       (h2d_data_chunk),
    .h2d_data_goerr       (h2d_data_goerr),
    .h2d_data_poison      (h2d_data_poison),
    .h2d_data_data        (h2d_data_data),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_flit             (rsp_flit),
    .go_state             (go_state),
    .data_state           (data_state),
    .respond_pending      (respond_pending),
    .respond_error        (respond_error),
    .pull_waiting         (pull_waiting),
    .go_write_valid       (go_write_valid),
    .go_write_entry       (go_write_entry),
    .go_write_state       (go_write_state),
    .data_write_valid     (data_write_valid),
    .data_write_entry     (data_write_entry),
    .pull_write_valid     (pull_write_valid),
    .pull_write_entry     (pull_write_entry),
    .retire_valid         (retire_valid),
    .retire_entry         (retire_entry),
    .ctx_read_valid       (ctx_read_valid),
    .ctx_read_entry       (ctx_read_entry),
    .ctx_bank_forced      (ctx_bank_forced),
    .ctx_want_valid       (ctx_want_valid),
    .ctx_want_bank        (ctx_want_bank),
    .ctx_read_data        (ctx_read_data),
    .rsp_slot_valid       (rsp_slot_valid),
    .rsp_slot_index       (rsp_slot_index),
    .rsp_slot_plenty      (rsp_slot_plenty),
    .rsp_slot_take        (rsp_slot_take),
    .rsp_slot_pull        (rsp_slot_pull),
    .rsp_slot_uqid        (rsp_slot_uqid),
    .rsp_slot_entry       (rsp_slot_entry),
    .uqid_fill_valid      (uqid_fill_valid),
    .uqid_fill_slot       (uqid_fill_slot),
    .uqid_fill_value      (uqid_fill_value),
    .ack_slot             (ack_slot),
    .ack_slot_state       (ack_slot_state),
    .owner_entry          (owner_entry),
    .pull_pending         (pull_pending),
    .pull_owner           (pull_owner),
    .mark_valid           (mark_valid),
    .mark_slot            (mark_slot),
    .mark_state           (mark_state),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .wb_retire_valid      (wb_retire_valid),
    .wb_retire_entry      (wb_retire_entry),
    .snoop_data_valid     (snoop_data_valid),
    .snoop_data_ready     (snoop_data_ready),
    .snoop_data_resp      (snoop_data_resp),
    .snoop_data_current   (snoop_data_current),
    .snoop_data_uqid      (snoop_data_uqid),
    .snoop_done_valid     (snoop_done_valid),
    .snoop_done_ready     (snoop_done_ready),
    .snoop_done_tracker   (snoop_done_tracker),
    .rsp_info_index       (rsp_info_index),
    .rsp_info_open        (rsp_info_open),
    .rsp_info_current     (rsp_info_current),
    .rsp_info_uqid        (rsp_info_uqid),
    .rsp_info_slot        (rsp_info_slot),
    .tracker_retire_valid (tracker_retire_valid),
    .tracker_retire_index (tracker_retire_index),
    .rsp_out_valid        (tx_rsp_valid[0]),
    .rsp_out_offer        (tx_rsp_offer),
    .rsp_out_ready        (tx_rsp_ready[0]),
    .rsp_out_flit         (engine_rsp_flit),
    .dat_out_valid        (tx_dat_valid),
    .dat_out_ready        (tx_dat_ready),
    .dat_out_flit         (tx_dat_flit),
    .d2h_rsp_valid        (d2h_rsp_valid),
    .d2h_rsp_ready        (d2h_rsp_ready),
    .d2h_rsp_opcode       (d2h_rsp_opcode),
    .d2h_rsp_uqid         (d2h_rsp_uqid),
    .flip_line_valid      (flip_line_valid),
    .flip_line_error      (flip_line_error),
    .count_error_request  (count_error_request),
    .count_drop_data      (count_drop_data),
    .count_drop           (count_drop),
    .count_error          (count_error)
  );

  // DATA BUFFER
  cxb_data_buffer u_data_buffer (
    .clk                (clk),
    .reset_in           (core_reset),
    .scan_en            (scan_en),
    .dat_valid          (dat_valid),
    .dat_ready          (dat_ready),
    .dat_flit           (dat_flit),
    .dat_info_index     (dat_info_index),
    .dat_info_open      (dat_info_open),
    .dat_info_current   (dat_info_current),
    .dat_info_uqid      (dat_info_uqid),
    .dat_info_slot      (dat_info_slot),
    .snoop_data_valid   (snoop_data_valid),
    .snoop_data_ready   (snoop_data_ready),
    .snoop_data_resp    (snoop_data_resp),
    .snoop_data_current (snoop_data_current),
    .snoop_data_uqid    (snoop_data_uqid),
    .snoop_done_valid   (snoop_done_valid),
    .snoop_done_ready   (snoop_done_ready),
    .snoop_done_tracker (snoop_done_tracker),
    .snp_slot_valid     (snp_slot_valid),
    .snp_slot_index     (snp_slot_index),
    .snp_slot_take      (snp_slot_take),
    .snp_slot_uqid      (snp_slot_uqid),
    .rsp_slot_valid     (rsp_slot_valid),
    .rsp_slot_index     (rsp_slot_index),
    .rsp_slot_plenty    (rsp_slot_plenty),
    .rsp_slot_take      (rsp_slot_take),
    .rsp_slot_pull      (rsp_slot_pull),
    .rsp_slot_uqid      (rsp_slot_uqid),
    .rsp_slot_entry     (rsp_slot_entry),
    .uqid_fill_valid    (uqid_fill_valid),
    .uqid_fill_slot     (uqid_fill_slot),
    .uqid_fill_value    (uqid_fill_value),
    .ack_slot           (ack_slot),
    .ack_slot_state     (ack_slot_state),
    .owner_entry        (owner_entry),
    .pull_pending       (pull_pending),
    .pull_owner         (pull_owner),
    .mark_valid         (mark_valid),
    .mark_slot          (mark_slot),
    .mark_state         (mark_state),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .wb_retire_valid    (wb_retire_valid),
    .wb_retire_entry    (wb_retire_entry),
    .count_drop         (count_drop_data),
    .d2h_data_valid     (d2h_data_valid),
    .d2h_data_ready     (d2h_data_ready),
    .d2h_data_uqid      (d2h_data_uqid),
    .d2h_data_chunk     (d2h_data_chunk),
    .d2h_data_bogus     (d2h_data_bogus),
    .d2h_data_poison    (d2h_data_poison),
    .d2h_data_data      (d2h_data_data),
    .d2h_data_sent      (d2h_data_sent)
  );

endmodule
