// CXL.cache H2D request, response and data input skid buffers.
module cxb_cxl_rx (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         port_reset_in,
  input  logic         core_ready,
  input  logic         scan_en,

  // PORT SIDE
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

  // CORE SIDE
  output logic         h2d_req_valid,
  input  logic         h2d_req_ready,
  output logic [2:0]   h2d_req_opcode,
  output logic [45:0]  h2d_req_address,
  output logic [11:0]  h2d_req_uqid,
  output logic         h2d_rsp_valid,
  input  logic         h2d_rsp_ready,
  output logic [3:0]   h2d_rsp_opcode,
  output logic [11:0]  h2d_rsp_rspdata,
  output logic [11:0]  h2d_rsp_cqid,
  output logic         h2d_rsp_next_load,
  output logic [8:0]   h2d_rsp_next_entry,
  output logic         h2d_data_valid,
  input  logic         h2d_data_ready,
  output logic [11:0]  h2d_data_cqid,
  output logic         h2d_data_chunk,
  output logic         h2d_data_goerr,
  output logic         h2d_data_poison,
  output logic [255:0] h2d_data_data,
  output logic         h2d_data_next_load,
  output logic [8:0]   h2d_data_next_entry
);

  // RESET
  logic reset;
  logic in_reset;

  (* keep *)  // one reset flop per unit, never merged across the core
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  assign in_reset = reset || !core_ready;

  // PORT QUALIFICATION
  // The synchronizer output is set asynchronously, so every ready is low from
  // the moment rst_n falls, and nothing is taken in that cycle either.
  logic req_skid_ready;
  logic rsp_skid_ready;
  logic data_skid_ready;

  assign cxl_h2d_req_ready = req_skid_ready && !port_reset_in;
  assign cxl_h2d_rsp_ready = rsp_skid_ready && !port_reset_in;
  assign cxl_h2d_data_ready = data_skid_ready && !port_reset_in;

  // H2D REQUEST
  cxb_skid_buffer #(
    .WIDTH (61)
  ) u_req_skid (
    .clk       (clk),
    .clear     (in_reset),
    .scan_en   (scan_en),
    .in_valid  (cxl_h2d_req_valid && !port_reset_in),
    .in_ready  (req_skid_ready),
    .in_data   ({cxl_h2d_req_opcode, cxl_h2d_req_address, cxl_h2d_req_uqid}),
    .out_valid (h2d_req_valid),
    .out_ready (h2d_req_ready),
    .out_data  ({h2d_req_opcode, h2d_req_address, h2d_req_uqid})
  );

  // H2D RESPONSE
  logic        rsp_head_valid;
  logic        rsp_head_ready;
  logic [27:0] rsp_head_data;

  cxb_skid_buffer #(
    .WIDTH (28)
  ) u_rsp_skid (
    .clk       (clk),
    .clear     (in_reset),
    .scan_en   (scan_en),
    .in_valid  (cxl_h2d_rsp_valid && !port_reset_in),
    .in_ready  (rsp_skid_ready),
    .in_data   ({cxl_h2d_rsp_opcode, cxl_h2d_rsp_rspdata, cxl_h2d_rsp_cqid}),
    .out_valid (rsp_head_valid),
    .out_ready (rsp_head_ready),
    .out_data  (rsp_head_data)
  );

  // The response stage behind the skid buffer lets the conflict table read the
  // entry state while the flit waits in the skid head.
  logic rsp_stage_clk;

  assign rsp_head_ready = !h2d_rsp_valid || h2d_rsp_ready;
  assign h2d_rsp_next_load = rsp_head_valid && rsp_head_ready;
  assign h2d_rsp_next_entry = rsp_head_data[8:0];

  always_ff @(posedge clk) begin
    if (in_reset) begin
      h2d_rsp_valid <= 1'b0;
    end else if (rsp_head_ready) begin
      h2d_rsp_valid <= rsp_head_valid;
    end
  end

  cxb_clock_gate u_rsp_stage_gate (
    .clk         (clk),
    .enable      (h2d_rsp_next_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_stage_clk)
  );

  always_ff @(posedge rsp_stage_clk) begin
    {h2d_rsp_opcode, h2d_rsp_rspdata, h2d_rsp_cqid} <= rsp_head_data;
  end

  // H2D DATA
  logic         data_head_valid;
  logic         data_head_ready;
  logic [270:0] data_head_data;

  cxb_skid_buffer #(
    .WIDTH (271)
  ) u_data_skid (
    .clk       (clk),
    .clear     (in_reset),
    .scan_en   (scan_en),
    .in_valid  (cxl_h2d_data_valid && !port_reset_in),
    .in_ready  (data_skid_ready),
    .in_data   ({cxl_h2d_data_cqid, cxl_h2d_data_chunk, cxl_h2d_data_goerr, cxl_h2d_data_poison, cxl_h2d_data_data}),
    .out_valid (data_head_valid),
    .out_ready (data_head_ready),
    .out_data  (data_head_data)
  );

  // data stage, for the same reason as the response stage
  logic data_stage_clk;

  assign data_head_ready = !h2d_data_valid || h2d_data_ready;
  assign h2d_data_next_load = data_head_valid && data_head_ready;
  assign h2d_data_next_entry = data_head_data[267:259];

  always_ff @(posedge clk) begin
    if (in_reset) begin
      h2d_data_valid <= 1'b0;
    end else if (data_head_ready) begin
      h2d_data_valid <= data_head_valid;
    end
  end

  // The upper half of the data has a gate of its own, because the 256 bits
  // are spread along the east edge.
  logic         data_upper_clk;

  // The stage gates open whenever the skid head is valid, since data_head_ready
  // comes from the response engine and the CHI link too late for a gate.
  cxb_clock_gate u_data_stage_gate (
    .clk         (clk),
    .enable      (data_head_valid),
    .test_enable (scan_en),
    .gated_clk   (data_stage_clk)
  );

  cxb_clock_gate u_data_upper_gate (
    .clk         (clk),
    .enable      (data_head_valid),
    .test_enable (scan_en),
    .gated_clk   (data_upper_clk)
  );

  logic [127:0] data_lower_q;
  logic [127:0] data_upper_q;

  always_ff @(posedge data_stage_clk) begin
    if (h2d_data_next_load) begin
      {h2d_data_cqid, h2d_data_chunk, h2d_data_goerr, h2d_data_poison} <= data_head_data[270:256];
      data_lower_q <= data_head_data[127:0];
    end
  end

  always_ff @(posedge data_upper_clk) begin
    if (h2d_data_next_load) begin
      data_upper_q <= data_head_data[255:128];
    end
  end

  assign h2d_data_data = {data_upper_q, data_lower_q};

endmodule
