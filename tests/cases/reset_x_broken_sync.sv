// Reset synchronizer that never asserts its output, a bad input for the four-state reset check.
module cxb_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset_out
);

  assign reset_out = '0;

endmodule
