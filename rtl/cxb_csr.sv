// Settings, status and counters behind the AXI4-Lite request and acknowledge handshake.
module cxb_csr (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        axi_reset_in,
  input  logic        core_ready,
  input  logic        scan_en,

  // HANDSHAKE
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_slverr,

  // SETTINGS
  output logic [6:0]  node_id,
  output logic [6:0]  snp_target,
  output logic        devmem_enable,
  output logic [17:0] devmem_base,
  output logic [3:0]  credit_req,
  output logic [3:0]  credit_rsp,
  output logic [3:0]  credit_dat,
  output logic [3:0]  write_age,

  // STATUS
  input  logic [5:0]  window_used,
  input  logic [5:0]  tracker_used,
  input  logic [5:0]  replay_used,
  input  logic        flip_busy,
  input  logic        reset_quiet,

  // COUNTER EVENTS
  input  logic        count_req,
  input  logic        count_snp,
  input  logic        count_replay,
  input  logic        count_stall,
  input  logic [2:0]  count_drop,         // events of one cycle, 0 to 4
  input  logic        count_flip,
  input  logic [1:0]  count_error,        // events of one cycle, 0 to 3
  input  logic        count_ctx_stall,

  // BIAS TABLE
  output logic        bias_valid,
  output logic        bias_write,
  output logic [7:0]  bias_word,
  output logic [31:0] bias_wdata,
  output logic [3:0]  bias_wstrb,
  input  logic        bias_done,
  input  logic [31:0] bias_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4358_4231;

  // RESETS
  logic reset;
  logic axi_reset;

  (* keep *)  // one reset flop per unit, never merged across the core
  always_ff @(posedge clk) begin
    reset <= reset_in;
    axi_reset <= axi_reset_in;
  end

  // ADDRESS DECODE
  logic is_bias;
  logic is_counter;
  logic is_node;
  logic is_devmem;
  logic is_credits;
  logic is_write_age;
  logic is_mapped;

  assign is_bias = (req_addr[11:10] == 2'b01);
  assign is_counter = (req_addr[11:5] == 7'd1);
  assign is_node = (req_addr == 10'h001);
  assign is_devmem = (req_addr == 10'h002);
  assign is_credits = (req_addr == 10'h003);
  assign is_write_age = (req_addr == 10'h004);
  assign is_mapped = is_bias || is_counter || (req_addr <= 10'h005);

  // HANDSHAKE
  // An access abandoned by the AXI4-Lite reset while the bias table works on
  // it is drained without an acknowledge, so a later request never takes its
  // late completion as its own.
  typedef enum logic [1:0] {
    IDLE,
    BIAS,
    DRAIN,
    ACKED
  } handshake_state_t;

  handshake_state_t state;
  logic             start;
  logic             register_write;
  logic             response_clk;
  logic [31:0]      register_rdata;

  assign start = (state == IDLE) && req && core_ready && !axi_reset;
  assign register_write = start && req_write && !is_bias;

  assign bias_valid = start && is_bias;
  assign bias_write = req_write;
  assign bias_word = req_addr[9:2];
  assign bias_wdata = req_wdata;
  assign bias_wstrb = req_wstrb;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bias_valid) begin
            state <= BIAS;
          end else if (start) begin
            state <= ACKED;
            ack <= 1'b1;
          end
        end
        BIAS: begin
          if (bias_done && axi_reset) begin
            state <= IDLE;
          end else if (bias_done) begin
            state <= ACKED;
            ack <= 1'b1;
          end else if (axi_reset) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (bias_done) begin
            state <= IDLE;
          end
        end
        ACKED: begin
          if (!req || axi_reset) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  cxb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (start || bias_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (start) begin
      ack_rdata <= register_rdata;
      ack_slverr <= !is_mapped;
    end else begin
      ack_rdata <= bias_rdata;
      ack_slverr <= 1'b0;
    end
  end

  // SETTINGS
  logic node_id_clk;
  logic snp_target_clk;
  logic devmem_base_low_clk;
  logic devmem_base_mid_clk;
  logic devmem_base_high_clk;
  logic devmem_enable_clk;
  logic credit_req_clk;
  logic credit_rsp_clk;
  logic credit_dat_clk;
  logic write_age_clk;

  cxb_clock_gate u_node_id_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_node && req_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (node_id_clk)
  );

  cxb_clock_gate u_snp_target_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_node && req_wstrb[2])),
    .test_enable (scan_en),
    .gated_clk   (snp_target_clk)
  );

  cxb_clock_gate u_devmem_base_low_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_devmem && req_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (devmem_base_low_clk)
  );

  cxb_clock_gate u_devmem_base_mid_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_devmem && req_wstrb[1])),
    .test_enable (scan_en),
    .gated_clk   (devmem_base_mid_clk)
  );

  cxb_clock_gate u_devmem_base_high_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_devmem && req_wstrb[2])),
    .test_enable (scan_en),
    .gated_clk   (devmem_base_high_clk)
  );

  cxb_clock_gate u_devmem_enable_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_devmem && req_wstrb[3])),
    .test_enable (scan_en),
    .gated_clk   (devmem_enable_clk)
  );

  cxb_clock_gate u_credit_req_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_credits && req_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (credit_req_clk)
  );

  cxb_clock_gate u_credit_rsp_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_credits && req_wstrb[1])),
    .test_enable (scan_en),
    .gated_clk   (credit_rsp_clk)
  );

  cxb_clock_gate u_credit_dat_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_credits && req_wstrb[2])),
    .test_enable (scan_en),
    .gated_clk   (credit_dat_clk)
  );

  cxb_clock_gate u_write_age_gate (
    .clk         (clk),
    .enable      (reset || (register_write && is_write_age && req_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (write_age_clk)
  );

  // Credits are held to 1..8 and the write age to 1..15 as written
  function automatic logic [3:0] clamp_credit(logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end else if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  always_ff @(posedge node_id_clk) begin
    node_id <= reset ? 7'd0 : req_wdata[6:0];
  end

  always_ff @(posedge snp_target_clk) begin
    snp_target <= reset ? 7'd0 : req_wdata[22:16];
  end

  logic [7:0] devmem_base_low;
  logic [7:0] devmem_base_mid;
  logic [1:0] devmem_base_high;

  always_ff @(posedge devmem_base_low_clk) begin
    devmem_base_low <= reset ? 8'd0 : req_wdata[7:0];
  end

  always_ff @(posedge devmem_base_mid_clk) begin
    devmem_base_mid <= reset ? 8'd0 : req_wdata[15:8];
  end

  always_ff @(posedge devmem_base_high_clk) begin
    devmem_base_high <= reset ? 2'd0 : req_wdata[17:16];
  end

  assign devmem_base = {devmem_base_high, devmem_base_mid, devmem_base_low};

  always_ff @(posedge devmem_enable_clk) begin
    devmem_enable <= reset ? 1'b0 : req_wdata[31];
  end

  always_ff @(posedge credit_req_clk) begin
    credit_req <= reset ? 4'd8 : clamp_credit(req_wdata[3:0]);
  end

  always_ff @(posedge credit_rsp_clk) begin
    credit_rsp <= reset ? 4'd8 : clamp_credit(req_wdata[11:8]);
  end

  always_ff @(posedge credit_dat_clk) begin
    credit_dat <= reset ? 4'd8 : clamp_credit(req_wdata[19:16]);
  end

  always_ff @(posedge write_age_clk) begin
    if (reset) begin
      write_age <= 4'd4;
    end else begin
      write_age <= (req_wdata[3:0] == 4'd0) ? 4'd1 : req_wdata[3:0];
    end
  end

  // COUNTERS
  // A write to any counter offset clears all eight, whatever its data and
  // strobes. The events arrive a cycle late, so an event in the cycle before
  // the clear is lost and one in the cycle of the clear is counted.
  logic            clear_counters;
  logic [7:0][2:0] count_step;
  logic [31:0]     counters [8];

  assign clear_counters = register_write && is_counter;

  // The events are registered here, because each comes from deep decision
  // logic and drives a clock gate enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_step <= '0;
    end else begin
      count_step[0] <= 3'(count_req);
      count_step[1] <= 3'(count_snp);
      count_step[2] <= 3'(count_replay);
      count_step[3] <= 3'(count_stall);
      count_step[4] <= count_drop;
      count_step[5] <= 3'(count_flip);
      count_step[6] <= 3'(count_error);
      count_step[7] <= 3'(count_ctx_stall);
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] counter_value;

    cxb_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (reset || clear_counters || count_step[index] != 3'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset || clear_counters) begin
        counter_value <= '0;
      end else begin
        counter_value <= counter_value + 32'(count_step[index]);
      end
    end

    assign counters[index] = counter_value;
  end

  // READ DATA
  logic [31:0] counter_rdata;

  assign counter_rdata = counters[req_addr[4:2]];

  always_comb begin
    register_rdata = '0;
    if (is_counter) begin
      register_rdata = counter_rdata;
    end else begin
      case (req_addr)
        10'h000: register_rdata = BLOCK_ID;
        10'h001: register_rdata = {9'd0, snp_target, 9'd0, node_id};
        10'h002: register_rdata = {devmem_enable, 13'd0, devmem_base};
        10'h003: register_rdata = {12'd0, credit_dat, 4'd0, credit_rsp, 4'd0, credit_req};
        10'h004: register_rdata = {28'd0, write_age};
        10'h005: register_rdata = {2'd0, replay_used, 2'd0, tracker_used, 2'd0, window_used, 5'd0, reset_quiet, flip_busy, core_ready};
        default: register_rdata = '0;
      endcase
    end
  end

endmodule
