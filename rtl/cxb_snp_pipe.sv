// Snoop pipeline: snoop copy lookup, hold decision, snoop tracker and CHI snoop output.
module cxb_snp_pipe
  import cxb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_in,
  input  logic         core_ready,
  input  logic         scan_en,

  input  logic [6:0]   node_id,
  input  logic [6:0]   snp_target,

  // host snoops from cxb_cxl_rx
  input  logic         h2d_req_valid,
  output logic         h2d_req_ready,
  input  logic [2:0]   h2d_req_opcode,
  input  line_t        h2d_req_address,
  input  logic [11:0]  h2d_req_uqid,

  // conflict table
  output logic         snp_read_valid,
  output set_t         snp_read_set,
  input  tag_t [3:0]   snp_row,
  input  logic [3:0]   snp_row_ignore,
  input  logic [1:0]   snp_steal,
  output set_t         snp_state_set,
  input  logic [3:0]   snp_used_ways,
  input  logic [3:0][3:1] hold_state_ways,
  output entry_t       hold_state_entry,
  input  logic [3:1]   hold_state,

  // window
  output line_t        window_line,
  input  logic         window_hit,
  input  entry_t       window_hit_entry,
  input  logic [3:0]   window_pending_ways,

  // allocations of the request path
  input  logic         alloc_valid,
  input  entry_t       alloc_entry,
  input  line_t        alloc_line,

  // tracker compare for the request path
  input  line_t        req_tracker_line,
  output logic [31:0]  req_tracker_match,

  // snoops in flight, seen by request stage 3
  output logic         stage1_valid,
  output line_t        stage1_line,
  output logic         stage2_valid,
  output line_t        stage2_line,
  output logic         stage3_valid,
  output line_t        stage3_line,
  output logic [4:0]   stage3_tracker,

  input  logic         retire_valid,
  input  entry_t       retire_entry,
  input  logic         tracker_retire_valid,
  input  logic [4:0]   tracker_retire_index,

  // tracker reads for the responses
  input  logic [4:0]   rsp_info_index,
  output logic         rsp_info_open,
  output logic         rsp_info_current,
  output logic [11:0]  rsp_info_uqid,
  output slot_t        rsp_info_slot,
  input  logic [4:0]   dat_info_index,
  output logic         dat_info_open,
  output logic         dat_info_current,
  output logic [11:0]  dat_info_uqid,
  output slot_t        dat_info_slot,

  // data-buffer slot for each snoop sent
  input  logic         slot_valid,
  input  slot_t        slot_index,
  output logic         slot_take,
  output logic [11:0]  slot_uqid,

  // CHI snoop to cxb_chi_tx
  output logic         snp_valid,
  input  logic         snp_ready,
  output logic [76:0]  snp_flit,

  input  logic         d2h_rsp_room,

  output logic [5:0]   tracker_used,
  output logic         count_snp
);

  localparam int TRACKERS = 32;
  localparam int HOLD_DEPTH = 8;
  localparam int OUTPUT_DEPTH = 4;

  logic reset;

  (* keep *)  // one reset flop per unit, never merged across the core
  always_ff @(posedge clk) reset <= reset_in;

  // TRACKER STORAGE
  logic [TRACKERS-1:0] tracker_valid;
  logic [TRACKERS-1:0] tracker_held;
  logic [TRACKERS-1:0] tracker_tail;        // youngest snoop of its line
  logic [TRACKERS-1:0] tracker_waiting;
  logic [TRACKERS-1:0] tracker_sent;        // snoop has left on TXSNP
  logic [TRACKERS-1:0] tracker_leaving;
  line_t               tracker_line [TRACKERS];
  logic [11:0]         tracker_uqid [TRACKERS];
  logic [2:1]          tracker_opcode [TRACKERS];
  slot_t               tracker_slot [TRACKERS];

  // STAGE 1
  line_t      candidate_line;
  set_t       candidate_set;
  logic [2:1] candidate_opcode;
  logic [1:0] in_flight;
  logic [5:0] held_count;
  logic [2:0] output_count;
  logic       admit;
  logic       stage3_go;

  assign candidate_line = h2d_req_address;
  assign candidate_set = line_set(candidate_line);

  // Reserved host snoop encodings are taken as SnpInv, the one that leaves no copy behind.
  // Every snoop opcode in use has bit 0 set and bits 4:3 clear, so the pipe
  // stores bits 2:1 alone and the CHI snoop puts the others back.
  always_comb begin
    case (h2d_req_opcode)
      H2D_SNP_DATA: candidate_opcode = SNP_SHARED[2:1];
      H2D_SNP_INV:  candidate_opcode = SNP_UNIQUE[2:1];
      H2D_SNP_CUR:  candidate_opcode = SNP_ONCE[2:1];
      default:      candidate_opcode = SNP_UNIQUE[2:1];
    endcase
  end

  assign in_flight = 2'(stage2_valid) + 2'(stage3_valid);
  assign admit = h2d_req_valid && core_ready && !reset
              && (7'(tracker_used) + 7'(in_flight)) < 7'(TRACKERS)
              && (held_count + 6'(in_flight)) < 6'(HOLD_DEPTH)
              && (3'(OUTPUT_DEPTH) - output_count) > 3'(in_flight)
              && !snp_steal[candidate_set[0]]
              && d2h_rsp_room;

  assign h2d_req_ready = admit;
  assign snp_read_valid = admit;
  assign snp_read_set = candidate_set;
  assign window_line = candidate_line;
  assign count_snp = admit;

  assign stage1_valid = admit;
  assign stage1_line = candidate_line;

  // tracker compares
  logic [TRACKERS-1:0] snoop_match;

  always_comb begin
    for (int i = 0; i < TRACKERS; i++) begin
      snoop_match[i] = tracker_valid[i] && tracker_line[i] == candidate_line;
      req_tracker_match[i] = tracker_valid[i] && tracker_line[i] == req_tracker_line;
    end
  end

  // STAGE 2 REGISTERS
  logic                stage2_clk;
  set_t                stage2_set;
  logic [11:0]         stage2_uqid;
  logic [2:1]          stage2_opcode;
  logic                stage2_window_hit;
  entry_t              stage2_window_entry;
  logic [3:0]          stage2_pending_ways;
  logic [TRACKERS-1:0] stage2_match;

  cxb_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_uqid <= h2d_req_uqid;
    stage2_opcode <= candidate_opcode;
    stage2_window_hit <= window_hit;
    stage2_window_entry <= window_hit_entry;
    stage2_pending_ways <= window_pending_ways;
    stage2_match <= snoop_match;
  end

  // The stage 2 line drives about 250 compare loads across the pipe. Each
  // way's tag compare and the stage 3 line compares get their own copy, so
  // every copy is placed beside its loads. Each copy and the set flops carry
  // keep, or synthesis merges them again. Each copy also has its own clock
  // gate, so no gate serves flops on both sides of the pipe.
  tag_t  stage2_way_tag [4];
  line_t stage2_compare_line;
  logic  stage2_line_clk;
  logic  stage2_compare_clk;

  for (genvar w = 0; w < 4; w++) begin : g_way_tag
    tag_t tag_q;
    logic tag_clk;

    cxb_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (admit),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    (* keep *)
    always_ff @(posedge tag_clk) begin
      tag_q <= line_tag(candidate_line);
    end

    assign stage2_way_tag[w] = tag_q;
  end

  cxb_clock_gate u_stage2_line_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (stage2_line_clk)
  );

  (* keep *)
  always_ff @(posedge stage2_line_clk) begin
    stage2_set <= candidate_set;
  end

  (* keep *)
  always_ff @(posedge stage2_line_clk) begin
    stage2_line <= candidate_line;
  end

  cxb_clock_gate u_stage2_compare_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (stage2_compare_clk)
  );

  (* keep *)
  always_ff @(posedge stage2_compare_clk) begin
    stage2_compare_line <= candidate_line;
  end

  // request allocation history
  // Clocked every cycle, because the allocation decides too late in its
  // cycle for a clock gate enable.
  logic   alloc_last_valid;
  entry_t alloc_last_entry;
  line_t  alloc_last_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_last_valid <= 1'b0;
    end else begin
      alloc_last_valid <= alloc_valid;
    end
    alloc_last_entry <= alloc_entry;
    alloc_last_line <= alloc_line;
  end

  // STAGE 2 TAG COMPARE
  logic [3:0] way_match;
  logic [1:0] sram_way;
  logic       stage2_hit;
  entry_t     stage2_hit_entry;

  assign snp_state_set = stage2_set;

  always_comb begin
    sram_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      way_match[w] = snp_row[w] == stage2_way_tag[w]
                  && !snp_row_ignore[w]
                  && snp_used_ways[w]
                  && !stage2_pending_ways[w]
                  && !(alloc_last_valid && alloc_last_entry == {stage2_set, 2'(w)});
      if (way_match[w]) begin
        sram_way = 2'(w);
      end
    end
  end

  assign stage2_hit = stage2_window_hit || way_match != 4'd0;
  assign stage2_hit_entry = stage2_window_hit ? stage2_window_entry : {stage2_set, sram_way};

  // STAGE 3 REGISTERS
  logic                stage3_clk;
  logic [11:0]         stage3_uqid;
  logic [2:1]          stage3_opcode;
  logic                stage3_hit;
  entry_t              stage3_hit_entry;
  logic                stage3_window_hit;
  logic [TRACKERS-1:0] stage3_match;
  line_t               stage3_compare_line;
  logic                stage3_after_snoop;     // line of the last snoop
  logic                stage3_after_older;
  logic                stage3_after_alloc;
  logic                stage3_after_alloc_older;

  // Stage 3 is clocked by three gates, for the snoop fields, the hit and the
  // line compares, each enabled from its own copy of stage2_valid.
  logic       stage3_hit_clk;
  logic       stage3_compare_clk;
  logic [2:0] stage3_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= admit;
      stage3_valid <= stage2_valid;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_stage3_enable
    logic enable_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= admit;
      end
    end

    assign stage3_enable[k] = enable_q;
  end

  cxb_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  cxb_clock_gate u_stage3_hit_gate (
    .clk         (clk),
    .enable      (stage3_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (stage3_hit_clk)
  );

  cxb_clock_gate u_stage3_compare_gate (
    .clk         (clk),
    .enable      (stage3_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_compare_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_line <= stage2_line;
    stage3_uqid <= stage2_uqid;
    stage3_opcode <= stage2_opcode;
  end

  always_ff @(posedge stage3_hit_clk) begin
    stage3_hit <= stage2_hit;
    stage3_hit_entry <= stage2_hit_entry;
    stage3_window_hit <= stage2_window_hit;
    stage3_match <= stage2_match;
  end

  // own tracker allocation history
  logic       snoop_last_valid;
  line_t      snoop_last_line;
  logic [4:0] snoop_last_tracker;
  logic [4:0] snoop_older_tracker;
  logic       snoop_history_clk;

  cxb_clock_gate u_snoop_history_gate (
    .clk         (clk),
    .enable      (reset || stage3_valid || snoop_last_valid),
    .test_enable (scan_en),
    .gated_clk   (snoop_history_clk)
  );

  always_ff @(posedge snoop_history_clk) begin
    if (reset) begin
      snoop_last_valid <= 1'b0;
    end else begin
      snoop_last_valid <= stage3_valid;
    end
    snoop_last_line <= stage3_compare_line;
    snoop_last_tracker <= stage3_tracker;
    snoop_older_tracker <= snoop_last_tracker;
  end

  // STAGE 3 LINE COMPARES
  // The hold decision compares its line with the last two snoops and the last
  // two allocations. Each compare is made in stage 2, against the flop that
  // holds that line one cycle later, because at stage 3 it left too little
  // time to load the output queue.
  (* keep *)
  always_ff @(posedge stage3_compare_clk) begin
    stage3_compare_line <= stage2_compare_line;
    stage3_after_snoop <= stage3_valid && stage3_compare_line == stage2_compare_line;
    stage3_after_older <= snoop_last_valid && snoop_last_line == stage2_compare_line;
    stage3_after_alloc <= alloc_valid && alloc_line == stage2_compare_line;
    stage3_after_alloc_older <= alloc_last_valid && alloc_last_line == stage2_compare_line;
  end

  // STAGE 3 HOLD DECISION
  // A snoop waits for the CompAck of a read whose GO is recorded, and behind
  // any earlier snoop to its line, so the mesh sees one snoop a line at a time.
  // The table reads the states of every candidate hit in stage 2, the four ways
  // of the set and the window entry, and stage 3 picks the one that hit.
  logic [3:1] hit_state;           // state bit 0 does not tell a recorded GO
  logic       go_recorded;
  logic       wait_entry;
  logic       has_predecessor;
  logic [4:0] predecessor;
  logic       wait_predecessor;
  logic       stage3_hold;
  logic [TRACKERS-1:0] tail_match;

  assign hold_state_entry = stage2_window_entry;
  assign hit_state = stage3_window_hit ? hold_state : hold_state_ways[stage3_hit_entry[1:0]];
  assign go_recorded = hit_state >= ST_RD_GO_I[3:1] && hit_state <= ST_RD_WAIT_ACK[3:1];
  assign wait_entry = stage3_hit && go_recorded
                   && !stage3_after_alloc
                   && !stage3_after_alloc_older
                   && !(retire_valid && retire_entry == stage3_hit_entry);

  assign tail_match = stage3_match & tracker_valid & tracker_tail;

  logic       tail_found;
  logic [4:0] tail_index;

  assign {tail_found, tail_index} = pick_lowest_32(tail_match);

  always_comb begin
    has_predecessor = 1'b1;
    predecessor = '0;
    if (stage3_after_snoop) begin
      predecessor = snoop_last_tracker;
    end else if (stage3_after_older) begin
      predecessor = snoop_older_tracker;
    end else begin
      has_predecessor = tail_found;
      predecessor = tail_index;
    end
  end

  assign wait_predecessor = has_predecessor
                         && !(tracker_retire_valid && tracker_retire_index == predecessor);
  assign stage3_hold = wait_entry || wait_predecessor || !slot_valid;
  assign stage3_go = stage3_valid && !stage3_hold;

  // free tracker chosen a cycle ahead
  logic [4:0]          free_index;
  logic [4:0]          free_next;
  logic [TRACKERS-1:0] free_candidates;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                free_found;     // admission keeps a tracker free
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    free_candidates = ~tracker_valid;
    if (stage3_valid) begin
      free_candidates[free_index] = 1'b0;
    end
  end

  assign {free_found, free_next} = pick_lowest_32(free_candidates);

  // The tracker that stage 3 will load is also kept one-hot, so each tracker
  // gate takes its enable from a flop.
  logic [TRACKERS-1:0] load_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_index <= '0;
      load_select <= '0;
    end else begin
      free_index <= free_next;
      for (int i = 0; i < TRACKERS; i++) begin
        load_select[i] <= stage2_valid && free_next == 5'(i);
      end
    end
  end

  assign stage3_tracker = free_index;

  // HOLD RELEASE
  logic [TRACKERS-1:0] releasable;
  logic [4:0]          release_index;
  logic                release_go;

  assign releasable = tracker_valid & tracker_held & ~tracker_waiting;

  logic release_found;

  assign {release_found, release_index} = pick_lowest_32(releasable);

  // A release keeps an output entry for stage 3 even while stage 3 is empty,
  // because a snoop admitted in the same cycle reaches stage 3 two cycles
  // later and counts on that entry. The admission decides too late to be
  // counted here, so the release uses only flops.
  logic release_room;

  assign release_room = (3'(OUTPUT_DEPTH) - output_count) > (3'(stage2_valid) + 3'd1);
  assign release_go = release_found && !stage3_go && slot_valid && release_room;

  // The released tracker is read through a one-hot AND-OR. The one-hot
  // select is the lowest releasable entry, found with a prefix OR of five
  // levels beside the binary pick, so the read does not wait for the index.
  logic [TRACKERS-1:0] release_select;
  logic [TRACKERS-1:0] releasable_prefix;
  line_t               release_line;
  logic [11:0]         release_uqid;
  logic [2:1]          release_opcode;

  always_comb begin
    releasable_prefix = releasable;
    for (int level = 0; level < 5; level++) begin
      releasable_prefix = releasable_prefix | (releasable_prefix << (1 << level));
    end
    release_select = releasable & ~(releasable_prefix << 1);
  end

  always_comb begin
    release_line = '0;
    release_uqid = '0;
    release_opcode = '0;
    for (int i = 0; i < TRACKERS; i++) begin
      release_line = release_line | ({46{release_select[i]}} & tracker_line[i]);
      release_uqid = release_uqid | ({12{release_select[i]}} & tracker_uqid[i]);
      release_opcode = release_opcode | ({2{release_select[i]}} & tracker_opcode[i]);
    end
  end

  assign slot_take = stage3_go || release_go;
  assign slot_uqid = stage3_go ? stage3_uqid : release_uqid;

  // TRACKER ENTRIES
  // The send is decided late in stage 3 or in the release pick, so the slot
  // of a sent snoop is written a cycle later from a staging flop, and read
  // from there in that cycle.
  slot_t slot_staged;

  always_ff @(posedge clk) begin
    slot_staged <= slot_index;
  end

  for (genvar i = 0; i < TRACKERS; i++) begin : g_tracker
    logic        load;
    logic        send_here;
    logic        send_pending;
    logic        data_clk;
    logic        slot_clk;
    logic        state_clk;
    line_t       line_q;
    logic [11:0] uqid_q;
    logic [2:1]  opcode_q;
    slot_t       slot_q;
    logic        valid_q;
    logic        held_q;
    logic        tail_q;
    logic        sent_q;
    logic        wait_entry_q;
    entry_t      wait_entry_id_q;
    logic        wait_tracker_q;
    logic [4:0]  wait_tracker_id_q;

    assign load = load_select[i];
    assign send_here = (load && stage3_go) || (release_go && release_select[i]);

    always_ff @(posedge clk) begin
      send_pending <= send_here;
    end

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    cxb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (send_pending),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    cxb_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (reset || load || valid_q),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge data_clk) begin
      line_q <= stage3_line;
      uqid_q <= stage3_uqid;
      opcode_q <= stage3_opcode;
      wait_entry_id_q <= stage3_hit_entry;
      wait_tracker_id_q <= predecessor;
    end

    always_ff @(posedge slot_clk) begin
      slot_q <= slot_staged;
    end

    always_ff @(posedge state_clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        held_q <= 1'b0;
        tail_q <= 1'b0;
        sent_q <= 1'b0;
        wait_entry_q <= 1'b0;
        wait_tracker_q <= 1'b0;
      end else if (load) begin
        valid_q <= 1'b1;
        held_q <= stage3_hold;
        tail_q <= 1'b1;
        sent_q <= 1'b0;
        wait_entry_q <= wait_entry;
        wait_tracker_q <= wait_predecessor;
      end else begin
        if (tracker_retire_valid && tracker_retire_index == 5'(i)) begin
          valid_q <= 1'b0;
        end
        if (send_here) begin
          held_q <= 1'b0;
        end
        if (tracker_leaving[i]) begin
          sent_q <= 1'b1;
        end
        if (stage3_valid && has_predecessor && predecessor == 5'(i)) begin
          tail_q <= 1'b0;
        end
        if (retire_valid && retire_entry == wait_entry_id_q) begin
          wait_entry_q <= 1'b0;
        end
        if (tracker_retire_valid && tracker_retire_index == wait_tracker_id_q) begin
          wait_tracker_q <= 1'b0;
        end
      end
    end

    assign tracker_valid[i] = valid_q;
    assign tracker_held[i] = held_q;
    assign tracker_tail[i] = tail_q;
    assign tracker_sent[i] = sent_q;
    assign tracker_waiting[i] = wait_entry_q || wait_tracker_q;
    assign tracker_line[i] = line_q;
    assign tracker_uqid[i] = uqid_q;
    assign tracker_opcode[i] = opcode_q;
    assign tracker_slot[i] = send_pending ? slot_staged : slot_q;
  end

  // OCCUPANCY
  // Both counts are registered from the next state of the entries, so the
  // admission at stage 1 starts from flops and still sees the exact counts.
  // The late decisions of stage 3 only add one at the end.
  logic [TRACKERS-1:0] stays_valid;
  logic [TRACKERS-1:0] stays_held;
  logic [5:0]          used_next;
  logic [5:0]          held_next;

  always_comb begin
    for (int i = 0; i < TRACKERS; i++) begin
      stays_valid[i] = tracker_valid[i] && !(tracker_retire_valid && tracker_retire_index == 5'(i));
      stays_held[i] = stays_valid[i] && tracker_held[i] && !(release_found && release_index == 5'(i));
    end
  end

  // The release of a held snoop waits on the stage 3 decision, so the
  // count is made for both outcomes and stage3_go picks one at the end.
  logic       release_possible;
  logic       release_retiring;
  logic       release_kept_go;
  logic       release_kept_stay;
  logic [5:0] held_base;
  logic [5:0] held_next_go;
  logic [5:0] held_next_stay;

  assign release_possible = release_found && slot_valid && release_room;
  assign release_retiring = tracker_retire_valid && tracker_retire_index == release_index;
  assign release_kept_go = release_found && !release_retiring;
  assign release_kept_stay = release_found && !release_possible && !release_retiring;

  assign used_next = count_ones_32(stays_valid) + 6'(stage3_valid);
  assign held_base = count_ones_32(stays_held);
  assign held_next_go = held_base + 6'(release_kept_go);
  assign held_next_stay = held_base + 6'(release_kept_stay) + 6'(stage3_valid);
  assign held_next = stage3_go ? held_next_go : held_next_stay;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_used <= '0;
      held_count <= '0;
    end else begin
      tracker_used <= used_next;
      held_count <= held_next;
    end
  end

  // tracker read ports
  // A snoop that has not left on TXSNP cannot have been answered, so a
  // response or data beat naming it is a stray. So is one in the cycle
  // after an answer retired the entry.
  assign rsp_info_open = tracker_valid[rsp_info_index] && tracker_sent[rsp_info_index]
                      && !(tracker_retire_valid && tracker_retire_index == rsp_info_index);
  assign rsp_info_current = tracker_opcode[rsp_info_index] == SNP_ONCE[2:1];
  assign rsp_info_uqid = tracker_uqid[rsp_info_index];
  assign rsp_info_slot = tracker_slot[rsp_info_index];
  assign dat_info_open = tracker_valid[dat_info_index] && tracker_sent[dat_info_index]
                      && !(tracker_retire_valid && tracker_retire_index == dat_info_index);
  assign dat_info_current = tracker_opcode[dat_info_index] == SNP_ONCE[2:1];
  assign dat_info_uqid = tracker_uqid[dat_info_index];
  assign dat_info_slot = tracker_slot[dat_info_index];

  // SNOOP OUTPUT QUEUE
  logic [OUTPUT_DEPTH-1:0] output_valid;
  logic [1:0]              output_head;
  logic [1:0]              output_tail;
  logic [4:0]              output_tracker [OUTPUT_DEPTH];
  logic [2:1]              output_opcode [OUTPUT_DEPTH];
  line_t                   output_line [OUTPUT_DEPTH];
  logic                    output_push;
  logic [4:0]              push_tracker;
  logic [2:1]              push_opcode;
  line_t                   push_line;
  logic                    output_pop;
  logic                    output_state_clk;
  chi_snp_flit_t           snp_out;

  assign output_push = stage3_go || release_go;
  assign push_tracker = stage3_go ? free_index : release_index;
  assign push_opcode = stage3_go ? stage3_opcode : release_opcode;
  assign push_line = stage3_go ? stage3_line : release_line;

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_output
    logic       load;
    logic       data_clk;
    logic [4:0] tracker_q;
    logic [2:1] opcode_q;
    line_t      line_q;

    assign load = output_push && output_tail == 2'(i);

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      tracker_q <= push_tracker;
      opcode_q <= push_opcode;
      line_q <= push_line;
    end

    assign output_tracker[i] = tracker_q;
    assign output_opcode[i] = opcode_q;
    assign output_line[i] = line_q;
  end

  assign output_pop = snp_valid && snp_ready;

  always_comb begin
    for (int i = 0; i < TRACKERS; i++) begin
      tracker_leaving[i] = output_pop && output_tracker[output_head] == 5'(i);
    end
  end

  cxb_clock_gate u_output_state_gate (
    .clk         (clk),
    .enable      (reset || output_push || output_pop),
    .test_enable (scan_en),
    .gated_clk   (output_state_clk)
  );

  always_ff @(posedge output_state_clk) begin
    if (reset) begin
      output_valid <= '0;
      output_head <= '0;
      output_tail <= '0;
    end else begin
      if (output_pop) begin
        output_valid[output_head] <= 1'b0;
        output_head <= output_head + 2'd1;
      end
      if (output_push) begin
        output_valid[output_tail] <= 1'b1;
        output_tail <= output_tail + 2'd1;
      end
    end
  end

  always_comb begin
    output_count = '0;
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      output_count = output_count + 3'(output_valid[i]);
    end
  end

  always_comb begin
    snp_out = '0;
    snp_out.tgt_id = snp_target;
    snp_out.src_id = node_id;
    snp_out.txn_id = {3'd0, output_tracker[output_head]};
    snp_out.opcode = {2'b00, output_opcode[output_head], 1'b1};
    snp_out.addr = {output_line[output_head], 3'd0};
  end

  assign snp_valid = output_valid[output_head];
  assign snp_flit = snp_out;

endmodule
