// Bias table SRAM with the clearing sweep, lookups, and read-modify-write for flips and register access.
module cxb_bias_table (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  output logic        core_ready,
  output logic [5:0]  core_ready_copy,    // chi_rx, chi_tx, cxl_rx, req_pipe, snp_pipe, resp_engine

  // LOOKUP
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_word,
  output logic [31:0] lookup_data,

  // FLIP
  input  logic        flip_valid,
  output logic        flip_ready,
  input  logic [12:0] flip_granule,

  // REGISTER ACCESS
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_word,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_done,
  output logic [31:0] csr_rdata
);

  // RESET
  logic reset;

  (* keep *)  // one reset flop per unit, never merged across the core
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // CLEARING SWEEP
  logic       sweeping;
  logic       sweep_clk;
  logic [7:0] sweep_word;

  cxb_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (reset || !core_ready),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset) begin
      sweep_word <= '0;
    end else begin
      sweep_word <= sweep_word + 8'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else if (sweep_word == 8'hFF) begin
      core_ready <= 1'b1;
    end
  end

  // Each large consumer takes its own copy of core_ready, placed near it,
  // because one flop that reaches the whole core was too slow for the admit
  // paths. Every copy is kept, or synthesis merges them.
  for (genvar i = 0; i < 6; i++) begin : g_ready_copy
    logic ready_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        ready_q <= 1'b0;
      end else if (sweep_word == 8'hFF) begin
        ready_q <= 1'b1;
      end
    end

    assign core_ready_copy[i] = ready_q;
  end

  assign sweeping = !reset && !core_ready;

  // FLIP SLOT
  logic        flip_pending;
  logic        flip_accept;
  logic        flip_clk;
  logic [12:0] flip_granule_held;

  assign flip_ready = core_ready && !flip_pending;
  assign flip_accept = flip_valid && flip_ready;

  cxb_clock_gate u_flip_gate (
    .clk         (clk),
    .enable      (flip_accept),
    .test_enable (scan_en),
    .gated_clk   (flip_clk)
  );

  always_ff @(posedge flip_clk) begin
    flip_granule_held <= flip_granule;
  end

  // REGISTER ACCESS SLOT
  logic        csr_pending;
  logic        csr_clk;
  logic        csr_write_held;
  logic [7:0]  csr_word_held;
  logic [31:0] csr_wdata_held;
  logic [3:0]  csr_wstrb_held;

  cxb_clock_gate u_csr_gate (
    .clk         (clk),
    .enable      (csr_valid),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  always_ff @(posedge csr_clk) begin
    csr_write_held <= csr_write;
    csr_word_held <= csr_word;
    csr_wdata_held <= csr_wdata;
    csr_wstrb_held <= csr_wstrb;
  end

  // READ-MODIFY-WRITE ENGINE
  typedef enum logic [1:0] {
    IDLE,
    READ,
    MODIFY,
    WRITE
  } engine_state_t;

  engine_state_t state;
  logic          active_csr;    // the operation in service is a register access
  logic          csr_older;     // the waiting register access arrived before the waiting flip
  logic          pick_csr;
  logic          rmw_read;
  logic          rmw_write;
  logic          flip_leaving;
  logic          csr_leaving;
  logic [7:0]    op_word;
  logic [31:0]   op_mask;
  logic [31:0]   op_value;
  logic [31:0]   byte_mask;
  logic [31:0]   sram_rdata;
  logic [31:0]   merged;
  logic [31:0]   write_buffer;
  logic          buffer_clk;

  assign pick_csr = csr_pending && (!flip_pending || csr_older);

  assign rmw_read = (state == READ) && !lookup_valid;
  assign rmw_write = (state == WRITE) && !lookup_valid;

  assign csr_leaving = active_csr && (((state == MODIFY) && !csr_write_held) || rmw_write);
  assign flip_leaving = !active_csr && rmw_write;

  assign byte_mask = {{8{csr_wstrb_held[3]}}, {8{csr_wstrb_held[2]}}, {8{csr_wstrb_held[1]}}, {8{csr_wstrb_held[0]}}};

  assign op_word = active_csr ? csr_word_held : flip_granule_held[12:5];
  assign op_mask = active_csr ? (csr_write_held ? byte_mask : 32'd0) : (32'd1 << flip_granule_held[4:0]);
  assign op_value = active_csr ? csr_wdata_held : 32'hFFFF_FFFF;

  assign merged = (sram_rdata & ~op_mask) | (op_value & op_mask);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      active_csr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_ready && (flip_pending || csr_pending)) begin
            active_csr <= pick_csr;
            state <= READ;
          end
        end
        READ: begin
          if (rmw_read) begin
            state <= MODIFY;
          end
        end
        MODIFY: begin
          if (active_csr && !csr_write_held) begin
            state <= IDLE;
          end else begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (rmw_write) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Cleared by reset, so the sweep writes it as the zero word
  cxb_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (reset || (state == MODIFY)),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      write_buffer <= '0;
    end else begin
      write_buffer <= merged;
    end
  end

  // Slots and arrival order
  always_ff @(posedge clk) begin
    if (reset) begin
      flip_pending <= 1'b0;
      csr_pending <= 1'b0;
      csr_older <= 1'b0;
      csr_done <= 1'b0;
    end else begin
      if (flip_accept) begin
        flip_pending <= 1'b1;
      end else if (flip_leaving) begin
        flip_pending <= 1'b0;
      end
      if (csr_valid) begin
        csr_pending <= 1'b1;
      end else if (csr_leaving) begin
        csr_pending <= 1'b0;
      end
      if (flip_accept) begin
        csr_older <= csr_pending && !csr_leaving;
      end else if (csr_valid) begin
        csr_older <= 1'b0;
      end
      csr_done <= csr_leaving;
    end
  end

  assign csr_rdata = write_buffer;

  // SRAM
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;

  assign sram_ce = sweeping || (core_ready && lookup_valid) || rmw_read || rmw_write;
  assign sram_we = sweeping || rmw_write;
  assign sram_addr = sweeping ? sweep_word : (lookup_valid ? lookup_word : op_word);

  cxb_sram_256x32 u_bias (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_buffer),
    .rdata (sram_rdata)
  );

  // LOOKUP FORWARDING
  // A lookup that meets a read-modify-write of its word after the read takes
  // the new word from the write buffer. A pending flip is ORed in until its
  // write is done, so a flip is seen from the cycle after it is accepted.
  logic       forward_buffer;
  logic       forward_flip;
  logic [4:0] forward_bit;

  always_ff @(posedge clk) begin
    forward_buffer <= lookup_valid && ((state == MODIFY) || (state == WRITE)) && (op_word == lookup_word);
    forward_flip <= lookup_valid && flip_pending && (flip_granule_held[12:5] == lookup_word);
    forward_bit <= flip_granule_held[4:0];
  end

  assign lookup_data = (forward_buffer ? write_buffer : sram_rdata) | (forward_flip ? (32'd1 << forward_bit) : 32'd0);

endmodule
