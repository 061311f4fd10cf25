// Shifts random bits through every scan chain of the gate netlist and logs both ends.
module scan_shift_tb #(
  parameter int CHAINS = 16
);

  logic              tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled;
  int                cycles;
  int                log_file;
  string             log_name;

  // Shift mode: both clock ports carry the tester clock and the resets are released.
  // The functional inputs are left open, since the scan flops ignore D in shift.
  anole_cxb dut (
    .clk       (tester_clock),
    .axi_clk   (tester_clock),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 tester_clock = ~tester_clock;

  // Each line holds the bits driven at one falling edge and the chain ends seen just before.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: no +cycles");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "scan_shift_tb: no +log");
    end
    log_file = $fopen(log_name, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      $fdisplay(log_file, "%h %h", scan_in, sampled);
    end
    $fclose(log_file);
    $display("SHIFT_DONE %0d", cycles);
    $finish;
  end

endmodule
