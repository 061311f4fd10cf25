// AXI4-Lite master on axi_clk with one access at a time.
module cxb_tb_axil
  import cxb_tb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic        s_axi_aw_valid,
  input  logic        s_axi_aw_ready,
  output logic [11:0] s_axi_aw_addr,
  output logic        s_axi_w_valid,
  input  logic        s_axi_w_ready,
  output logic [31:0] s_axi_w_data,
  output logic [3:0]  s_axi_w_strb,
  input  logic        s_axi_b_valid,
  output logic        s_axi_b_ready,
  input  logic [1:0]  s_axi_b_resp,
  output logic        s_axi_ar_valid,
  input  logic        s_axi_ar_ready,
  output logic [11:0] s_axi_ar_addr,
  input  logic        s_axi_r_valid,
  output logic        s_axi_r_ready,
  input  logic [31:0] s_axi_r_data,
  input  logic [1:0]  s_axi_r_resp
);

  typedef enum logic [2:0] {IDLE, WRITE, WRITE_RESPONSE, READ, READ_RESPONSE} phase_t;

  phase_t phase;
  logic write_access;
  logic [11:0] address;
  logic [31:0] write_data;
  logic [3:0] strobe;
  logic address_done;
  logic data_done;
  logic start;
  logic [1:0] response;
  logic [31:0] read_data;
  int completed;
  int abandoned;
  int address_lag = 0;            // axi_clk cycles that AW follows W
  int write_cycles;
  longint unsigned accept_cycle;
  longint unsigned axi_reset_cycle;
  bit axi_in_reset;
  bit debug;

  initial begin
    s_axi_aw_valid = 0;
    s_axi_aw_addr = '0;
    s_axi_w_valid = 0;
    s_axi_w_data = '0;
    s_axi_w_strb = '0;
    s_axi_b_ready = 0;
    s_axi_ar_valid = 0;
    s_axi_ar_addr = '0;
    s_axi_r_ready = 0;
    phase = IDLE;
    start = 0;
    completed = 0;
    abandoned = 0;
    axi_in_reset = 1;
    axi_reset_cycle = 0;
    accept_cycle = 0;
    debug = $test$plusargs("debug_axi");
  end

  // The master acts half a core cycle after each axi_clk rising edge. What it
  // drives there meets the ready it samples there at the next rising edge.
  always @(negedge clk) begin
    if (axi_clk) begin
      logic aw_taken;
      logic w_taken;
      logic ar_taken;
      logic b_taken;
      logic r_taken;

      if (debug)
        $display("axi %0d: aw %0d/%0d w %0d/%0d b %0d/%0d ar %0d/%0d r %0d/%0d phase %s", cycle,
                 s_axi_aw_valid, s_axi_aw_ready, s_axi_w_valid, s_axi_w_ready, s_axi_b_valid,
                 s_axi_b_ready, s_axi_ar_valid, s_axi_ar_ready, s_axi_r_valid, s_axi_r_ready,
                 phase.name());

      if (!axi_rst_n) begin
        if (phase != IDLE) abandoned++;
        phase = IDLE;
        start = 0;
      end else if (phase == IDLE && start) begin
        start = 0;
        address_done = 0;
        data_done = 0;
        write_cycles = 0;
        phase = write_access ? WRITE : READ;
      end

      s_axi_aw_valid = phase == WRITE && !address_done && write_cycles >= address_lag;
      s_axi_aw_addr = address;
      s_axi_w_valid = phase == WRITE && !data_done;
      s_axi_w_data = write_data;
      s_axi_w_strb = strobe;
      s_axi_ar_valid = phase == READ;
      s_axi_ar_addr = address;
      s_axi_b_ready = phase == WRITE_RESPONSE;
      s_axi_r_ready = phase == READ_RESPONSE;

      aw_taken = s_axi_aw_valid && s_axi_aw_ready;
      w_taken = s_axi_w_valid && s_axi_w_ready;
      ar_taken = s_axi_ar_valid && s_axi_ar_ready;
      b_taken = s_axi_b_ready && s_axi_b_valid;
      r_taken = s_axi_r_ready && s_axi_r_valid;
      if ((aw_taken || w_taken || ar_taken) && (core_in_reset || axi_in_reset))
        fail("AXI4-Lite port accepted an access while a reset was in effect");
      if (aw_taken || w_taken || ar_taken) accept_cycle = cycle;
      if (s_axi_b_valid && !s_axi_b_ready && axi_rst_n && cycle > axi_reset_cycle + 8)
        fail("B response without a write");
      if (s_axi_r_valid && !s_axi_r_ready && axi_rst_n && cycle > axi_reset_cycle + 8)
        fail("R response without a read");

      if (aw_taken) address_done = 1;
      if (w_taken) data_done = 1;
      if (phase == WRITE) write_cycles++;
      if (phase == WRITE && address_done && data_done) phase = WRITE_RESPONSE;
      if (ar_taken) phase = READ_RESPONSE;
      if (b_taken) begin
        response = s_axi_b_resp;
        phase = IDLE;
        completed++;
      end
      if (r_taken) begin
        response = s_axi_r_resp;
        read_data = s_axi_r_data;
        phase = IDLE;
        completed++;
      end
    end
  end

  // ACCESS TASKS

  function automatic void drop_access();
    phase = IDLE;
    start = 0;
  endfunction

  task automatic access(input logic write, input logic [11:0] offset, input logic [31:0] data,
                        input logic [3:0] bytes, output logic [1:0] result,
                        output logic [31:0] value, output bit ok, input int limit = 2000,
                        input bit may_vanish = 0);
    int target;
    int lost;
    longint unsigned started;
    wait (phase == IDLE && !start);
    target = completed + 1;
    lost = abandoned;
    write_access = write;
    address = offset;
    write_data = data;
    strobe = bytes;
    start = 1;
    started = cycle;
    ok = 0;
    result = 2'b11;
    value = '0;
    while (completed < target && abandoned == lost) begin
      @(negedge clk);
      if (cycle > started + longint'(limit)) begin
        if (!may_vanish) fail($sformatf("AXI4-Lite access to %03h got no response", offset));
        return;
      end
    end
    if (completed < target) return;
    ok = 1;
    result = response;
    value = read_data;
  endtask

  task automatic write(input logic [11:0] offset, input logic [31:0] data, input logic [3:0] bytes = 4'hF,
                       input logic [1:0] expect_resp = 2'b00);
    logic [1:0] result;
    logic [31:0] value;
    bit ok;
    access(1, offset, data, bytes, result, value, ok);
    if (ok && result != expect_resp)
      fail($sformatf("AXI4-Lite write to %03h answered %02b, expected %02b", offset, result,
                     expect_resp));
    if (ok && offset[11:2] == REG_CREDITS[11:2] && result == 2'b00) begin
      for (int field = 0; field < 3; field++) begin
        logic [3:0] credits;
        credits = data[8*field +: 4];
        if (!bytes[field]) continue;
        credits = credits == 0 ? 4'd1 : credits > 8 ? 4'd8 : credits;
        if (credits > credit_setting[field]) credit_setting[field] = credits;
      end
    end
    if (ok && offset[11:2] == REG_DEVMEM[11:2] && result == 2'b00) begin
      for (int lane = 0; lane < 4; lane++)
        if (bytes[lane]) devmem_register[8*lane +: 8] = data[8*lane +: 8];
      devmem_register = devmem_register & 32'h8003FFFF;
    end
    if (ok && offset[11:2] == REG_NODE[11:2] && result == 2'b00) begin
      if (bytes[0]) node_id = data[6:0];
      if (bytes[2]) snoop_target = data[22:16];
    end
    if (ok && offset >= REG_BIAS && offset <= 12'h7FF && result == 2'b00) begin
      for (int lane = 0; lane < 4; lane++)
        if (bytes[lane]) bias_words[offset[9:2]][8*lane +: 8] = data[8*lane +: 8];
    end
  endtask

  task automatic read(input logic [11:0] offset, output logic [31:0] value,
                      input logic [1:0] expect_resp = 2'b00);
    logic [1:0] result;
    bit ok;
    access(0, offset, 32'h0, 4'h0, result, value, ok);
    if (ok && result != expect_resp)
      fail($sformatf("AXI4-Lite read of %03h answered %02b, expected %02b", offset, result,
                     expect_resp));
  endtask

  task automatic expect_read(input logic [11:0] offset, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    read(offset, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", offset, value,
                     expected, mask));
  endtask

endmodule
