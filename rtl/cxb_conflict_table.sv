// Conflict table: two banked tag copies, entry state flops, row and context write queues.
module cxb_conflict_table
  import cxb_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32,
  localparam int WIW = $clog2(WINDOW_DEPTH)  // window index width
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         scan_en,
  input  logic [3:0]   write_age,

  // request copy lookup
  input  logic         req_read_valid,
  input  set_t         req_read_set,
  input  logic [2:0][3:0] req_group_index,
  input  logic [1:0]   req_group_source,
  output tag_t [3:0]   req_row,
  output logic [3:0]   req_row_ignore,
  output logic [1:0]   req_steal,

  // snoop copy lookup
  input  logic         snp_read_valid,
  input  set_t         snp_read_set,
  output tag_t [3:0]   snp_row,
  output logic [3:0]   snp_row_ignore,
  output logic [1:0]   snp_steal,

  // row writes
  input  logic         row_push_valid,
  input  set_t         row_push_set,
  input  tag_t [3:0]   row_push_row,
  input  logic [3:0]   row_push_ignore,
  input  logic [WIW-1:0] row_push_window,
  output logic [2:0]   row_free0,
  output logic [2:0]   row_free1,
  output logic [1:0]   req_done_valid,
  output logic [2*WIW-1:0] req_done_index,
  output logic [1:0]   snp_done_valid,
  output logic [2*WIW-1:0] snp_done_index,

  // entry state reads
  input  set_t         req_state_set,
  output logic [3:0]   req_ways_busy,
  input  set_t         snp_state_set,
  output logic [3:0]   snp_used_ways,
  output logic [3:0][3:1] hold_state_ways,  // state bits 3:1
  input  entry_t       hold_state_entry,
  output logic [3:1]   hold_state,       // state bits 3:1
  input  logic         go_state_load,
  input  entry_t       go_state_entry,
  output state_t       go_state,
  input  logic         data_state_load,
  input  entry_t       data_state_entry,
  output state_t       data_state,
  output logic [ENTRIES-1:0] respond_pending,
  output logic [ENTRIES-1:0] respond_error,
  output logic [ENTRIES-1:0] pull_waiting,

  // entry state writes
  input  logic         alloc_valid,
  input  entry_t       alloc_entry,
  input  state_t       alloc_state,
  input  logic         go_write_valid,
  input  entry_t       go_write_entry,
  input  state_t       go_write_state,
  input  logic         data_write_valid,
  input  entry_t       data_write_entry,
  input  logic         pull_write_valid,
  input  entry_t       pull_write_entry,
  input  logic         retire_valid,
  input  entry_t       retire_entry,

  // context
  input  logic         ctx_write_valid,
  input  entry_t       ctx_write_entry,
  input  context_t     ctx_write_data,
  input  logic         ctx_read_valid,
  input  entry_t       ctx_read_entry,
  output logic [1:0]   ctx_bank_forced,
  output context_t     ctx_read_data,
  output logic         count_ctx_stall
);

  logic reset;

  (* keep *)  // one reset flop per unit, never merged across the core
  always_ff @(posedge clk) reset <= reset_in;

  logic [3:0] age_limit;

  assign age_limit = (write_age == 4'd0) ? 4'd1 : write_age;

  // ROW WRITE QUEUES
  // One queue a bank holds the composed rows, and every row is written to
  // both copies. Each copy has its own pointer, so a set is written in
  // allocation order in each copy.
  logic [1:0]   req_write;
  logic [1:0]   snp_write;
  logic [5:0]   req_write_addr [2];
  logic [5:0]   snp_write_addr [2];
  tag_t [3:0]   req_write_row [2];
  tag_t [3:0]   snp_write_row [2];
  logic [3:0]   req_write_ignore [2];
  logic [3:0]   snp_write_ignore [2];
  logic [WIW-1:0] req_write_window [2];
  logic [WIW-1:0] snp_write_window [2];
  logic [2:0]   row_free [2];

  // The push is decided late in stage 3, so a row is written into its queue
  // entry a cycle later from these staging flops, and each entry gate takes
  // its enable from a flop.
  logic [5:0]   row_staged_addr;
  tag_t [3:0]   row_staged_row;
  logic [3:0]   row_staged_ignore;
  logic [WIW-1:0] row_staged_window;

  always_ff @(posedge clk) begin
    row_staged_addr <= row_push_set[6:1];
    row_staged_row <= row_push_row;
    row_staged_ignore <= row_push_ignore;
    row_staged_window <= row_push_window;
  end

  for (genvar b = 0; b < 2; b++) begin : g_row_queue
    logic [3:0] queue_valid;
    logic [3:0] queue_req_pending;
    logic [3:0] queue_snp_pending;
    logic [3:0] queue_age [4];
    logic [5:0] queue_addr [4];
    tag_t [3:0] queue_row [4];
    logic [3:0] queue_ignore [4];
    logic [WIW-1:0] queue_window [4];
    logic [1:0] tail;
    logic [1:0] req_pointer;
    logic [1:0] snp_pointer;
    logic [1:0] head;
    logic       push_here;
    logic       req_bank_read;
    logic       snp_bank_read;
    logic       req_ready_write;
    logic       snp_ready_write;
    logic       req_old;
    logic       snp_old;
    logic       release_head;
    logic       state_clk;
    logic       steal_req;
    logic       steal_snp;
    logic       req_steal_q;
    logic       snp_steal_q;
    logic [3:0] queue_load_pending;
    logic       req_staged;
    logic       snp_staged;

    assign push_here = row_push_valid && row_push_set[0] == 1'(b);
    assign req_bank_read = req_read_valid && req_read_set[0] == 1'(b);
    assign snp_bank_read = snp_read_valid && snp_read_set[0] == 1'(b);

    assign req_ready_write = queue_valid[req_pointer] && queue_req_pending[req_pointer];
    assign snp_ready_write = queue_valid[snp_pointer] && queue_snp_pending[snp_pointer];

    assign req_write[b] = req_ready_write && !req_bank_read;
    assign snp_write[b] = snp_ready_write && !snp_bank_read;

    // An entry pushed in the previous cycle is still in the staging flops
    // and is read from there.
    assign req_staged = queue_load_pending[req_pointer];
    assign snp_staged = queue_load_pending[snp_pointer];
    assign req_write_addr[b] = req_staged ? row_staged_addr : queue_addr[req_pointer];
    assign snp_write_addr[b] = snp_staged ? row_staged_addr : queue_addr[snp_pointer];
    assign req_write_row[b] = req_staged ? row_staged_row : queue_row[req_pointer];
    assign snp_write_row[b] = snp_staged ? row_staged_row : queue_row[snp_pointer];
    assign req_write_ignore[b] = req_staged ? row_staged_ignore : queue_ignore[req_pointer];
    assign snp_write_ignore[b] = snp_staged ? row_staged_ignore : queue_ignore[snp_pointer];
    assign req_write_window[b] = req_staged ? row_staged_window : queue_window[req_pointer];
    assign snp_write_window[b] = snp_staged ? row_staged_window : queue_window[snp_pointer];

    assign req_old = req_ready_write && queue_age[req_pointer] >= age_limit;
    assign snp_old = snp_ready_write && queue_age[snp_pointer] >= age_limit;
    // The head leaves with its last write, so the bank space it frees is seen at admission a cycle sooner.
    assign release_head = queue_valid[head]
                       && (!queue_req_pending[head] || (req_write[b] && req_pointer == head))
                       && (!queue_snp_pending[head] || (snp_write[b] && snp_pointer == head));

    always_comb begin
      row_free[b] = 3'd4;
      for (int i = 0; i < 4; i++) begin
        row_free[b] = row_free[b] - 3'(queue_valid[i]);
      end
    end

    // entry data
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic data_clk;

      always_ff @(posedge clk) begin
        queue_load_pending[i] <= push_here && tail == 2'(i);
      end

      cxb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (queue_load_pending[i]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      logic [5:0] addr_q;
      tag_t [3:0] row_q;
      logic [3:0] ignore_q;
      logic [WIW-1:0] window_q;

      always_ff @(posedge data_clk) begin
        addr_q <= row_staged_addr;
        row_q <= row_staged_row;
        ignore_q <= row_staged_ignore;
        window_q <= row_staged_window;
      end

      assign queue_addr[i] = addr_q;
      assign queue_row[i] = row_q;
      assign queue_ignore[i] = ignore_q;
      assign queue_window[i] = window_q;
    end

    cxb_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (reset || push_here || queue_valid != 4'd0 || req_steal_q || snp_steal_q),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    // A write that has waited age_limit cycles takes its bank in the next
    // cycle, and the lookup of that bank stalls at stage 1.
    assign steal_req = req_old && !req_write[b];
    assign steal_snp = snp_old && !snp_write[b];

    assign req_steal[b] = req_steal_q;
    assign snp_steal[b] = snp_steal_q;

    always_ff @(posedge state_clk) begin
      if (reset) begin
        queue_valid <= '0;
        queue_req_pending <= '0;
        queue_snp_pending <= '0;
        tail <= '0;
        req_pointer <= '0;
        snp_pointer <= '0;
        head <= '0;
        req_steal_q <= 1'b0;
        snp_steal_q <= 1'b0;
      end else begin
        req_steal_q <= steal_req;
        snp_steal_q <= steal_snp;
        for (int i = 0; i < 4; i++) begin
          if (queue_valid[i] && queue_age[i] != 4'd15) begin
            queue_age[i] <= queue_age[i] + 4'd1;
          end
        end
        if (req_write[b]) begin
          queue_req_pending[req_pointer] <= 1'b0;
          req_pointer <= req_pointer + 2'd1;
        end
        if (snp_write[b]) begin
          queue_snp_pending[snp_pointer] <= 1'b0;
          snp_pointer <= snp_pointer + 2'd1;
        end
        if (release_head) begin
          queue_valid[head] <= 1'b0;
          head <= head + 2'd1;
        end
        if (push_here) begin
          queue_valid[tail] <= 1'b1;
          queue_req_pending[tail] <= 1'b1;
          queue_snp_pending[tail] <= 1'b1;
          queue_age[tail] <= 4'd0;
          tail <= tail + 2'd1;
        end
      end
    end
  end

  assign row_free0 = row_free[0];
  assign row_free1 = row_free[1];

  // TAG SRAMS
  // Bit 39 of a way marks a kind that snoops ignore. Only the snoop compare
  // reads it, and the request compare sees the tag alone.
  logic req_bank_selected;
  logic snp_bank_selected;
  logic [255:0] req_rdata [2];
  logic [255:0] snp_rdata [2];

  function automatic logic [255:0] pack_row(tag_t [3:0] row, logic [3:0] ignore);
    logic [255:0] packed_row;
    packed_row = '0;
    for (int w = 0; w < 4; w++) begin
      packed_row[64*w +: 39] = row[w];
      packed_row[64*w + 39] = ignore[w];
    end
    return packed_row;
  endfunction

  function automatic tag_t [3:0] unpack_row(logic [255:0] packed_row);
    tag_t [3:0] row;
    for (int w = 0; w < 4; w++) begin
      row[w] = packed_row[64*w +: 39];
    end
    return row;
  endfunction

  function automatic logic [3:0] unpack_ignore(logic [255:0] packed_row);
    logic [3:0] ignore;
    for (int w = 0; w < 4; w++) begin
      ignore[w] = packed_row[64*w + 39];
    end
    return ignore;
  endfunction

  cxb_sram_64x256 u_tagq0 (
    .clk   (clk),
    .ce    ((req_read_valid && !req_read_set[0]) || req_write[0]),
    .we    (!(req_read_valid && !req_read_set[0])),
    .addr  ((req_read_valid && !req_read_set[0]) ? req_read_set[6:1] : req_write_addr[0]),
    .wdata (pack_row(req_write_row[0], req_write_ignore[0])),
    .rdata (req_rdata[0])
  );

  cxb_sram_64x256 u_tagq1 (
    .clk   (clk),
    .ce    ((req_read_valid && req_read_set[0]) || req_write[1]),
    .we    (!(req_read_valid && req_read_set[0])),
    .addr  ((req_read_valid && req_read_set[0]) ? req_read_set[6:1] : req_write_addr[1]),
    .wdata (pack_row(req_write_row[1], req_write_ignore[1])),
    .rdata (req_rdata[1])
  );

  cxb_sram_64x256 u_tags0 (
    .clk   (clk),
    .ce    ((snp_read_valid && !snp_read_set[0]) || snp_write[0]),
    .we    (!(snp_read_valid && !snp_read_set[0])),
    .addr  ((snp_read_valid && !snp_read_set[0]) ? snp_read_set[6:1] : snp_write_addr[0]),
    .wdata (pack_row(snp_write_row[0], snp_write_ignore[0])),
    .rdata (snp_rdata[0])
  );

  cxb_sram_64x256 u_tags1 (
    .clk   (clk),
    .ce    ((snp_read_valid && snp_read_set[0]) || snp_write[1]),
    .we    (!(snp_read_valid && snp_read_set[0])),
    .addr  ((snp_read_valid && snp_read_set[0]) ? snp_read_set[6:1] : snp_write_addr[1]),
    .wdata (pack_row(snp_write_row[1], snp_write_ignore[1])),
    .rdata (snp_rdata[1])
  );

  always_ff @(posedge clk) begin
    req_bank_selected <= req_read_set[0];
    snp_bank_selected <= snp_read_set[0];
  end

  assign req_row = unpack_row(req_bank_selected ? req_rdata[1] : req_rdata[0]);
  assign snp_row = unpack_row(snp_bank_selected ? snp_rdata[1] : snp_rdata[0]);
  assign req_row_ignore = unpack_ignore(req_bank_selected ? req_rdata[1] : req_rdata[0]);
  assign snp_row_ignore = unpack_ignore(snp_bank_selected ? snp_rdata[1] : snp_rdata[0]);

  // WRITE DONE TO WINDOW
  assign req_done_valid = req_write;
  assign req_done_index = {req_write_window[1], req_write_window[0]};
  assign snp_done_valid = snp_write;
  assign snp_done_index = {snp_write_window[1], snp_write_window[0]};

  // ENTRY STATE FLOPS
  // The allocation is written a cycle late, because the stage 3 decision
  // cannot also reach every state flop in its cycle. Stage 2 of both lookups
  // leaves out the way allocated in the previous cycle, which these flops
  // still hold as free.
  state_t entry_state [ENTRIES];
  logic   alloc_write_valid;
  entry_t alloc_write_entry;
  state_t alloc_write_state;

  always_ff @(posedge clk) begin
    alloc_write_valid <= alloc_valid && !reset;
    alloc_write_entry <= alloc_entry;
    alloc_write_state <= alloc_state;
  end

  // The snoop lookup's stage 2 set is also held one-hot, one flop beside
  // each set's state flops, so the four-way state read is a single gather.
  // A binary set spread over 512 entries made the read the longest path
  // into the snoop hit. The hit needs only whether each way is in use, so it
  // gathers one bit a way through a second kept flop, and the four states
  // for the hold decision are gathered through the first.
  // These flops sit beside the state flops of their sets, across the whole
  // core, so each group of 16 sets has its own gate.
  logic [SETS-1:0]      snp_set_select;
  logic [SETS-1:0]      snp_used_select;
  logic [SETS/16-1:0]   snp_select_clk;
  state_t [3:0]         snp_state_ways;

  for (genvar g = 0; g < SETS / 16; g++) begin : g_snp_select
    cxb_clock_gate u_snp_select_gate (
      .clk         (clk),
      .enable      (snp_read_valid),
      .test_enable (scan_en),
      .gated_clk   (snp_select_clk[g])
    );
  end

  // The data and pull writes of the response engine are written a cycle late
  // too, since both are decided late in their cycle. Lookups do not tell
  // ST_RD_WAIT_ACK from a recorded GO, nor ST_OT_PULLED from ST_OT_PULL_WAIT.
  // The data read is overlaid with the late data write, and the response
  // engine keeps a started pull out of its pick until its write is done.
  // A data write always leaves ST_RD_WAIT_ACK and a pull write ST_OT_PULLED,
  // so only the entries are staged.
  logic   late_data_valid;
  entry_t late_data_entry;
  logic   late_pull_valid;
  entry_t late_pull_entry;

  always_ff @(posedge clk) begin
    late_data_valid <= data_write_valid && !reset;
    late_data_entry <= data_write_entry;
    late_pull_valid <= pull_write_valid && !reset;
    late_pull_entry <= pull_write_entry;
  end

  for (genvar s = 0; s < SETS; s++) begin : g_state_set
    logic set_enable;
    logic set_clk;
    logic snp_select_q;
    logic snp_used_select_q;

    (* keep *)
    always_ff @(posedge snp_select_clk[s / 16]) begin
      snp_select_q <= snp_read_set == 7'(s);
    end

    (* keep *)
    always_ff @(posedge snp_select_clk[s / 16]) begin
      snp_used_select_q <= snp_read_set == 7'(s);
    end

    assign snp_set_select[s] = snp_select_q;
    assign snp_used_select[s] = snp_used_select_q;

    assign set_enable = reset
                     || (alloc_write_valid && alloc_write_entry[8:2] == 7'(s))
                     || (go_write_valid && go_write_entry[8:2] == 7'(s))
                     || (late_data_valid && late_data_entry[8:2] == 7'(s))
                     || (late_pull_valid && late_pull_entry[8:2] == 7'(s))
                     || (retire_valid && retire_entry[8:2] == 7'(s));

    cxb_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (set_enable),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      localparam entry_t Index = entry_t'(4 * s + w);

      state_t state_q;

      always_ff @(posedge set_clk) begin
        if (reset) begin
          state_q <= ST_FREE;
        end else if (retire_valid && retire_entry == Index) begin
          state_q <= ST_FREE;
        end else if (go_write_valid && go_write_entry == Index) begin
          state_q <= go_write_state;
        end else if (late_data_valid && late_data_entry == Index) begin
          state_q <= ST_RD_WAIT_ACK;
        end else if (late_pull_valid && late_pull_entry == Index) begin
          state_q <= ST_OT_PULLED;
        end else if (alloc_write_valid && alloc_write_entry == Index) begin
          state_q <= alloc_write_state;
        end
      end

      assign entry_state[Index] = state_q;
      assign respond_pending[Index] = state_q == ST_OT_RESPOND || state_q == ST_OT_RESPOND_ERR;
      assign respond_error[Index] = state_q == ST_OT_RESPOND_ERR;
      assign pull_waiting[Index] = state_q == ST_OT_PULL_WAIT;
    end
  end

  // The gather is an OR in two kept levels: each group of 16 sets ORs its
  // own sets, beside their state flops, and the snoop side ORs the eight
  // group results. Each level is a reduction of a vector, which synthesis
  // builds as a balanced tree. Written as one running OR over the 128 sets,
  // it was mapped into a chain of 13 gates that wove across the core, the
  // longest path into stage3_hit after the clock trees.
  logic [SETS/16*4-1:0]  snp_used_group;      // way w of group g at 4g+w
  logic [SETS/16*16-1:0] snp_state_group;     // state bit b at 16g+4w+b

  for (genvar g = 0; g < SETS / 16; g++) begin : g_snp_gather
    (* keep *) logic [3:0] used_group;
    (* keep *) logic [15:0] state_group;

    always_comb begin
      logic [15:0] used_term;
      logic [15:0] state_term;
      for (int w = 0; w < WAYS; w++) begin
        for (int i = 0; i < 16; i++) begin
          used_term[i] = snp_used_select[16 * g + i] && entry_state[4 * (16 * g + i) + w] != ST_FREE;
        end
        used_group[w] = |used_term;
        for (int b = 0; b < 4; b++) begin
          for (int i = 0; i < 16; i++) begin
            state_term[i] = snp_set_select[16 * g + i] && entry_state[4 * (16 * g + i) + w][b];
          end
          state_group[4 * w + b] = |state_term;
        end
      end
    end

    assign snp_used_group[4 * g +: 4] = used_group;
    assign snp_state_group[16 * g +: 16] = state_group;
  end

  always_comb begin
    logic [SETS/16-1:0] used_term;
    logic [SETS/16-1:0] state_term;
    state_t             way_state;
    for (int w = 0; w < WAYS; w++) begin
      for (int g = 0; g < SETS / 16; g++) begin
        used_term[g] = snp_used_group[4 * g + w];
      end
      snp_used_ways[w] = |used_term;
      for (int b = 0; b < 4; b++) begin
        for (int g = 0; g < SETS / 16; g++) begin
          state_term[g] = snp_state_group[16 * g + 4 * w + b];
        end
        way_state[b] = |state_term;
      end
      snp_state_ways[w] = way_state;
    end
  end

  // REQUEST BUSY READ
  // The request lookup reads only whether each way is taken, in two steps,
  // because one read of the 512 entries spans the core. In stage 1 each group
  // of 16 sets gives the ways of its candidate set to a flop. In stage 2 the
  // group is picked and the state writes of the stage 1 cycle are laid over
  // it, in the priority of the state flops, so the bits are those that the
  // entry flops hold in stage 2.
  localparam int GROUPS = SETS / 16;
  localparam int WRITES = 5;          // allocation, pull, data, GO, retire

  logic [ENTRIES-1:0] entry_busy;
  logic [3:0]         source_busy [3][GROUPS];
  logic [3:0]         group_busy [GROUPS];
  logic [WRITES-1:0]  seen_write_valid;
  entry_t             seen_write_entry [WRITES];
  logic               seen_alloc_busy;
  logic               seen_go_busy;
  logic [WRITES-1:0]  seen_write_busy;
  logic               group_clk;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_busy[e] = entry_state[e] != ST_FREE;
    end
    for (int source = 0; source < 3; source++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int w = 0; w < WAYS; w++) begin
          source_busy[source][g][w] = entry_busy[{3'(g), req_group_index[source], 2'(w)}];
        end
      end
    end
  end

  cxb_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (req_read_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      case (req_group_source)
        2'd1:    group_busy[g] <= source_busy[1][g];
        2'd2:    group_busy[g] <= source_busy[2][g];
        default: group_busy[g] <= source_busy[0][g];
      endcase
    end
    seen_write_valid <= {retire_valid, go_write_valid, late_data_valid, late_pull_valid, alloc_write_valid};
    seen_write_entry[0] <= alloc_write_entry;
    seen_write_entry[1] <= late_pull_entry;
    seen_write_entry[2] <= late_data_entry;
    seen_write_entry[3] <= go_write_entry;
    seen_write_entry[4] <= retire_entry;
    seen_alloc_busy <= alloc_write_state != ST_FREE;
    seen_go_busy <= go_write_state != ST_FREE;
  end

  // pull and data writes always leave the way taken, a retire never
  assign seen_write_busy = {1'b0, seen_go_busy, 1'b1, 1'b1, seen_alloc_busy};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      req_ways_busy[w] = group_busy[req_state_set[6:4]][w];
      for (int k = 0; k < WRITES; k++) begin
        if (seen_write_valid[k] && seen_write_entry[k] == {req_state_set, 2'(w)}) begin
          req_ways_busy[w] = seen_write_busy[k];
        end
      end
    end
  end


  // REGISTERED STATE READS
  // A 512:1 read spans the core, so the hold, GO and data reads take their
  // index a cycle ahead and give the state from a flop. The flop takes the
  // writes of the read cycle, and an entry that is kept follows its later
  // writes. The late allocation is laid over the GO and data outputs,
  // so each is the state that the entry holds in the use cycle. The hold reads
  // go without it, since an allocated entry never has a recorded GO.
  // The written value is chosen apart from the current state and laid over it
  // in one step, so a late read passes a single multiplexer.
  function automatic state_t written_state(entry_t entry, state_t current);
    logic   written;
    state_t write_value;
    written = 1'b1;
    write_value = ST_FREE;
    if (reset || (retire_valid && retire_entry == entry)) begin
      write_value = ST_FREE;
    end else if (go_write_valid && go_write_entry == entry) begin
      write_value = go_write_state;
    end else if (late_data_valid && late_data_entry == entry) begin
      write_value = ST_RD_WAIT_ACK;
    end else if (late_pull_valid && late_pull_entry == entry) begin
      write_value = ST_OT_PULLED;
    end else if (alloc_write_valid && alloc_write_entry == entry) begin
      write_value = alloc_write_state;
    end else begin
      written = 1'b0;
    end
    return written ? write_value : current;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  state_t          hold_ways_next [WAYS];  // bit 0 is not read
  state_t          hold_state_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][3:1] hold_ways_q;
  logic [3:1]      hold_state_q;
  entry_t       go_entry_q;
  state_t       go_state_q;
  entry_t       data_entry_q;
  state_t       data_state_q;

  // The overlays compare the late write's entry with the read's entry a cycle
  // ahead, from the entries that both flops will load, because a 9-bit compare
  // in the use cycle sat in front of the GO and data decisions.
  logic go_alloc_match_q;
  logic data_alloc_match_q;
  logic data_late_match_q;

  always_ff @(posedge clk) begin
    go_alloc_match_q <= go_state_load ? alloc_entry == go_state_entry : alloc_entry == go_entry_q;
    data_alloc_match_q <= data_state_load ? alloc_entry == data_state_entry : alloc_entry == data_entry_q;
    data_late_match_q <= data_state_load ? data_write_entry == data_state_entry : data_write_entry == data_entry_q;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hold_ways_next[w] = written_state({snp_state_set, 2'(w)}, snp_state_ways[w]);
    end
    hold_state_next = written_state(hold_state_entry, entry_state[hold_state_entry]);
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      hold_ways_q[w] <= hold_ways_next[w][3:1];
    end
    hold_state_q <= hold_state_next[3:1];
    if (go_state_load) begin
      go_entry_q <= go_state_entry;
      go_state_q <= written_state(go_state_entry, entry_state[go_state_entry]);
    end else begin
      go_state_q <= written_state(go_entry_q, go_state_q);
    end
    if (data_state_load) begin
      data_entry_q <= data_state_entry;
      data_state_q <= written_state(data_state_entry, entry_state[data_state_entry]);
    end else begin
      data_state_q <= written_state(data_entry_q, data_state_q);
    end
  end

  assign hold_state_ways = hold_ways_q;
  assign hold_state = hold_state_q;
  assign go_state = (alloc_write_valid && go_alloc_match_q) ? alloc_write_state : go_state_q;
  assign data_state = (late_data_valid && data_late_match_q) ? ST_RD_WAIT_ACK
                    : (alloc_write_valid && data_alloc_match_q) ? alloc_write_state
                    : data_state_q;

  // CONTEXT WRITE QUEUE
  // Reads have the bank first. The head write forces its bank once two
  // writes wait or the head has waited three cycles, so a queued context
  // is always written long before its entry could be allocated again.
  // Each cycle with two or more queued is forced and drains one, so the
  // queue never holds more than two.
  logic [3:0]   ctx_valid;
  entry_t       ctx_entry [4];
  context_t     ctx_data [4];
  logic [1:0]   ctx_age;
  logic [1:0]   ctx_head;
  logic [1:0]   ctx_tail;
  logic [2:0]   ctx_count;
  logic         ctx_force;
  logic         ctx_head_write;
  logic         ctx_direct_write;
  logic         ctx_push;
  logic         ctx_read_fire;
  logic         ctx_queue_clk;
  logic [31:0]  ctx_rdata [2];
  logic         ctx_bank_read [2];
  logic         ctx_bank_write [2];
  logic [7:0]   ctx_bank_addr [2];
  logic [31:0]  ctx_bank_wdata [2];
  logic [4:0]   forward_hit;
  logic [4:0]   forward_select;
  logic [4:0]   forward_select_q;
  context_t     forward_candidate_q [5];   // queue entries 0 to 3, then the new write
  context_t     forward_data;
  logic         ctx_bank_q;

  // The read arrives late, so each bank decides from flops whether the head
  // write is forced there, and the read only picks between finished addresses.
  logic [1:0] ctx_forced_bank;
  logic [1:0] ctx_read_bank;

  assign ctx_force = ctx_valid[ctx_head] && (ctx_count >= 3'd2 || ctx_age == 2'd3);

  for (genvar b = 0; b < 2; b++) begin : g_ctx_read
    assign ctx_forced_bank[b] = ctx_force && ctx_entry[ctx_head][0] == 1'(b);
    assign ctx_read_bank[b] = ctx_read_valid && ctx_read_entry[0] == 1'(b) && !ctx_forced_bank[b];
  end

  assign ctx_bank_forced = ctx_forced_bank;
  assign ctx_read_fire = ctx_read_bank != 2'b00;

  // A new write goes straight to its bank while no queued write waits for
  // that bank, also beside a write of the head in the other bank. Each bank
  // still takes its writes in order.
  logic [1:0] ctx_queued_bank;

  always_comb begin
    ctx_queued_bank = 2'b00;
    for (int i = 0; i < 4; i++) begin
      if (ctx_valid[i]) begin
        ctx_queued_bank[ctx_entry[i][0]] = 1'b1;
      end
    end
  end

  assign ctx_head_write = ctx_valid[ctx_head] && !ctx_read_bank[ctx_entry[ctx_head][0]];
  assign ctx_direct_write = ctx_write_valid && !ctx_queued_bank[ctx_write_entry[0]] && !ctx_read_bank[ctx_write_entry[0]];
  assign ctx_push = ctx_write_valid && !ctx_direct_write;

  always_comb begin
    ctx_count = '0;
    for (int i = 0; i < 4; i++) begin
      ctx_count = ctx_count + 3'(ctx_valid[i]);
    end
  end

  // The push is decided late in its cycle, behind the context read, so an
  // entry is written a cycle later from staging flops and its gate enable is a
  // flop. Until then every reader sees the staged value in place of the entry.
  entry_t   ctx_staged_write_entry;
  context_t ctx_staged_write_data;

  always_ff @(posedge clk) begin
    ctx_staged_write_entry <= ctx_write_entry;
    ctx_staged_write_data <= ctx_write_data;
  end

  for (genvar i = 0; i < 4; i++) begin : g_ctx_entry
    logic load;
    logic load_pending;
    logic data_clk;

    assign load = ctx_push && ctx_tail == 2'(i);

    always_ff @(posedge clk) begin
      load_pending <= load;
    end

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_pending),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    entry_t   entry_q;
    context_t data_q;

    always_ff @(posedge data_clk) begin
      entry_q <= ctx_staged_write_entry;
      data_q <= ctx_staged_write_data;
    end

    // staging bypass
    assign ctx_entry[i] = load_pending ? ctx_staged_write_entry : entry_q;
    assign ctx_data[i] = load_pending ? ctx_staged_write_data : data_q;
  end

  cxb_clock_gate u_ctx_queue_gate (
    .clk         (clk),
    .enable      (reset || ctx_write_valid || ctx_valid != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (ctx_queue_clk)
  );

  always_ff @(posedge ctx_queue_clk) begin
    if (reset) begin
      ctx_valid <= '0;
      ctx_head <= '0;
      ctx_tail <= '0;
      ctx_age <= '0;
    end else begin
      if (ctx_head_write) begin
        ctx_valid[ctx_head] <= 1'b0;
        ctx_head <= ctx_head + 2'd1;
        ctx_age <= '0;
      end else if (ctx_valid[ctx_head] && ctx_age != 2'd3) begin
        ctx_age <= ctx_age + 2'd1;
      end
      if (ctx_push) begin
        ctx_valid[ctx_tail] <= 1'b1;
        ctx_tail <= ctx_tail + 2'd1;
      end
    end
  end

  assign count_ctx_stall = ctx_push || (ctx_count > 3'd1) || (ctx_count == 3'd1 && !ctx_head_write);

  // context banks
  for (genvar b = 0; b < 2; b++) begin : g_ctx_bank
    logic       head_in_bank;
    logic       head_here;
    logic       direct_here;
    logic [7:0] write_addr;

    assign head_in_bank = ctx_valid[ctx_head] && ctx_entry[ctx_head][0] == 1'(b);
    assign head_here = head_in_bank && !ctx_read_bank[b];
    assign direct_here = ctx_direct_write && ctx_write_entry[0] == 1'(b);
    assign write_addr = head_in_bank ? {ctx_entry[ctx_head][8:2], ctx_entry[ctx_head][1]}
                                     : {ctx_write_entry[8:2], ctx_write_entry[1]};

    assign ctx_bank_read[b] = ctx_read_bank[b];
    assign ctx_bank_write[b] = head_here || direct_here;
    assign ctx_bank_addr[b] = ctx_read_bank[b] ? {ctx_read_entry[8:2], ctx_read_entry[1]} : write_addr;
    assign ctx_bank_wdata[b] = head_in_bank ? ctx_data[ctx_head] : ctx_write_data;
  end

  cxb_sram_256x32 u_ctx0 (
    .clk   (clk),
    .ce    (ctx_bank_read[0] || ctx_bank_write[0]),
    .we    (!ctx_bank_read[0]),
    .addr  (ctx_bank_addr[0]),
    .wdata (ctx_bank_wdata[0]),
    .rdata (ctx_rdata[0])
  );

  cxb_sram_256x32 u_ctx1 (
    .clk   (clk),
    .ce    (ctx_bank_read[1] || ctx_bank_write[1]),
    .we    (!ctx_bank_read[1]),
    .addr  (ctx_bank_addr[1]),
    .wdata (ctx_bank_wdata[1]),
    .rdata (ctx_rdata[1])
  );

  // READ FORWARDING
  // The read entry is decided late in its cycle, so its compares only set the
  // select flops, and the data of every queued and same-cycle write is taken
  // beside them. The data is picked in the next cycle, ahead of the bank's mux.
  // Done in the read cycle, the pick behind the compares was the longest path
  // after placement (run 36) and after the clock trees (run 35).
  for (genvar i = 0; i < 4; i++) begin : g_forward_hit
    assign forward_hit[i] = ctx_valid[i] && ctx_entry[i] == ctx_read_entry;
  end

  assign forward_hit[4] = ctx_write_valid && ctx_write_entry == ctx_read_entry;

  // the latest write of the entry wins
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      forward_select[i] = forward_hit[i];
      for (int k = i + 1; k < 5; k++) begin
        forward_select[i] = forward_select[i] && !forward_hit[k];
      end
    end
  end

  logic forward_clk;

  cxb_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (ctx_read_fire),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_select_q <= forward_select;
    for (int i = 0; i < 4; i++) begin
      forward_candidate_q[i] <= ctx_data[i];
    end
    forward_candidate_q[4] <= ctx_write_data;
    ctx_bank_q <= ctx_read_entry[0];
  end

  always_comb begin
    forward_data = '0;
    for (int i = 0; i < 5; i++) begin
      forward_data = forward_data | (forward_select_q[i] ? forward_candidate_q[i] : '0);
    end
  end

  assign ctx_read_data = forward_select_q != '0 ? forward_data : context_t'(ctx_rdata[ctx_bank_q]);

endmodule
