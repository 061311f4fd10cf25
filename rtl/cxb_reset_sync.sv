// Two-stage reset synchronizer, asserted asynchronously and released on clk.
module cxb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_out
);

  logic [1:0] stages;

  (* keep *)  // the core and each port unit have their own, never merged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // Bypass in test mode so scan controls the reset directly
  assign reset_out = test_mode ? ~rst_n : stages[1];

endmodule
