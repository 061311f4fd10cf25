// Sequential ASAP7 cells for netlist simulation, written from the Liberty functions of the kit.
// The kit's own models use UDP tables, which Verilator does not read. Each module
// also serves the other drives and flavours of its family, renamed at run time.

// SCAN FLOP
module SDFHx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= SE ? !SI : !D;
  end

endmodule

// CLOCK GATE
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// FLOP WITH ASYNCHRONOUS SET AND RESET
// Liberty gives SETN the priority when both are low (clear_preset_var1 L).
module DFFASRHQNx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
