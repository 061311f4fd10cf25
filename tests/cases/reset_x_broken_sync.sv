// Reset synchronizer that never asserts its output, a bad input for the four-state reset check.
module cxb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_out
);

  assign reset_out = 1'b0;

endmodule
