// Latch-based clock gate, mapped to the ASAP7 ICG in synthesis.
module cxb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Transparent while clk is low so the enable cannot glitch the high phase
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
