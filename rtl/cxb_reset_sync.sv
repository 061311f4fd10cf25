// Two-stage reset synchronizer, asserted asynchronously and released on clk.
module cxb_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset_out
);

  logic [1:0] stages;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // LAST STAGE COPIES
  // Each copy repeats the second stage for the ports of one die edge, since the
  // port gating fed from the one stage beside the reset pin missed the CXL port
  // budget. All copies sample the same first stage, so they release together.
  // Bypass in test mode so scan controls the reset directly
  assign reset_out[0] = test_mode ? ~rst_n : stages[1];

  for (genvar k = 1; k < COPIES; k++) begin : g_copy
    logic stage_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_copy <= 1'b1;
      end else begin
        stage_copy <= stages[0];
      end
    end

    assign reset_out[k] = test_mode ? ~rst_n : stage_copy;
  end

endmodule
