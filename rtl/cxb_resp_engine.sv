// Response engine: GO recording, CHI responses and CompData, snoop answers and entry retire.
module cxb_resp_engine
  import cxb_pkg::*;
(
  input  logic          clk,
  input  logic          reset_in,
  input  logic          core_ready,
  input  logic          scan_en,

  input  logic [6:0]    node_id,

  // H2D response and data from cxb_cxl_rx
  input  logic          h2d_rsp_valid,
  output logic          h2d_rsp_ready,
  input  logic [3:0]    h2d_rsp_opcode,
  input  logic [11:0]   h2d_rsp_rspdata,
  input  logic [11:0]   h2d_rsp_cqid,
  input  logic          h2d_data_valid,
  output logic          h2d_data_ready,
  input  logic [11:0]   h2d_data_cqid,
  input  logic          h2d_data_chunk,
  input  logic          h2d_data_goerr,
  input  logic          h2d_data_poison,
  input  logic [255:0]  h2d_data_data,

  // RXRSP from cxb_chi_rx
  input  logic          rsp_valid,
  output logic          rsp_ready,
  input  logic [39:0]   rsp_flit,

  // entry state
  input  state_t        go_state,
  input  state_t        data_state,
  input  logic [ENTRIES-1:0] respond_pending,
  input  logic [ENTRIES-1:0] respond_error,
  input  logic [ENTRIES-1:0] pull_waiting,
  output logic          go_write_valid,
  output entry_t        go_write_entry,
  output state_t        go_write_state,
  output logic          data_write_valid,
  output entry_t        data_write_entry,
  output logic          pull_write_valid,
  output entry_t        pull_write_entry,
  output logic          retire_valid,
  output entry_t        retire_entry,

  // context
  output logic          ctx_read_valid,
  output entry_t        ctx_read_entry,
  input  logic [1:0]    ctx_bank_forced,
  output logic          ctx_want_valid,     // first reader in line, forced or not
  output logic          ctx_want_bank,
  input  context_t      ctx_read_data,

  // data-buffer slots
  input  logic          rsp_slot_valid,
  input  slot_t         rsp_slot_index,
  input  logic          rsp_slot_plenty,
  output logic          rsp_slot_take,
  output logic          rsp_slot_pull,
  output logic [11:0]   rsp_slot_uqid,
  output entry_t        rsp_slot_entry,
  output logic          uqid_fill_valid,
  output slot_t         uqid_fill_slot,
  output logic [11:0]   uqid_fill_value,
  output slot_t         ack_slot,
  input  slot_state_t   ack_slot_state,
  input  entry_t        owner_entry,
  input  logic [SLOTS-1:0] pull_pending,
  input  entry_t [SLOTS-1:0] pull_owner,
  output logic [1:0]    mark_valid,
  output slot_t [1:0]   mark_slot,
  output slot_state_t [1:0] mark_state,
  output logic [1:0]    free_valid,
  output slot_t [1:0]   free_slot,
  input  logic          wb_retire_valid,
  input  entry_t        wb_retire_entry,
  input  logic          snoop_data_valid,
  output logic          snoop_data_ready,
  input  logic [2:0]    snoop_data_resp,
  input  logic          snoop_data_current,
  input  logic [11:0]   snoop_data_uqid,
  input  logic          snoop_done_valid,
  output logic          snoop_done_ready,
  input  logic [4:0]    snoop_done_tracker,

  // snoop tracker
  output logic [4:0]    rsp_info_index,
  input  logic          rsp_info_open,
  input  logic          rsp_info_current,
  input  logic [11:0]   rsp_info_uqid,
  input  slot_t         rsp_info_slot,
  output logic          tracker_retire_valid,
  output logic [4:0]    tracker_retire_index,

  // CHI responses and data to cxb_chi_tx
  output logic          rsp_out_valid,
  output logic          rsp_out_offer,
  input  logic          rsp_out_ready,
  output logic [39:0]   rsp_out_flit,
  output logic          dat_out_valid,
  input  logic          dat_out_ready,
  output logic [308:0]  dat_out_flit,

  // D2H response to cxb_cxl_tx
  output logic          d2h_rsp_valid,
  input  logic          d2h_rsp_ready,
  output logic [4:0]    d2h_rsp_opcode,
  output logic [11:0]   d2h_rsp_uqid,

  // lines of a bias flip
  output logic          flip_line_valid,
  output logic          flip_line_error,

  input  logic          count_error_request,
  input  logic          count_drop_data,
  output logic [2:0]    count_drop,
  output logic [1:0]    count_error
);

  localparam int KEEP_DEPTH = 4;

  logic reset;

  (* keep *)  // one reset flop per unit, never merged across the core
  always_ff @(posedge clk) reset <= reset_in;

  // KEEP TABLE
  // Context of reads whose data is due, read once at the GO and used for
  // both CompData beats.
  logic [KEEP_DEPTH-1:0] keep_valid;
  entry_t                keep_entry [KEEP_DEPTH];
  context_t              keep_context [KEEP_DEPTH];
  slot_t                 keep_slot [KEEP_DEPTH];
  logic [1:0]            keep_beats [KEEP_DEPTH];
  logic [KEEP_DEPTH-1:0] keep_acked;
  logic [KEEP_DEPTH-1:0] keep_has_slot;

  // retire of a sent Comp, waiting for the retire port
  logic   work_retire_pending;
  entry_t work_retire_entry;
  logic   work_retire_line;
  logic   work_retire_error;

  // GO INTAKE
  // A GO is never held. It is recorded in the state flops in the cycle it
  // arrives, whatever the output credits.
  entry_t go_entry;
  logic   go_entry_ok;
  logic   go_is_go;
  logic   go_is_pull;
  logic   go_state_known;
  state_t go_read_state;
  logic   go_record_read;
  logic   go_record_other;
  logic   go_record_line;
  logic   go_line_failed;
  logic   go_line_queued;
  logic   go_record_pull;
  logic   go_record_wait;
  logic   go_drop;
  logic   go_error;

  assign h2d_rsp_ready = core_ready && !reset;
  assign go_entry = h2d_rsp_cqid[8:0];
  assign go_entry_ok = h2d_rsp_cqid[11:9] == 3'd0;
  assign go_is_go = h2d_rsp_opcode == H2D_GO;
  assign go_is_pull = h2d_rsp_opcode == H2D_GO_WRITE_PULL;

  always_comb begin
    go_state_known = 1'b1;
    go_read_state = ST_RD_GO_I;
    case (h2d_rsp_rspdata[3:0])
      GO_I:    go_read_state = ST_RD_GO_I;
      GO_S:    go_read_state = ST_RD_GO_S;
      GO_E:    go_read_state = ST_RD_GO_E;
      GO_M:    go_read_state = ST_RD_GO_M;
      GO_ERR:  go_read_state = ST_RD_GO_ERR;
      default: go_state_known = 1'b0;
    endcase
  end

  assign go_record_read = h2d_rsp_valid && h2d_rsp_ready && go_entry_ok && go_is_go && go_state_known
                       && go_state == ST_RD_WAIT_GO;
  assign go_record_other = h2d_rsp_valid && h2d_rsp_ready && go_entry_ok && go_is_go && go_state_known
                        && go_state == ST_OT_WAIT_GO;
  assign go_record_line = h2d_rsp_valid && h2d_rsp_ready && go_entry_ok && go_is_go && go_state_known
                       && go_state == ST_FL_WAIT_GO;
  assign go_record_pull = h2d_rsp_valid && h2d_rsp_ready && go_entry_ok && go_is_pull
                       && go_state == ST_OT_WAIT_GO && rsp_slot_valid;
  assign go_record_wait = h2d_rsp_valid && h2d_rsp_ready && go_entry_ok && go_is_pull
                       && go_state == ST_OT_WAIT_GO && !rsp_slot_valid;
  assign go_drop = h2d_rsp_valid && h2d_rsp_ready && !go_record_read && !go_record_other && !go_record_line
                && !go_record_pull && !go_record_wait;
  assign go_error = (go_record_read || go_record_other || go_record_line) && h2d_rsp_rspdata[3:0] == GO_ERR;

  // A line of a bias flip that the host leaves invalid fails the flip like GO-Err.
  assign go_line_failed = go_state == ST_FL_WAIT_GO && h2d_rsp_rspdata[3:0] == GO_I;

  assign go_write_valid = go_record_read || go_record_other || go_record_line || go_record_pull || go_record_wait;
  assign go_write_entry = go_entry;
  assign go_write_state = go_record_read ? go_read_state
                        : go_record_pull ? ST_OT_PULLED
                        : go_record_wait ? ST_OT_PULL_WAIT
                        : go_line_queued ? ST_FL_GO
                        : ((h2d_rsp_rspdata[3:0] == GO_ERR || go_line_failed) ? ST_OT_RESPOND_ERR : ST_OT_RESPOND);

  // LINE RETIRE QUEUE
  // A flip line needs no context and sends nothing, so its GO puts the entry
  // here and the retire port takes it in a cycle that no other retire wants.
  // With the queue full the line goes to the respond state and retires
  // through the work stage instead, because a GO is never held.
  localparam int LINE_DEPTH = 4;

  logic [LINE_DEPTH-1:0] line_valid;
  entry_t                line_entry [LINE_DEPTH];
  logic [LINE_DEPTH-1:0] line_error;
  logic [1:0]            line_head;
  logic [1:0]            line_tail;
  logic                  line_push;
  logic                  line_pop;
  logic                  line_clk;

  assign go_line_queued = go_state == ST_FL_WAIT_GO && !line_valid[line_tail];
  assign line_push = go_record_line && !line_valid[line_tail];

  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_line
    logic   load;
    logic   data_clk;
    entry_t entry_q;
    logic   error_q;

    assign load = line_push && line_tail == 2'(i);

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      entry_q <= go_entry;
      error_q <= h2d_rsp_rspdata[3:0] == GO_ERR || h2d_rsp_rspdata[3:0] == GO_I;
    end

    assign line_entry[i] = entry_q;
    assign line_error[i] = error_q;
  end

  cxb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (reset || h2d_rsp_valid || line_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      line_valid <= '0;
      line_head <= '0;
      line_tail <= '0;
    end else begin
      if (line_pop) begin
        line_valid[line_head] <= 1'b0;
        line_head <= line_head + 2'd1;
      end
      if (line_push) begin
        line_valid[line_tail] <= 1'b1;
        line_tail <= line_tail + 2'd1;
      end
    end
  end

  // GO_WritePull takes its slot at once and leaves the UQID in the slot record.
  // Without a free slot it waits in ST_OT_PULL_WAIT.
  logic   install;
  logic   install_slot_take;
  entry_t install_entry;
  logic   return_install;
  logic   install_held;
  logic   install_pending;
  entry_t install_source;
  context_t install_context;
  logic   read_for_data;
  logic   wait_slot_take;
  entry_t pick_wait_entry;

  // The slot record is written by the opcode alone, and an install waits
  // while any GO_WritePull is offered, because the state check of the pull
  // comes too late for the record.
  logic pull_offered;

  assign pull_offered = h2d_rsp_valid && go_is_pull;
  assign rsp_slot_take = go_record_pull || install_slot_take || wait_slot_take;
  assign rsp_slot_pull = pull_offered || wait_slot_take;
  assign rsp_slot_uqid = h2d_rsp_rspdata;
  assign rsp_slot_entry = pull_offered ? go_entry
                        : wait_slot_take ? pick_wait_entry
                        : install_source;

  // WAITING PULLS
  // A GO_WritePull without a slot leaves its entry in ST_OT_PULL_WAIT and its
  // UQID in a register of that entry. The write is staged for a cycle, so
  // that the 512 gate enables come from flops. It still lands before the
  // waiting pull reads the register in W1, because the wait pick sees the
  // entry only after its state write.
  logic        uqid_write_valid;
  entry_t      uqid_write_entry;
  logic [11:0] uqid_write_value;
  logic        uqid_stage_clk;
  logic [11:0] pull_uqid [ENTRIES];

  cxb_clock_gate u_uqid_stage_gate (
    .clk         (clk),
    .enable      (pull_offered),
    .test_enable (scan_en),
    .gated_clk   (uqid_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      uqid_write_valid <= 1'b0;
    end else begin
      uqid_write_valid <= go_record_wait;
    end
  end

  always_ff @(posedge uqid_stage_clk) begin
    uqid_write_entry <= go_entry;
    uqid_write_value <= h2d_rsp_rspdata;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_pull_uqid
    logic        data_clk;
    logic [11:0] uqid_q;

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (uqid_write_valid && uqid_write_entry == 9'(i)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      uqid_q <= uqid_write_value;
    end

    assign pull_uqid[i] = uqid_q;
  end

  // PREFETCH QUEUE
  logic [3:0] prefetch_valid;
  logic [3:0] prefetch_cancel;
  entry_t     prefetch_entry [4];
  logic [1:0] prefetch_head;
  logic [1:0] prefetch_tail;
  logic       prefetch_push;
  logic       prefetch_pop;
  logic       prefetch_clk;

  assign prefetch_push = go_record_read && !prefetch_valid[prefetch_tail];

  for (genvar i = 0; i < 4; i++) begin : g_prefetch
    logic   load;
    logic   data_clk;
    entry_t entry_q;
    logic   cancel_q;

    assign load = prefetch_push && prefetch_tail == 2'(i);

    // A context read for the same entry made this prefetch useless. Once that
    // line is done and its keep entry gone, a late install would hold a stale
    // context that the next allocation of the entry would then use.
    always_ff @(posedge clk) begin
      if (reset || load) begin
        cancel_q <= 1'b0;
      end else if (return_install && install_entry == entry_q) begin
        cancel_q <= 1'b1;
      end
    end

    assign prefetch_cancel[i] = cancel_q;

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      entry_q <= go_entry;
    end

    assign prefetch_entry[i] = entry_q;
  end

  cxb_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (reset || prefetch_push || prefetch_pop),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (reset) begin
      prefetch_valid <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
    end else begin
      if (prefetch_pop) begin
        prefetch_valid[prefetch_head] <= 1'b0;
        prefetch_head <= prefetch_head + 2'd1;
      end
      if (prefetch_push) begin
        prefetch_valid[prefetch_tail] <= 1'b1;
        prefetch_tail <= prefetch_tail + 2'd1;
      end
    end
  end

  // H2D DATA PATH
  // The data stage (D0) takes the beat into the send register (D1) once the
  // context of its line is kept, on its way, or read in this cycle. D1 sends
  // with the context from the keep table or, in the install cycle, straight
  // from the install, so one line follows another without an idle cycle.
  entry_t       head_entry;
  logic         head_entry_ok;
  logic         head_accept_state;
  logic         head_wait_state;
  logic         head_keep_hit;
  logic         head_same_line;
  logic         head_known;
  logic         head_room;
  logic         head_take;
  logic         beat_valid;
  logic         beat_chunk;
  logic         beat_goerr;
  logic         beat_poison;
  logic [255:0] beat_data;
  state_t       beat_state;
  logic         beat_bypass;
  logic         beat_fetch;
  entry_t       fetch_entry;
  entry_t       data_entry;
  logic         keep_hit;
  logic [1:0]   keep_hit_index;
  logic [KEEP_DEPTH-1:0] keep_match;       // keep entry of the line in D1
  logic [KEEP_DEPTH-1:0] keep_match_next;
  logic [KEEP_DEPTH-1:0] keep_load;
  logic [KEEP_DEPTH-1:0] keep_done;
  entry_t       next_data_entry;
  context_t     data_kept;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t     data_context;      // kind and granule are not needed for CompData
  /* verilator lint_on UNUSEDSIGNAL */
  slot_t        data_slot;
  logic         data_other_beat_done;
  logic         data_complete;
  logic         data_retire;
  logic         data_free;
  logic         data_orphan;
  logic         data_drop;
  logic         data_send;
  logic         data_fetch;
  logic         data_error;
  logic [2:0]   data_resp;

  assign head_entry = h2d_data_cqid[8:0];
  assign head_entry_ok = h2d_data_cqid[11:9] == 3'd0;
  assign head_accept_state = (data_state >= ST_RD_GO_I && data_state <= ST_RD_GO_ERR) || data_state == ST_RD_CURR;
  assign head_wait_state = data_state == ST_RD_WAIT_GO;

  always_comb begin
    head_keep_hit = 1'b0;
    for (int i = 0; i < KEEP_DEPTH; i++) begin
      if (keep_valid[i] && keep_entry[i] == head_entry) begin
        head_keep_hit = 1'b1;
      end
    end
  end

  // The keep entry of the line in D1 is matched a cycle ahead, against the
  // keep table as this cycle's install and last beat leave it, so that the
  // send decision starts from flops.
  assign next_data_entry = head_take ? head_entry : data_entry;

  always_comb begin
    for (int i = 0; i < KEEP_DEPTH; i++) begin
      if (keep_load[i]) begin
        keep_match_next[i] = install_source == next_data_entry;
      end else begin
        keep_match_next[i] = keep_valid[i] && !keep_done[i] && keep_entry[i] == next_data_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      keep_match <= '0;
    end else begin
      keep_match <= keep_match_next;
    end
  end

  always_comb begin
    keep_hit = 1'b0;
    keep_hit_index = '0;
    for (int i = 0; i < KEEP_DEPTH; i++) begin
      if (keep_match[i]) begin
        keep_hit = 1'b1;
        keep_hit_index = 2'(i);
      end
    end
  end

  // send register
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (head_take) begin
      beat_valid <= 1'b1;
    end else if (data_send) begin
      beat_valid <= 1'b0;
    end
  end

  // The upper half of the beat has a gate of its own, because the 256 bits
  // are spread along the data path.
  logic         beat_upper_clk;
  logic [127:0] beat_lower_q;
  logic [127:0] beat_upper_q;

  // The beat gates open on every offered beat, since head_take waits on the CHI
  // link and the context read, too late for a gate. The beat holds by its mux.
  cxb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (h2d_data_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  cxb_clock_gate u_beat_upper_gate (
    .clk         (clk),
    .enable      (h2d_data_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_upper_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (head_take) begin
      data_entry <= head_entry;
      beat_chunk <= h2d_data_chunk;
      beat_goerr <= h2d_data_goerr;
      beat_poison <= h2d_data_poison;
      beat_lower_q <= h2d_data_data[127:0];
      beat_state <= data_state;
    end
  end

  always_ff @(posedge beat_upper_clk) begin
    if (head_take) begin
      beat_upper_q <= h2d_data_data[255:128];
    end
  end

  assign beat_data = {beat_upper_q, beat_lower_q};

  assign data_kept = keep_context[keep_hit_index];
  assign data_context = keep_hit ? data_kept : install_context;
  assign data_slot = keep_hit ? keep_slot[keep_hit_index] : rsp_slot_index;
  assign data_other_beat_done = keep_hit && keep_beats[keep_hit_index][!beat_chunk];
  assign data_complete = data_other_beat_done;

  // After the second beat a read waits for CompAck, unless the requester
  // asked for none or it already came. Only a kept line can complete, so the
  // retire decision never waits on the context read.
  assign data_retire = data_complete
                    && (beat_state == ST_RD_CURR || !data_kept.exp_comp_ack || keep_acked[keep_hit_index]);
  assign data_free = data_complete && keep_has_slot[keep_hit_index]
                  && (!data_kept.exp_comp_ack || keep_acked[keep_hit_index]);
  assign data_orphan = data_complete && beat_state == ST_RD_CURR && data_kept.exp_comp_ack && !keep_acked[keep_hit_index];

  assign data_drop = h2d_data_valid && core_ready && (!head_entry_ok || (!head_accept_state && !head_wait_state));

  // The last beat of a read goes out even while a copy-back or a Comp has the
  // retire port, and its retire waits in a register. Only a second such
  // retire holds the beat.
  logic   data_retire_waiting;
  entry_t data_retire_waiting_entry;
  logic   data_retire_blocked;
  logic   data_retire_hold;

  assign data_retire_blocked = wb_retire_valid || work_retire_pending;
  assign data_send = beat_valid && (keep_hit || beat_bypass)
                  && dat_out_ready && !(data_retire && data_retire_waiting && data_retire_blocked);
  assign data_retire_hold = data_send && data_retire && (data_retire_blocked || data_retire_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      data_retire_waiting <= 1'b0;
    end else begin
      data_retire_waiting <= (data_retire_waiting && data_retire_blocked) || data_retire_hold;
    end
    if (data_retire_hold) begin
      data_retire_waiting_entry <= data_entry;
    end
  end

  // D1 reads its context itself only if its line is neither kept nor on its way.
  assign beat_fetch = beat_valid && !keep_hit && !(install_pending && install_source == data_entry);
  assign head_same_line = beat_valid && data_entry == head_entry;
  assign head_known = head_keep_hit || head_same_line || (install_pending && install_source == head_entry);
  assign head_room = !beat_valid || data_send;
  assign data_fetch = beat_fetch
                   || (h2d_data_valid && core_ready && head_entry_ok && head_accept_state && !head_known);
  assign fetch_entry = beat_fetch ? data_entry : head_entry;

  // A beat of the line that D1 completes waits a cycle for the state write,
  // so that a repeated beat is still dropped.
  assign beat_bypass = !keep_hit && install && install_source == data_entry;
  assign head_take = h2d_data_valid && core_ready && head_entry_ok && head_accept_state && head_room
                  && (head_known || (read_for_data && !beat_fetch))
                  && !(head_same_line && data_complete);

  assign h2d_data_ready = data_drop || head_take;

  assign data_error = beat_state == ST_RD_GO_ERR || beat_goerr;

  always_comb begin
    case (beat_state)
      ST_RD_GO_S: data_resp = RESP_SC;
      ST_RD_GO_E: data_resp = RESP_UC;
      ST_RD_GO_M: data_resp = RESP_UC_PD;
      default:    data_resp = RESP_I;
    endcase
  end

  chi_dat_flit_t dat_out;

  always_comb begin
    dat_out = '0;
    dat_out.tgt_id = data_context.src_id;
    dat_out.src_id = node_id;
    dat_out.txn_id = data_context.txn_id;
    dat_out.home_nid = node_id;
    dat_out.opcode = DAT_COMP_DATA;
    dat_out.resp_err = data_error ? RESP_ERR_DERR : RESP_ERR_OK;
    dat_out.resp = data_error ? RESP_I : data_resp;
    dat_out.dbid = data_context.exp_comp_ack ? {1'b0, data_slot} : 8'h00;
    dat_out.data_id = {beat_chunk, 1'b0};
    dat_out.poison = (data_error || beat_poison) ? 4'hF : 4'h0;
    dat_out.data = beat_data;
  end

  assign dat_out_valid = data_send;
  assign dat_out_flit = dat_out;

  // The data write puts the line in ST_RD_WAIT_ACK. A retire that waits
  // writes it too, so a repeated beat is still dropped meanwhile.
  assign data_write_valid = data_send && data_complete && (!data_retire || data_retire_hold);
  assign data_write_entry = data_entry;

  // The slot record also tells whether the entry waits for its CompAck, so
  // that RXRSP needs no read of the entry state.
  assign mark_valid[0] = data_send && (data_orphan || (data_complete && !data_retire));
  assign mark_slot[0] = data_slot;
  assign mark_state[0] = data_orphan ? SLOT_READ_ORPHAN : SLOT_READ_DONE;

  // RXRSP
  // Flits wait in a skid buffer and then in one stage, so the decision below
  // starts from flops. A CompAck is decided by the slot record alone. Its
  // slot is in SLOT_READ_DONE once both beats are sent and the entry waits
  // for it, and the owner of the slot is needed only as the retire entry.
  /* verilator lint_off UNUSEDSIGNAL */
  chi_rsp_flit_t in_rsp;         // CompAck and SnpResp need TxnID, Opcode and Resp
  /* verilator lint_on UNUSEDSIGNAL */
  logic          skid_valid;
  logic          skid_ready;
  logic [39:0]   skid_data;
  logic          head_valid;
  logic          head_ready;
  logic [39:0]   head_data;
  logic          head_load;
  logic          rsp_stage_clk;
  entry_t        ack_owner;
  logic          rsp_comp_ack;
  logic          rsp_snoop;
  logic          rsp_snoop_open;
  logic          rsp_drop;
  logic          ack_retire;
  logic          ack_keep_hit;
  logic [1:0]    ack_keep_index;
  logic          ack_orphan;
  logic          ack_fire;
  logic          head_live;
  logic          snoop_rsp_fire;
  logic [1:0]    ack_valid;            // CompAck retire queue, 2 entries
  logic          ack_tail;
  logic [4:0]    rsp_d2h_opcode;
  logic [4:0]    data_d2h_opcode;

  cxb_skid_buffer #(
    .WIDTH (40)
  ) u_rsp_skid (
    .clk       (clk),
    .clear     (reset),
    .scan_en   (scan_en),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_data   (rsp_flit),
    .out_valid (skid_valid),
    .out_ready (skid_ready),
    .out_data  (skid_data)
  );

  assign skid_ready = !head_valid || head_ready;
  assign head_load = skid_valid && skid_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (skid_ready) begin
      head_valid <= skid_valid;
    end
  end

  cxb_clock_gate u_rsp_stage_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_stage_clk)
  );

  always_ff @(posedge rsp_stage_clk) begin
    head_data <= skid_data;
  end

  assign in_rsp = chi_rsp_flit_t'(head_data[39:0]);
  assign ack_owner = owner_entry;
  assign rsp_comp_ack = in_rsp.opcode == RSP_COMP_ACK && !in_rsp.txn_id[7];
  assign rsp_snoop = in_rsp.opcode == RSP_SNP_RESP && in_rsp.txn_id[7:5] == 3'd0;
  assign rsp_snoop_open = rsp_snoop && rsp_info_open;
  assign ack_slot = in_rsp.txn_id[6:0];
  assign rsp_info_index = in_rsp.txn_id[4:0];

  always_comb begin
    ack_keep_hit = 1'b0;
    ack_keep_index = '0;
    for (int i = 0; i < KEEP_DEPTH; i++) begin
      if (keep_valid[i] && keep_has_slot[i] && keep_slot[i] == ack_slot) begin
        ack_keep_hit = 1'b1;
        ack_keep_index = 2'(i);
      end
    end
  end

  assign ack_retire = rsp_comp_ack && ack_slot_state == SLOT_READ_DONE;
  assign ack_orphan = rsp_comp_ack && ack_slot_state == SLOT_READ_ORPHAN;

  // LATE COMPACK
  // A CompAck noted in the keep entry that the last beat frees in the same
  // cycle misses that beat's retire and free, which read the registered
  // keep_acked. The CompAck is finished from this register in the next
  // cycle instead, and the RXRSP head waits meanwhile. A read that still
  // waits is retired through the CompAck queue, and the slot is freed in
  // either case.
  logic   late_ack_valid;
  logic   late_ack_set;
  logic   late_ack_done;
  logic   late_ack_retire;      // clear for a ReadOnce, which retired with its last beat
  slot_t  late_ack_slot;
  entry_t late_ack_entry;

  assign head_live = head_valid && !late_ack_valid;
  assign ack_fire = head_live && rsp_comp_ack && !(ack_retire && ack_valid[ack_tail]);
  assign snoop_rsp_fire = head_live && rsp_snoop_open && d2h_rsp_ready;

  assign late_ack_set = ack_fire && ack_keep_hit && !ack_retire && keep_done[ack_keep_index] && !keep_acked[ack_keep_index];
  assign late_ack_done = late_ack_valid && !(late_ack_retire && ack_valid[ack_tail]);

  always_ff @(posedge clk) begin
    if (reset) begin
      late_ack_valid <= 1'b0;
    end else begin
      late_ack_valid <= late_ack_set || (late_ack_valid && !late_ack_done);
    end
    if (late_ack_set) begin
      late_ack_retire <= beat_state != ST_RD_CURR;
      late_ack_slot <= ack_slot;
      late_ack_entry <= data_entry;
    end
  end

  // stray flits
  assign rsp_drop = (head_live && !rsp_comp_ack && !rsp_snoop)
                 || (head_live && rsp_snoop && !rsp_info_open)
                 || (ack_fire && !ack_retire && !ack_orphan && !ack_keep_hit);
  assign head_ready = ack_fire || snoop_rsp_fire || rsp_drop;

  // early CompAck is noted in the keep table and retires with the last beat
  always_comb begin
    free_valid = 2'b00;
    free_slot[0] = ack_slot;
    free_slot[1] = data_slot;
    if (ack_fire && (ack_retire || ack_orphan)) begin
      free_valid[0] = 1'b1;
    end
    if (snoop_rsp_fire) begin
      free_valid[0] = 1'b1;
      free_slot[0] = rsp_info_slot;
    end
    if (late_ack_done) begin
      free_valid[0] = 1'b1;
      free_slot[0] = late_ack_slot;
    end
    if (data_send && data_free) begin
      free_valid[1] = 1'b1;
    end
  end

  // ACK RETIRE QUEUE
  // A CompAck that retires its read leaves RXRSP at once and waits here for
  // the retire port. Waiting at the RXRSP head instead would hold the snoop
  // responses behind it while copy-backs and Comps take the port.
  entry_t               ack_entry [2];
  logic                 ack_head;
  logic                 ack_push;
  logic                 ack_pop;
  logic                 ack_clk;

  assign ack_push = (ack_fire && ack_retire) || (late_ack_done && late_ack_retire);

  for (genvar i = 0; i < 2; i++) begin : g_ack
    logic   load;
    logic   data_clk;
    entry_t entry_q;

    assign load = ack_push && ack_tail == 1'(i);

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      entry_q <= late_ack_valid ? late_ack_entry : ack_owner;
    end

    assign ack_entry[i] = entry_q;
  end

  cxb_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (reset || ack_push || ack_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (reset) begin
      ack_valid <= '0;
      ack_head <= '0;
      ack_tail <= '0;
    end else begin
      if (ack_pop) begin
        ack_valid[ack_head] <= 1'b0;
        ack_head <= !ack_head;
      end
      if (ack_push) begin
        ack_valid[ack_tail] <= 1'b1;
        ack_tail <= !ack_tail;
      end
    end
  end

  // snoop answer mapping
  function automatic logic [4:0] snoop_answer(logic current, logic [2:0] resp, logic with_data);
    logic [4:0] opcode;
    if (current) begin
      opcode = with_data ? D2H_RSP_V_FWD_V : D2H_RSP_V_HIT_V;
    end else if (with_data && resp[2]) begin
      opcode = (resp[1:0] == 2'b01) ? D2H_RSP_S_FWD_M : D2H_RSP_I_FWD_M;
    end else begin
      case (resp[1:0])
        2'b00:   opcode = D2H_RSP_I_HIT_I;
        2'b01:   opcode = D2H_RSP_S_HIT_SE;
        default: opcode = D2H_RSP_I_HIT_SE;
      endcase
    end
    return opcode;
  endfunction

  assign rsp_d2h_opcode = snoop_answer(rsp_info_current, in_rsp.resp, 1'b0);
  assign data_d2h_opcode = snoop_answer(snoop_data_current, snoop_data_resp, 1'b1);

  // D2H RESPONSE AND TRACKER RETIRE
  // RXRSP goes first, and SnpRespData waits in the RXDAT skid buffer.
  assign snoop_data_ready = d2h_rsp_ready && !(head_valid && rsp_snoop);
  // Kept off the tracker read, so a stray SnpResp also holds a snoop done for a cycle.
  // A tracker retires only with the written last beat of its SnpRespData.
  assign snoop_done_ready = !(head_valid && rsp_snoop && d2h_rsp_ready);

  assign d2h_rsp_valid = snoop_rsp_fire || (snoop_data_valid && snoop_data_ready);
  assign d2h_rsp_opcode = snoop_rsp_fire ? rsp_d2h_opcode : data_d2h_opcode;
  assign d2h_rsp_uqid = snoop_rsp_fire ? rsp_info_uqid : snoop_data_uqid;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_retire_valid <= 1'b0;
    end else begin
      tracker_retire_valid <= snoop_rsp_fire || (snoop_done_valid && snoop_done_ready);
    end
    tracker_retire_index <= snoop_rsp_fire ? in_rsp.txn_id[4:0] : snoop_done_tracker;
  end

  // WORK ON EVICTIONS, FLIPS AND PULLS
  // Stage W0 picks an entry or a pulled slot and reads its context. Stage W1
  // sends the response. A flip line that found the line retire queue full
  // retires there without one. A waiting pull takes the free slot in W0 and
  // its UQID from the register of its entry in W1, and then goes on as a pull.
  logic                 work_valid;
  logic                 work_fresh;
  logic                 work_pull;
  logic                 work_fill;
  entry_t               work_entry;
  slot_t                work_slot;
  logic                 work_error;
  context_t             work_context_q;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t             work_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRIES-1:0]   respond_candidates;
  logic [SLOTS-1:0]     pull_candidates;
  logic [ENTRIES-1:0]   wait_candidates;
  logic [10:0]          respond_tree;
  logic [16:0]          pull_tree;
  logic [9:0]           wait_tree;
  logic                 pick_respond;
  logic                 pick_error;
  entry_t               pick_entry;
  logic                 pick_pull;
  slot_t                pick_slot;
  entry_t               pick_owner;
  logic                 pick_wait;
  logic                 pick_clk;
  logic                 work_request;
  logic                 work_start;
  logic                 work_silent;
  logic                 work_line_done;
  logic                 wait_start;
  logic                 wait_slot_ok;
  logic                 work_send;
  logic                 work_retire;
  logic                 work_done;
  chi_rsp_flit_t        rsp_out;

  // The next entry and the next pulled slot are picked a cycle ahead from the
  // state flops and held until work starts on them, so the context read and
  // the work registers start from flops. A held pick stays pending, because
  // only its own work moves an entry out of the respond states. The pull
  // pick carries the owner of each slot up its tree, because a 128:1 read of
  // the owners behind the pick is too far for the context read. The respond
  // pick carries ST_OT_RESPOND_ERR the same way, which cannot change while
  // the entry is picked.
  logic respond_refill;
  logic pull_refill;
  logic wait_refill;
  logic work_retired;
  logic wait_started;
  logic pick_respond_mask;            // copy of pick_respond for the mask
  logic work_valid_mask;              // copy of work_valid for the mask

  function automatic logic [16:0] pick_lowest_owner(logic [SLOTS-1:0] request, entry_t [SLOTS-1:0] owner);
    logic [SLOTS-1:0] found;
    slot_t            index [SLOTS];
    entry_t           entry [SLOTS];
    found = request;
    for (int i = 0; i < SLOTS; i++) begin
      index[i] = '0;
      entry[i] = owner[i];
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (7'd1 << level));
        entry[i] = found[2*i] ? entry[2*i] : entry[2*i+1];
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return {found[0], index[0], entry[0]};
  endfunction

  function automatic logic [10:0] pick_lowest_error(logic [ENTRIES-1:0] request, logic [ENTRIES-1:0] error);
    logic [ENTRIES-1:0] found;
    entry_t             index [ENTRIES];
    logic [ENTRIES-1:0] flag;
    found = request;
    flag = error;
    for (int i = 0; i < ENTRIES; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < 9; level++) begin
      for (int i = 0; i < (256 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (9'd1 << level));
        flag[i] = found[2*i] ? flag[2*i] : flag[2*i+1];
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return {found[0], index[0], flag[0]};
  endfunction

  always_comb begin
    respond_candidates = respond_pending;
    if (work_valid_mask && !work_pull) begin
      respond_candidates[work_entry] = 1'b0;
    end
    if (work_retire_pending) begin
      respond_candidates[work_retire_entry] = 1'b0;
    end
    if (work_retired) begin
      respond_candidates[retire_entry] = 1'b0;
    end
    if (pick_respond_mask) begin
      respond_candidates[pick_entry] = 1'b0;
    end
    pull_candidates = pull_pending;
    if (work_valid && work_pull) begin
      pull_candidates[work_slot] = 1'b0;
    end
    if (pick_pull) begin
      pull_candidates[pick_slot] = 1'b0;
    end
    wait_candidates = pull_waiting;
  end

  assign respond_tree = pick_lowest_error(respond_candidates, respond_error);
  assign pull_tree = pick_lowest_owner(pull_candidates, pull_owner);
  assign wait_tree = pick_lowest(512'(wait_candidates));
  assign respond_refill = !pick_respond || (work_start && !pick_pull);
  assign pull_refill = !pick_pull || (work_start && pick_pull);
  // A started waiting pull still shows as waiting in the next cycle, until
  // its late state write lands, so the next pick waits for that.
  assign wait_refill = !pick_wait && !wait_started;

  cxb_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (reset || respond_refill || pull_refill || wait_refill || wait_start),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  (* keep *)
  always_ff @(posedge pick_clk) begin
    if (reset) begin
      pick_respond <= 1'b0;
      pick_pull <= 1'b0;
      pick_wait <= 1'b0;
    end else begin
      if (respond_refill) begin
        pick_respond <= respond_tree[10];
        pick_entry <= respond_tree[9:1];
        pick_error <= respond_tree[0];
      end
      if (pull_refill) begin
        pick_pull <= pull_tree[16];
        pick_slot <= pull_tree[15:9];
        pick_owner <= pull_tree[8:0];
      end
      if (wait_start) begin
        pick_wait <= 1'b0;
      end else if (wait_refill) begin
        pick_wait <= wait_tree[9];
        pick_wait_entry <= wait_tree[8:0];
      end
    end
  end

  // The respond mask takes its own copies of pick_respond and work_valid,
  // because the flops that also steer the work stage were too slow to drive
  // the 512-entry decodes. Both blocks of each pair are kept, or synthesis
  // merges the copies.
  (* keep *)
  always_ff @(posedge pick_clk) begin
    if (reset) begin
      pick_respond_mask <= 1'b0;
    end else if (respond_refill) begin
      pick_respond_mask <= respond_tree[10];
    end
  end

  assign work_context = work_fresh ? ctx_read_data : work_context_q;
  assign work_silent = !work_pull && work_context.kind == KIND_FLIP_LINE;

  always_comb begin
    rsp_out = '0;
    rsp_out.tgt_id = work_context.src_id;
    rsp_out.src_id = node_id;
    rsp_out.txn_id = work_context.txn_id;
    if (work_pull) begin
      rsp_out.opcode = RSP_COMP_DBID_RESP;
      rsp_out.dbid = {1'b0, work_slot};
    end else begin
      rsp_out.opcode = RSP_COMP;
      rsp_out.resp_err = work_error ? RESP_ERR_DERR : RESP_ERR_OK;
      rsp_out.resp = (work_context.kind == KIND_FLIP && !work_error) ? RESP_UC : RESP_I;
    end
  end

  // A Comp waits only while the retire of the Comp before it is held off by
  // a copy-back retire. Otherwise that retire leaves the flop this cycle, and
  // the flop takes the new one.
  assign work_retire = !work_pull;
  assign rsp_out_offer = work_valid && !(work_retire && work_retire_pending && wb_retire_valid);
  assign rsp_out_valid = rsp_out_offer && !work_silent;
  assign rsp_out_flit = rsp_out;
  assign work_send = rsp_out_valid && rsp_out_ready;
  assign work_line_done = rsp_out_offer && work_silent;
  assign work_done = work_send || work_line_done;

  // context read port: data path, pulls, other work, prefetch
  logic       fetch_inflight;
  logic       keep_room;
  logic       prefetch_room;
  logic [2:0] keep_count;
  logic       prefetch_request;
  logic       prefetch_known;
  logic       read_for_work;
  logic       read_for_prefetch;
  logic       data_read;
  entry_t     work_read_entry;

  always_comb begin
    keep_count = '0;
    prefetch_known = prefetch_cancel[prefetch_head];
    for (int i = 0; i < KEEP_DEPTH; i++) begin
      keep_count = keep_count + 3'(keep_valid[i]);
      if (keep_valid[i] && keep_entry[i] == prefetch_entry[prefetch_head]) begin
        prefetch_known = 1'b1;
      end
    end
  end

  assign keep_room = keep_count < 3'(KEEP_DEPTH) && !fetch_inflight && rsp_slot_plenty;
  // Prefetch leaves the last two keep entries to the lines in D0 and D1. Data
  // of prefetched entries may wait behind them, so a full table would never drain.
  assign prefetch_room = keep_count < 3'(KEEP_DEPTH - 2) && !fetch_inflight && rsp_slot_plenty;
  // Work hands over to the next work when it is offered and TXRSP is ready.
  // A Comp then ends in this cycle whether its context read shows a flip
  // line or not, so the hand-over does not wait on that read.
  assign work_request = !work_valid || (rsp_out_offer && rsp_out_ready);
  assign prefetch_request = prefetch_valid[prefetch_head] && !prefetch_known;

  assign work_read_entry = pick_pull ? pick_owner : pick_respond ? pick_entry : pick_wait_entry;

  // A waiting pull starts only with the free slot in hand, which a pull at
  // the port or an install of this cycle takes first.
  assign wait_slot_ok = pick_wait && rsp_slot_valid && !pull_offered && !install;

  // The data path goes ahead of a pulled slot. A line needs the port in the
  // cycle its first beat reaches the head, and a cycle lost there delays
  // every line behind it, while a pull can take any cycle. Once pulled slots
  // have waited 8 cycles in a row they go first until none waits, so a
  // backlog drains and the lowest-slot pick starves none of them. The data
  // reads only while more than 16 slots are free, so when slots run short the
  // pulls have the port, since while one waits for its CompDBIDResp it holds
  // back the copy-back.
  logic       work_for_pull;
  logic       work_for_other;
  logic       pull_read_ok;
  logic       data_first;
  logic [2:0] pull_waited;
  logic       pull_backlog;

  assign work_for_pull = work_request && pick_pull;
  assign work_for_other = work_request && (pick_respond || wait_slot_ok);
  assign pull_read_ok = work_for_pull && !ctx_bank_forced[work_read_entry[0]];
  assign data_first = !pull_backlog || !pull_read_ok;

  always_ff @(posedge clk) begin
    if (reset || !pick_pull) begin
      pull_waited <= '0;
      pull_backlog <= 1'b0;
    end else if (pull_waited != 3'd7) begin
      pull_waited <= pull_waited + 3'd1;
    end else begin
      pull_backlog <= 1'b1;
    end
  end

  // The allocator steers its context write away from the bank that the
  // first reader in line asks for, also while a forced write holds it off.
  // Steering by the read that is made lets the writes pile up in the bank
  // that the blocked reader needs.
  always_comb begin
    ctx_want_valid = 1'b1;
    if (data_fetch && keep_room && (!pull_backlog || !work_for_pull)) begin
      ctx_want_bank = fetch_entry[0];
    end else if (work_for_pull) begin
      ctx_want_bank = work_read_entry[0];
    end else if (data_fetch && keep_room) begin
      ctx_want_bank = fetch_entry[0];
    end else if (work_for_other) begin
      ctx_want_bank = work_read_entry[0];
    end else if (prefetch_request && prefetch_room) begin
      ctx_want_bank = prefetch_entry[prefetch_head][0];
    end else begin
      ctx_want_valid = 1'b0;
      ctx_want_bank = 1'b0;
    end
  end

  assign data_read = data_fetch && keep_room && !ctx_bank_forced[fetch_entry[0]];

  always_comb begin
    read_for_data = 1'b0;
    read_for_work = 1'b0;
    read_for_prefetch = 1'b0;
    ctx_read_valid = 1'b0;
    ctx_read_entry = pick_entry;
    if (data_read && data_first) begin
      read_for_data = 1'b1;
      ctx_read_valid = 1'b1;
      ctx_read_entry = fetch_entry;
    end else if (pull_read_ok) begin
      read_for_work = 1'b1;
      ctx_read_valid = 1'b1;
      ctx_read_entry = work_read_entry;
    end else if (work_for_other && !ctx_bank_forced[work_read_entry[0]]) begin
      read_for_work = 1'b1;
      ctx_read_valid = 1'b1;
      ctx_read_entry = work_read_entry;
    end else if (prefetch_request && prefetch_room && !ctx_bank_forced[prefetch_entry[prefetch_head][0]]) begin
      read_for_prefetch = 1'b1;
      ctx_read_valid = 1'b1;
      ctx_read_entry = prefetch_entry[prefetch_head];
    end
  end

  // A read is made only to a bank that is not forced, so the context port
  // always takes it. The start of a waiting pull is decided apart from the
  // pull pick, whose owner it never needs, because it reaches the slot take.
  assign prefetch_pop = prefetch_valid[prefetch_head] && (prefetch_known || read_for_prefetch);
  assign work_start = read_for_work;
  assign wait_start = work_request && wait_slot_ok && !pick_pull && !pick_respond && !data_read
                   && !ctx_bank_forced[pick_wait_entry[0]];
  assign wait_slot_take = wait_start;

  assign pull_write_valid = wait_start;
  assign pull_write_entry = pick_wait_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_started <= 1'b0;
    end else begin
      wait_started <= wait_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_install <= 1'b0;
    end else begin
      return_install <= read_for_data || read_for_prefetch;
    end
    install_entry <= ctx_read_entry;
  end

  // The install takes a DBID slot. A GO_WritePull at the port takes the slot
  // first, and pulls can arrive every other cycle in step with these reads,
  // so a context that finds no slot is held until it does instead of being
  // read again. Nothing else is read for the keep table meanwhile. A held
  // read without CompAck installs in the next cycle without a slot. Only the
  // held context decides this, because the bit straight from the context
  // read made this the longest path of the block.
  logic       install_clk;
  entry_t     held_entry;
  context_t   held_context;
  logic [1:0] install_index;

  assign install_pending = return_install || install_held;
  assign fetch_inflight = install_pending;
  logic install_slot_ok;
  logic install_without_slot;

  assign install_slot_ok = rsp_slot_valid && !pull_offered;
  assign install_without_slot = install_held && !held_context.exp_comp_ack;
  assign install = install_pending && keep_count < 3'(KEEP_DEPTH) && (install_slot_ok || install_without_slot);
  assign install_source = install_held ? held_entry : install_entry;
  assign install_context = install_held ? held_context : ctx_read_data;

  cxb_clock_gate u_install_gate (
    .clk         (clk),
    .enable      (reset || return_install || install_held),
    .test_enable (scan_en),
    .gated_clk   (install_clk)
  );

  always_ff @(posedge install_clk) begin
    if (reset) begin
      install_held <= 1'b0;
    end else begin
      install_held <= (return_install || install_held) && !install;
    end
    if (return_install) begin
      held_entry <= install_entry;
      held_context <= ctx_read_data;
    end
  end

  assign install_slot_take = install && !install_without_slot;

  always_comb begin
    install_index = '0;
    for (int i = KEEP_DEPTH - 1; i >= 0; i--) begin
      if (!keep_valid[i]) begin
        install_index = 2'(i);
      end
    end
  end

  // work registers
  logic work_clk;
  logic work_state_clk;

  cxb_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_start || work_fresh),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (work_start) begin
      work_pull <= pick_pull || wait_start;
      work_fill <= wait_start;
      work_entry <= pick_pull ? pick_owner : wait_start ? pick_wait_entry : pick_entry;
      work_slot <= wait_start ? rsp_slot_index : pick_slot;
      work_error <= !pick_pull && !wait_start && pick_error;
    end
    if (work_fresh) begin
      work_context_q <= ctx_read_data;
    end
  end

  cxb_clock_gate u_work_state_gate (
    .clk         (clk),
    .enable      (reset || work_valid || work_start),
    .test_enable (scan_en),
    .gated_clk   (work_state_clk)
  );

  (* keep *)
  always_ff @(posedge work_state_clk) begin
    if (reset) begin
      work_valid <= 1'b0;
      work_fresh <= 1'b0;
    end else begin
      work_fresh <= work_start;
      if (work_start) begin
        work_valid <= 1'b1;
      end else if (work_done) begin
        work_valid <= 1'b0;
      end
    end
    if (work_done && work_retire) begin
      work_retire_entry <= work_entry;
      work_retire_line <= work_silent;
      work_retire_error <= work_error;
    end
  end

  (* keep *)
  always_ff @(posedge work_state_clk) begin
    if (reset) begin
      work_valid_mask <= 1'b0;
    end else if (work_start) begin
      work_valid_mask <= 1'b1;
    end else if (work_done) begin
      work_valid_mask <= 1'b0;
    end
  end

  // The slot of a waiting pull gets its UQID a cycle after the context read,
  // registered because the slot records sit by the data banks. CompDBIDResp
  // goes out in the cycle of the read data at the earliest, so the UQID is in
  // place long before CopyBackWrData can reach the slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      uqid_fill_valid <= 1'b0;
    end else begin
      uqid_fill_valid <= work_fresh && work_fill;
    end
    uqid_fill_slot <= work_slot;
    uqid_fill_value <= pull_uqid[work_entry];
  end

  // The pulled slot waits for CopyBackWrData once CompDBIDResp is sent. A
  // pull is never silent, so the mark does not wait on the context read.
  assign mark_valid[1] = rsp_out_offer && rsp_out_ready && work_pull;
  assign mark_slot[1] = work_slot;
  assign mark_state[1] = SLOT_WB_WAIT_DATA;

  // KEEP TABLE REGISTERS
  for (genvar i = 0; i < KEEP_DEPTH; i++) begin : g_keep
    logic     load;
    logic     beat_here;
    logic     ack_here;
    logic     done_here;
    logic     data_clk;
    logic     state_clk;
    entry_t   entry_q;
    context_t context_q;
    slot_t    slot_q;
    logic     has_slot_q;
    logic     valid_q;
    logic [1:0] beats_q;
    logic     acked_q;

    assign load = install && install_index == 2'(i);
    assign beat_here = data_send && keep_hit && keep_hit_index == 2'(i);
    assign done_here = beat_here && data_complete;
    assign ack_here = ack_fire && ack_keep_hit && ack_keep_index == 2'(i) && !ack_retire;
    assign keep_load[i] = load;
    assign keep_done[i] = done_here;

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    cxb_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (reset || load || valid_q),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge data_clk) begin
      entry_q <= install_source;
      context_q <= install_context;
      slot_q <= rsp_slot_index;
      has_slot_q <= install_slot_take;
    end

    always_ff @(posedge state_clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        beats_q <= 2'b00;
        acked_q <= 1'b0;
      end else if (load) begin
        valid_q <= 1'b1;
        beats_q <= (data_send && beat_bypass) ? (2'b01 << beat_chunk) : 2'b00;
        acked_q <= 1'b0;
      end else begin
        if (done_here) begin
          valid_q <= 1'b0;
        end else if (beat_here) begin
          beats_q[beat_chunk] <= 1'b1;
        end
        if (ack_here) begin
          acked_q <= 1'b1;
        end
      end
    end

    assign keep_valid[i] = valid_q;
    assign keep_entry[i] = entry_q;
    assign keep_context[i] = context_q;
    assign keep_slot[i] = slot_q;
    assign keep_beats[i] = beats_q;
    assign keep_acked[i] = acked_q;
    assign keep_has_slot[i] = has_slot_q;
  end

  // RETIRE
  // One retire a cycle, registered because it fans out to every queue. The
  // writeback retire from the data buffer is never refused. The retire of a
  // sent Comp waits in a flop and goes next, so that neither the Comp nor
  // the CompAck path waits on the other's decision in the same cycle. A read
  // retire that waits for the port goes next. Flip lines from the line
  // retire queue take the cycles that are left.
  logic   retire_next;
  entry_t retire_next_entry;
  logic   pending_retired;

  assign pending_retired = work_retire_pending && !wb_retire_valid;

  always_comb begin
    retire_next = 1'b1;
    if (wb_retire_valid) begin
      retire_next_entry = wb_retire_entry;
    end else if (work_retire_pending) begin
      retire_next_entry = work_retire_entry;
    end else if (data_retire_waiting) begin
      retire_next_entry = data_retire_waiting_entry;
    end else if (data_send && data_retire) begin
      retire_next_entry = data_entry;
    end else if (ack_valid[ack_head]) begin
      retire_next_entry = ack_entry[ack_head];
    end else if (line_valid[line_head]) begin
      retire_next_entry = line_entry[line_head];
    end else begin
      retire_next = 1'b0;
      retire_next_entry = work_entry;
    end
  end

  assign ack_pop = ack_valid[ack_head] && !wb_retire_valid && !work_retire_pending && !data_retire_waiting
                && !(data_send && data_retire);
  assign line_pop = line_valid[line_head] && !wb_retire_valid && !work_retire_pending && !data_retire_waiting
                 && !(data_send && data_retire) && !ack_valid[ack_head];

  // A flip line counts for the sequencer when it takes the retire port.
  always_ff @(posedge clk) begin
    if (reset) begin
      flip_line_valid <= 1'b0;
    end else begin
      flip_line_valid <= line_pop || (pending_retired && work_retire_line);
    end
    flip_line_error <= line_pop ? line_error[line_head] : work_retire_error;
  end

  // The entry of a retired Comp stays out of the respond pick until its state write.
  always_ff @(posedge clk) begin
    if (reset) begin
      work_retire_pending <= 1'b0;
      work_retired <= 1'b0;
    end else begin
      work_retire_pending <= (work_retire_pending && !pending_retired) || (work_done && work_retire);
      work_retired <= pending_retired;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_next;
    end
    retire_entry <= retire_next_entry;
  end

  // COUNTERS
  // Events are registered before they are summed, since the GO and data
  // drops are decided late in their cycle. The data buffer registers its
  // own drops, so they are summed as they come. The sum of each cycle goes
  // to the counter whole.
  logic [2:0] drop_seen;
  logic [2:0] error_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_seen <= '0;
      error_seen <= '0;
    end else begin
      drop_seen <= {go_drop, data_drop && h2d_data_ready, rsp_drop};
      error_seen <= {go_error, count_error_request, data_send && beat_goerr};
    end
  end

  assign count_drop = 3'(drop_seen[2]) + 3'(drop_seen[1]) + 3'(drop_seen[0]) + 3'(count_drop_data);
  assign count_error = 2'(error_seen[2]) + 2'(error_seen[1]) + 2'(error_seen[0]);

endmodule
