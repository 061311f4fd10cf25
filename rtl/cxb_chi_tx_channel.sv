// One outbound CHI channel with its mesh credit counter and output flop.
module cxb_chi_tx_channel #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             clear,      // core in reset
  input  logic             scan_en,
  input  logic             link_run,
  input  logic             port_lcrdv,
  output logic             port_flitv,
  output logic [WIDTH-1:0] port_flit,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_flit
);

  // CREDITS
  logic       credit_in;
  logic [3:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    credit_in <= port_lcrdv;
  end

  assign in_ready = link_run && (credits != 4'd0);
  assign send = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      credits <= '0;
    end else begin
      credits <= credits + 4'(link_run && credit_in) - 4'(send);
    end
  end

  // OUTPUT FLOP
  logic flit_clk;

  cxb_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    port_flit <= in_flit;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      port_flitv <= 1'b0;
    end else begin
      port_flitv <= send;
    end
  end

endmodule
