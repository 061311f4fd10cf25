// AXI4-Lite slave on axi_clk, passing one access at a time to cxb_csr by request and acknowledge.
module cxb_axil_if (
  input  logic        axi_clk,
  input  logic        axi_reset_in,
  input  logic        core_reset,
  input  logic        core_ready,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        s_axi_aw_valid,
  output logic        s_axi_aw_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_aw_addr,  // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_w_valid,
  output logic        s_axi_w_ready,
  input  logic [31:0] s_axi_w_data,
  input  logic [3:0]  s_axi_w_strb,
  output logic        s_axi_b_valid,
  input  logic        s_axi_b_ready,
  output logic [1:0]  s_axi_b_resp,
  input  logic        s_axi_ar_valid,
  output logic        s_axi_ar_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_ar_addr,  // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_r_valid,
  input  logic        s_axi_r_ready,
  output logic [31:0] s_axi_r_data,
  output logic [1:0]  s_axi_r_resp,

  // HANDSHAKE
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr
);

  // RESETS
  // core_reset and core_ready come from clk flops, timed with one core period.
  // core_ready stays low for the whole bias sweep, so even a short core reset
  // is seen here.
  logic axi_reset;
  logic core_blocking;
  logic core_blocked;

  always_ff @(posedge axi_clk) begin
    axi_reset <= axi_reset_in;
  end

  assign core_blocking = core_reset || !core_ready;

  always_ff @(posedge axi_clk) begin
    core_blocked <= core_blocking;
  end

  // PORT QUALIFICATION
  // The axi_rst_n synchronizer output is set asynchronously, so the port
  // offers and accepts nothing from the moment axi_rst_n falls.
  logic aw_ready_q;
  logic w_ready_q;
  logic ar_ready_q;
  logic b_valid_q;
  logic r_valid_q;

  assign s_axi_aw_ready = aw_ready_q && !axi_reset_in;
  assign s_axi_w_ready = w_ready_q && !axi_reset_in;
  assign s_axi_ar_ready = ar_ready_q && !axi_reset_in;
  assign s_axi_b_valid = b_valid_q && !axi_reset_in;
  assign s_axi_r_valid = r_valid_q && !axi_reset_in;

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    REQUEST,
    RESPONSE
  } access_state_t;

  access_state_t state;
  access_state_t state_next;
  logic          last_was_write;
  logic          aw_take;
  logic          w_take;
  logic          ar_take;
  logic          b_take;
  logic          r_take;
  logic          aw_done;
  logic          w_done;
  logic          aw_done_next;
  logic          w_done_next;
  logic          write_wanted;
  logic          choose_read;
  logic          ack_take;
  logic          abandon;
  logic          finish;

  assign aw_take = s_axi_aw_valid && s_axi_aw_ready;
  assign w_take = s_axi_w_valid && s_axi_w_ready;
  assign ar_take = s_axi_ar_valid && s_axi_ar_ready;
  assign b_take = s_axi_b_valid && s_axi_b_ready;
  assign r_take = s_axi_r_valid && s_axi_r_ready;

  assign write_wanted = s_axi_aw_valid || s_axi_w_valid;
  assign choose_read = s_axi_ar_valid && (!write_wanted || last_was_write);

  // A core reset during the request answers SLVERR, because the master is
  // still running and would otherwise wait for ever.
  assign ack_take = req && ack;
  assign abandon = core_blocked && !ack_take;
  assign finish = (state == REQUEST) && (ack_take || abandon);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (!core_blocked && choose_read) begin
          state_next = READ_ADDRESS;
        end else if (!core_blocked && write_wanted) begin
          state_next = WRITE_ADDRESS;
        end
      end
      READ_ADDRESS: begin
        if (ar_take) begin
          state_next = REQUEST;
        end
      end
      WRITE_ADDRESS: begin
        if ((aw_done || aw_take) && (w_done || w_take)) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (finish) begin
          state_next = RESPONSE;
        end
      end
      default: begin  // RESPONSE
        if (b_take || r_take) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign aw_done_next = (state_next == WRITE_ADDRESS) && (aw_done || aw_take);
  assign w_done_next = (state_next == WRITE_ADDRESS) && (w_done || w_take);

  // Readies are flops and fall in the same cycle as a core reset is seen
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state <= IDLE;
      last_was_write <= 1'b0;
      aw_done <= 1'b0;
      w_done <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      req <= 1'b0;
    end else begin
      state <= state_next;
      aw_done <= aw_done_next;
      w_done <= w_done_next;
      ar_ready_q <= (state_next == READ_ADDRESS) && !core_blocking;
      aw_ready_q <= (state_next == WRITE_ADDRESS) && !aw_done_next && !core_blocking;
      w_ready_q <= (state_next == WRITE_ADDRESS) && !w_done_next && !core_blocking;
      if (ar_take) begin
        last_was_write <= 1'b0;
      end else if (aw_take) begin
        last_was_write <= 1'b1;
      end
      if (finish) begin
        req <= 1'b0;
        b_valid_q <= req_write;
        r_valid_q <= !req_write;
      end else if ((state == REQUEST) && !ack) begin
        req <= 1'b1;
      end
      if (b_take || r_take) begin
        b_valid_q <= 1'b0;
        r_valid_q <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  logic address_clk;
  logic data_clk;

  cxb_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (ar_take || aw_take),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  cxb_clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    req_addr <= ar_take ? s_axi_ar_addr[11:2] : s_axi_aw_addr[11:2];
    req_write <= !ar_take;
  end

  always_ff @(posedge data_clk) begin
    req_wdata <= s_axi_w_data;
    req_wstrb <= s_axi_w_strb;
  end

  // RESPONSE FIELDS
  logic response_clk;
  logic slverr;

  cxb_clock_gate u_response_gate (
    .clk         (axi_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    s_axi_r_data <= abandon ? 32'd0 : ack_rdata;
    slverr <= abandon || ack_slverr;
  end

  assign s_axi_b_resp = {slverr, 1'b0};
  assign s_axi_r_resp = {slverr, 1'b0};

endmodule
