// One inbound CHI channel with its entry flop, flit queue and link credit grant.
module cxb_chi_rx_queue #(
  parameter int WIDTH        = 81,
  parameter int OPCODE_LSB   = 22,
  parameter int OPCODE_WIDTH = 6,
  parameter bit OUTPUT_FLOP  = 1'b0     // head given from its own flop
) (
  input  logic             clk,
  input  logic             clear,         // core in reset
  input  logic             scan_en,
  input  logic             grant_enable,  // link in RUN
  input  logic [3:0]       credit_limit,
  output logic             credits_home,  // every granted credit is back
  input  logic             port_flitv,
  input  logic [WIDTH-1:0] port_flit,
  output logic             port_lcrdv,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_flit
);

  // The entry flop holds a flit when the queue is full, so seven slots and
  // the entry flop give eight. No flit can arrive then, because every credit
  // is covered by a held flit.
  localparam int DEPTH = 7;

  // ENTRY FLOP
  logic             entry_clk;
  logic [WIDTH-1:0] entry_flit;
  logic             arrived;    // flit captured at the last edge
  logic             held;       // flit kept from an earlier cycle
  logic             entry_valid;
  logic             entry_is_flit;

  cxb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (port_flitv),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_flit <= port_flit;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      arrived <= 1'b0;
    end else begin
      arrived <= port_flitv;
    end
  end

  assign entry_valid = arrived | held;

  // LCrdReturn flits stop here
  assign entry_is_flit = entry_valid && (entry_flit[OPCODE_LSB +: OPCODE_WIDTH] != '0);

  // QUEUE
  logic [WIDTH-1:0] slots [DEPTH];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [2:0]       count;
  logic             queue_empty;
  logic             queue_full;
  logic             take;
  logic             pop;
  logic             bypass;
  logic             push;
  logic             held_next;

  assign queue_empty = (count == 3'd0);
  assign queue_full = (count == 3'(DEPTH));

  assign take = out_valid && out_ready;
  assign pop = take && !queue_empty;
  assign bypass = take && queue_empty;
  assign push = entry_is_flit && !bypass && (!queue_full || pop);
  assign held_next = entry_is_flit && !bypass && !push;

  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_flit;

    cxb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && (tail == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_flit <= entry_flit;
    end

    assign slots[index] = slot_flit;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      held <= held_next;
      if (pop) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      if (push) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // OUTPUT STAGE
  // The flop is loaded with the head that the queue will have after this
  // edge, so the flit is seen in the same cycle as from the queue itself and
  // the consumer starts from a flop instead of the slot select.
  if (OUTPUT_FLOP) begin : g_output_flop
    logic             port_is_flit;
    logic [2:0]       head_after;
    logic             taken_valid;
    logic             kept_valid;
    logic [WIDTH-1:0] taken_flit;
    logic [WIDTH-1:0] kept_flit;
    logic             output_clk;

    assign port_is_flit = port_flitv && (port_flit[OPCODE_LSB +: OPCODE_WIDTH] != '0);
    assign head_after = (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;

    // next head with and without a take in this cycle
    assign taken_valid = count >= 3'd2 || (count == 3'd1 && entry_is_flit) || port_is_flit;
    assign kept_valid = !queue_empty || entry_is_flit || port_is_flit;
    assign taken_flit = (count >= 3'd2) ? slots[head_after]
                      : (port_flitv && (queue_empty || !entry_is_flit)) ? port_flit
                      : entry_flit;
    assign kept_flit = !queue_empty ? out_flit
                     : (port_flitv && !entry_is_flit) ? port_flit
                     : entry_flit;

    cxb_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (clear || port_flitv || take),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (clear) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= take ? taken_valid : kept_valid;
      end
      out_flit <= take ? taken_flit : kept_flit;
    end
  end else begin : g_output_direct
    assign out_valid = !queue_empty || entry_is_flit;
    assign out_flit = queue_empty ? entry_flit : slots[head];
  end

  // CREDITS
  // A flit captured this cycle is still counted in outstanding, so only a
  // flit held from an earlier cycle is added to the queue occupancy.
  logic [3:0] outstanding;
  logic [4:0] committed;
  logic [3:0] run_limit;     // CREDITS as it stood at activation

  assign committed = 5'(outstanding) + 5'(count) + 5'(held) + 5'(port_lcrdv);

  // A CREDITS write while the link runs takes effect at the next activation,
  // since the mesh may already hold every credit of the old setting.
  always_ff @(posedge clk) begin
    if (!grant_enable) begin
      run_limit <= credit_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      outstanding <= '0;
      port_lcrdv <= 1'b0;
    end else begin
      outstanding <= outstanding + 4'(port_lcrdv) - 4'(arrived);
      port_lcrdv <= grant_enable && (committed < 5'(run_limit));
    end
  end

  assign credits_home = (outstanding == 4'd0) && !port_lcrdv;

endmodule
