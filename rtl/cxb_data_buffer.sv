// Data buffer: 128 two-beat slots in four banks, slot records, RXDAT writes and D2H data reads.
module cxb_data_buffer
  import cxb_pkg::*;
(
  input  logic          clk,
  input  logic          reset_in,
  input  logic          scan_en,

  // RXDAT from cxb_chi_rx
  input  logic          dat_valid,
  output logic          dat_ready,
  input  logic [308:0]  dat_flit,

  // snoop tracker read for SnpRespData
  output logic [4:0]    dat_info_index,
  input  logic          dat_info_open,
  input  logic          dat_info_current,
  input  logic [11:0]   dat_info_uqid,
  input  slot_t         dat_info_slot,

  // snoop answers carried on RXDAT, to cxb_resp_engine
  output logic          snoop_data_valid,
  input  logic          snoop_data_ready,
  output logic [2:0]    snoop_data_resp,
  output logic          snoop_data_current,
  output logic [11:0]   snoop_data_uqid,
  output logic          snoop_done_valid,
  input  logic          snoop_done_ready,
  output logic [4:0]    snoop_done_tracker,

  // slot for snoops
  output logic          snp_slot_valid,
  output slot_t         snp_slot_index,
  input  logic          snp_slot_take,
  input  logic [11:0]   snp_slot_uqid,

  // slot for writebacks and read DBIDs
  output logic          rsp_slot_valid,
  output slot_t         rsp_slot_index,
  output logic          rsp_slot_plenty,
  input  logic          rsp_slot_take,
  input  logic          rsp_slot_pull,
  input  logic [11:0]   rsp_slot_uqid,
  input  entry_t        rsp_slot_entry,
  input  logic          uqid_fill_valid,    // UQID of a waiting pull, after its slot
  input  slot_t         uqid_fill_slot,
  input  logic [11:0]   uqid_fill_value,

  // slot record access from cxb_resp_engine
  input  slot_t         ack_slot,
  output slot_state_t   ack_slot_state,
  output entry_t        owner_entry,
  output logic [SLOTS-1:0] pull_pending,
  output entry_t [SLOTS-1:0] pull_owner,
  input  logic [1:0]    mark_valid,
  input  slot_t [1:0]   mark_slot,
  input  slot_state_t [1:0] mark_state,
  input  logic [1:0]    free_valid,
  input  slot_t [1:0]   free_slot,

  // writeback finished
  output logic          wb_retire_valid,
  output entry_t        wb_retire_entry,
  output logic          count_drop,

  // D2H data to cxb_cxl_tx
  output logic          d2h_data_valid,
  input  logic          d2h_data_ready,
  output logic [11:0]   d2h_data_uqid,
  output logic          d2h_data_chunk,
  output logic          d2h_data_bogus,
  output logic          d2h_data_poison,
  output logic [255:0]  d2h_data_data,
  input  logic          d2h_data_sent
);

  logic reset;

  (* keep *)  // one reset flop per unit, never merged across the core
  always_ff @(posedge clk) reset <= reset_in;

  // SLOT RECORDS
  slot_state_t      slot_state [SLOTS];
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_counted_free;
  logic [SLOTS-1:0] slot_send;
  logic [1:0]       slot_beats [SLOTS];
  logic [1:0]       slot_poison [SLOTS];
  logic [SLOTS-1:0] slot_bogus;
  logic [11:0]      slot_uqid [SLOTS];
  entry_t           slot_owner [SLOTS];

  // RXDAT SKID
  // Beats wait in a skid buffer together with their slot and the tracker
  // fields of their snoop, read as they arrive, so the decode below starts
  // from flops. A tracker entry keeps these fields until the last beat of
  // its answer is written. The reserved bit 308 is not carried. A beat is
  // an answer only if its TxnID names a tracker below 32 whose snoop has
  // left on TXSNP, because the slot of any other tracker can be that of
  // another snoop.
  /* verilator lint_off UNUSEDSIGNAL */
  chi_dat_flit_t arriving_flit;  // only TxnID and Opcode are needed on arrival
  /* verilator lint_on UNUSEDSIGNAL */
  slot_t         arriving_slot;
  logic          arriving_open;
  logic          head_valid;
  logic          head_ready;
  logic [328:0]  head_data;

  assign arriving_flit = chi_dat_flit_t'(dat_flit);
  assign dat_info_index = arriving_flit.txn_id[4:0];
  assign arriving_slot = (arriving_flit.opcode == DAT_SNP_RESP_DATA) ? dat_info_slot : arriving_flit.txn_id[6:0];
  assign arriving_open = dat_info_open && arriving_flit.txn_id[6:5] == 2'b00;

  cxb_skid_buffer #(
    .WIDTH (329)
  ) u_dat_skid (
    .clk       (clk),
    .clear     (reset),
    .scan_en   (scan_en),
    .in_valid  (dat_valid),
    .in_ready  (dat_ready),
    .in_data   ({arriving_open, dat_info_current, dat_info_uqid, arriving_slot, dat_flit[307:0]}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  // RXDAT DECODE
  /* verilator lint_off UNUSEDSIGNAL */
  chi_dat_flit_t in_flit;        // routing uses TxnID, the rest of the header is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic          in_open;
  logic          in_current;
  logic [11:0]   in_uqid;
  logic          in_copy_back;
  logic          in_snoop_data;
  logic          in_beat;
  slot_t         in_slot;
  logic [1:0]    in_bank;
  logic          in_expected;
  logic          in_first;
  logic          in_last;
  logic          bank_free;
  logic          events_ok;
  logic          in_write;
  logic [3:0]    read_bank;

  assign in_flit = chi_dat_flit_t'({1'b0, head_data[307:0]});
  assign in_slot = head_data[314:308];
  assign in_uqid = head_data[326:315];
  assign in_current = head_data[327];
  assign in_open = head_data[328];
  assign in_copy_back = in_flit.opcode == DAT_COPY_BACK_WR;
  assign in_snoop_data = in_flit.opcode == DAT_SNP_RESP_DATA;
  assign in_beat = in_flit.data_id[1];
  assign in_bank = {in_slot[0], in_beat};
  assign in_expected = (in_copy_back && slot_state[in_slot] == SLOT_WB_WAIT_DATA && !slot_beats[in_slot][in_beat])
                    || (in_snoop_data && in_open && slot_state[in_slot] == SLOT_SNOOP && !slot_beats[in_slot][in_beat]);
  assign in_first = slot_beats[in_slot] == 2'b00;
  assign in_last = slot_beats[in_slot][!in_beat];

  // The D2H read has its bank first, so the beat waits in the skid buffer.
  assign bank_free = !read_bank[in_bank];
  assign events_ok = !in_snoop_data
                  || ((!in_first || snoop_data_ready) && (!in_last || snoop_done_ready));
  assign head_ready = head_valid && (!in_expected || (bank_free && events_ok));
  assign in_write = head_valid && in_expected && bank_free && events_ok;

  // stray beats, counted a cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      count_drop <= 1'b0;
    end else begin
      count_drop <= head_valid && !in_expected;
    end
  end

  assign snoop_data_valid = head_valid && in_snoop_data && in_expected && in_first && bank_free;
  assign snoop_data_resp = in_flit.resp;
  assign snoop_data_current = in_current;
  assign snoop_data_uqid = in_uqid;
  assign snoop_done_valid = head_valid && in_snoop_data && in_expected && in_last && bank_free;
  assign snoop_done_tracker = in_flit.txn_id[4:0];

  // SLOT UPDATES A CYCLE LATE
  // Both binds, the orphan mark and the frees reach the slot records a cycle
  // after their decision, because the decision cannot also fan out to the
  // 128 records in its cycle. A slot whose bind is in flight is kept out of
  // the allocation picks, and a pulled slot in flight is already offered to
  // the pull pick with its owner. The mark after CompDBIDResp stays in its
  // cycle, so that the pull pick never sees the slot pulled again. It can
  // meet the late bind of a waiting pull, which then binds the slot straight
  // into SLOT_WB_WAIT_DATA.
  logic        snp_bind_valid;
  slot_t       snp_bind_slot;
  logic [11:0] snp_bind_uqid;
  logic        rsp_bind_valid;
  slot_t       rsp_bind_slot;
  logic        rsp_bind_pull;
  logic [11:0] rsp_bind_uqid;
  entry_t      rsp_bind_entry;
  logic        rsp_bind_sent;
  logic        orphan_write;
  slot_t       orphan_write_slot;
  logic        orphan_write_orphan;   // SLOT_READ_ORPHAN, else SLOT_READ_DONE
  slot_state_t orphan_write_state;
  logic [1:0]  free_write;
  slot_t [1:0] free_write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_bind_valid <= 1'b0;
      rsp_bind_valid <= 1'b0;
      orphan_write <= 1'b0;
      free_write <= '0;
    end else begin
      snp_bind_valid <= snp_slot_take;
      rsp_bind_valid <= rsp_slot_take;
      orphan_write <= mark_valid[0];
      free_write <= free_valid;
    end
    snp_bind_slot <= snp_slot_index;
    snp_bind_uqid <= snp_slot_uqid;
    rsp_bind_slot <= rsp_slot_index;
    rsp_bind_pull <= rsp_slot_pull;
    rsp_bind_uqid <= rsp_slot_uqid;
    rsp_bind_entry <= rsp_slot_entry;
    orphan_write_slot <= mark_slot[0];
    orphan_write_orphan <= mark_state[0] == SLOT_READ_ORPHAN;
    free_write_slot <= free_slot;
  end

  // The read marks are SLOT_READ_ORPHAN or SLOT_READ_DONE, so one flop tells which.
  assign orphan_write_state = orphan_write_orphan ? SLOT_READ_ORPHAN : SLOT_READ_DONE;
  assign rsp_bind_sent = mark_valid[1] && mark_slot[1] == rsp_bind_slot;

  // SLOT ALLOCATION
  // Snoops take the lowest free slot and the response engine the highest,
  // each held a cycle ahead in a flop.
  logic [SLOTS-1:0] slot_available;
  logic             snp_pick_found;
  slot_t            snp_pick;
  logic             rsp_pick_found;
  slot_t            rsp_pick;

  always_comb begin
    slot_available = slot_free;
    if (snp_slot_valid) begin
      slot_available[snp_slot_index] = 1'b0;
    end
    if (snp_bind_valid) begin
      slot_available[snp_bind_slot] = 1'b0;
    end
    if (rsp_slot_valid) begin
      slot_available[rsp_slot_index] = 1'b0;
    end
    if (rsp_bind_valid) begin
      slot_available[rsp_bind_slot] = 1'b0;
    end
  end

  assign {snp_pick_found, snp_pick} = pick_lowest_128(slot_available);
  assign {rsp_pick_found, rsp_pick} = pick_highest_128(slot_available);

  logic snp_refill;
  logic rsp_refill;

  assign snp_refill = !snp_slot_valid || snp_slot_take;
  assign rsp_refill = !rsp_slot_valid || rsp_slot_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_slot_valid <= 1'b0;
      rsp_slot_valid <= 1'b0;
      snp_slot_index <= '0;
      rsp_slot_index <= '0;
    end else begin
      if (snp_refill) begin
        snp_slot_valid <= snp_pick_found;
        snp_slot_index <= snp_pick;
      end
      if (rsp_refill) begin
        rsp_slot_valid <= rsp_pick_found && !(snp_refill && snp_pick == rsp_pick);
        rsp_slot_index <= rsp_pick;
      end
    end
  end

  // Reads take a DBID only while 16 slots stay free for GO_WritePull. The
  // count is summed over two cycles, by groups of 16 slots and then in
  // total, which moves the reserve by at most four slots. A slot of a
  // response bind in flight is already counted as taken.
  logic [4:0] group_free [8];
  logic [7:0] free_count;

  for (genvar g = 0; g < 8; g++) begin : g_free_group
    always_ff @(posedge clk) begin
      group_free[g] <= count_ones_16(slot_counted_free[16*g +: 16]);
    end
  end

  always_comb begin
    free_count = '0;
    for (int g = 0; g < 8; g++) begin
      free_count = free_count + 8'(group_free[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_slot_plenty <= 1'b0;
    end else begin
      rsp_slot_plenty <= free_count > 8'd16;
    end
  end

  // D2H READ SCHEDULER
  logic       send_active;
  slot_t      send_slot;
  logic       send_beat;
  logic       send_found;
  slot_t      send_pick;
  logic       read_issue;
  logic       read_last_q;
  logic       read_beat_q;
  logic [1:0] read_bank_q;
  logic [11:0] read_uqid_q;
  logic       read_bogus_q;
  logic       read_poison_q;
  logic       read_retire_q;
  entry_t     read_entry_q;
  logic [1:0] fifo_count;
  logic       fifo_pop;
  logic       send_done;

  assign {send_found, send_pick} = pick_lowest_128(slot_send);

  assign fifo_pop = d2h_data_valid && d2h_data_ready;
  assign read_issue = send_active && (2'(fifo_count) + 2'(read_last_q) - 2'(fifo_pop)) < 2'd2;
  assign send_done = read_issue && send_beat;

  always_comb begin
    read_bank = '0;
    if (read_issue) begin
      read_bank[{send_slot[0], send_beat}] = 1'b1;
    end
  end

  logic scheduler_clk;

  cxb_clock_gate u_scheduler_gate (
    .clk         (clk),
    .enable      (reset || send_active || send_found || read_last_q),
    .test_enable (scan_en),
    .gated_clk   (scheduler_clk)
  );

  always_ff @(posedge scheduler_clk) begin
    if (reset) begin
      send_active <= 1'b0;
      send_beat <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_last_q <= read_issue;
      if (!send_active || send_done) begin
        send_active <= send_found && !(send_done && send_pick == send_slot);
        send_slot <= send_pick;
        send_beat <= 1'b0;
      end else if (read_issue) begin
        send_beat <= 1'b1;
      end
    end
    read_retire_q <= send_done && slot_state[send_slot] == SLOT_WB_WAIT_DATA;
    read_entry_q <= slot_owner[send_slot];
    read_beat_q <= send_beat;
    read_bank_q <= {send_slot[0], send_beat};
    read_uqid_q <= slot_uqid[send_slot];
    read_bogus_q <= slot_bogus[send_slot];
    read_poison_q <= slot_poison[send_slot][send_beat];
  end

  // DATA BANKS
  logic [255:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_here;

    assign write_here = in_write && in_bank == 2'(b);

    cxb_sram_64x256 u_dbuf (
      .clk   (clk),
      .ce    (read_bank[b] || write_here),
      .we    (!read_bank[b]),
      .addr  (read_bank[b] ? send_slot[6:1] : in_slot[6:1]),
      .wdata (in_flit.data),
      .rdata (bank_rdata[b])
    );
  end

  // D2H OUTPUT QUEUE
  logic [1:0]   fifo_valid;
  logic         fifo_head;
  logic         fifo_tail;
  logic [11:0]  fifo_uqid [2];
  logic [1:0]   fifo_chunk;
  logic [1:0]   fifo_bogus;
  logic [1:0]   fifo_poison;
  logic [255:0] fifo_data [2];
  logic [1:0]   fifo_retire;
  entry_t       fifo_entry [2];
  logic         fifo_state_clk;

  for (genvar i = 0; i < 2; i++) begin : g_fifo
    logic         load;
    logic         data_clk;
    logic [11:0]  uqid_q;
    logic         chunk_q;
    logic         bogus_q;
    logic         poison_q;
    logic [255:0] data_q;
    logic         retire_q;
    entry_t       entry_q;

    assign load = read_last_q && fifo_tail == 1'(i);

    cxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      uqid_q <= read_uqid_q;
      chunk_q <= read_beat_q;
      bogus_q <= read_bogus_q;
      poison_q <= read_poison_q;
      data_q <= bank_rdata[read_bank_q];
      retire_q <= read_retire_q;
      entry_q <= read_entry_q;
    end

    assign fifo_uqid[i] = uqid_q;
    assign fifo_chunk[i] = chunk_q;
    assign fifo_bogus[i] = bogus_q;
    assign fifo_poison[i] = poison_q;
    assign fifo_data[i] = data_q;
    assign fifo_retire[i] = retire_q;
    assign fifo_entry[i] = entry_q;
  end

  cxb_clock_gate u_fifo_state_gate (
    .clk         (clk),
    .enable      (reset || read_last_q || fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (fifo_state_clk)
  );

  always_ff @(posedge fifo_state_clk) begin
    if (reset) begin
      fifo_valid <= '0;
      fifo_head <= 1'b0;
      fifo_tail <= 1'b0;
    end else begin
      if (fifo_pop) begin
        fifo_valid[fifo_head] <= 1'b0;
        fifo_head <= !fifo_head;
      end
      if (read_last_q) begin
        fifo_valid[fifo_tail] <= 1'b1;
        fifo_tail <= !fifo_tail;
      end
    end
  end

  assign fifo_count = 2'(fifo_valid[0]) + 2'(fifo_valid[1]);
  assign d2h_data_valid = fifo_valid[fifo_head];
  assign d2h_data_uqid = fifo_uqid[fifo_head];
  assign d2h_data_chunk = fifo_chunk[fifo_head];
  assign d2h_data_bogus = fifo_bogus[fifo_head];
  assign d2h_data_poison = fifo_poison[fifo_head];
  assign d2h_data_data = fifo_data[fifo_head];

  // WRITEBACK RETIRE
  // A writeback retires when its last beat leaves the port, not when it is
  // read, because a later request for the line may reach the host through
  // the D2H request channel while the beat still waits in cxb_cxl_tx. The
  // beats handed to cxb_cxl_tx are followed here in their order.
  logic [1:0] port_retire;
  entry_t     port_entry [2];
  logic       port_head;
  logic       port_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_head <= 1'b0;
      port_tail <= 1'b0;
      wb_retire_valid <= 1'b0;
    end else begin
      wb_retire_valid <= d2h_data_sent && port_retire[port_head];
      if (d2h_data_sent) begin
        port_head <= !port_head;
      end
      if (fifo_pop) begin
        port_tail <= !port_tail;
      end
    end
    wb_retire_entry <= port_entry[port_head];
    if (fifo_pop) begin
      port_retire[port_tail] <= fifo_retire[fifo_head];
      port_entry[port_tail] <= fifo_entry[fifo_head];
    end
  end

  // SLOT RECORD REGISTERS
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        snp_bind;
    logic        rsp_bind;
    logic        beat_here;
    logic        mark_here;
    logic        free_here;
    logic        sent_here;
    logic        fill_here;
    logic        bind_clk;
    logic        state_clk;
    slot_state_t state_q;
    logic [1:0]  beats_q;
    logic [1:0]  poison_q;
    logic        bogus_q;
    logic        send_q;
    logic [11:0] uqid_q;
    entry_t      owner_q;

    assign snp_bind = snp_bind_valid && snp_bind_slot == 7'(i);
    assign rsp_bind = rsp_bind_valid && rsp_bind_slot == 7'(i);
    assign beat_here = in_write && in_slot == 7'(i);
    assign mark_here = (orphan_write && orphan_write_slot == 7'(i)) || (mark_valid[1] && mark_slot[1] == 7'(i));
    assign free_here = (free_write[0] && free_write_slot[0] == 7'(i)) || (free_write[1] && free_write_slot[1] == 7'(i));
    assign sent_here = send_done && send_slot == 7'(i);
    assign fill_here = uqid_fill_valid && uqid_fill_slot == 7'(i);

    cxb_clock_gate u_bind_gate (
      .clk         (clk),
      .enable      (snp_bind || rsp_bind || fill_here),
      .test_enable (scan_en),
      .gated_clk   (bind_clk)
    );

    cxb_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (reset || snp_bind || rsp_bind || beat_here || mark_here || free_here || sent_here),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge bind_clk) begin
      if (fill_here) begin
        uqid_q <= uqid_fill_value;
      end else begin
        uqid_q <= snp_bind ? snp_bind_uqid : rsp_bind_uqid;
        owner_q <= rsp_bind_entry;
      end
    end

    // The last beat of a slot either queues the line for D2H or, for snoop
    // data that carries no dirty copy, frees the slot at once.
    always_ff @(posedge state_clk) begin
      if (reset) begin
        state_q <= SLOT_FREE;
        send_q <= 1'b0;
      end else if (snp_bind || rsp_bind) begin
        if (snp_bind) begin
          state_q <= SLOT_SNOOP;
        end else if (!rsp_bind_pull) begin
          state_q <= SLOT_READ;
        end else begin
          state_q <= rsp_bind_sent ? SLOT_WB_WAIT_DATA : SLOT_WB_PULLED;
        end
        beats_q <= 2'b00;
        poison_q <= 2'b00;
        bogus_q <= 1'b0;
        send_q <= 1'b0;
      end else if (beat_here) begin
        beats_q[in_beat] <= 1'b1;
        poison_q[in_beat] <= in_flit.poison != 4'd0;
        if (in_copy_back) begin
          bogus_q <= in_flit.resp == RESP_I;
        end
        if (beats_q[!in_beat]) begin
          if (in_copy_back || in_flit.resp[2] || snoop_data_current) begin
            send_q <= 1'b1;
          end else begin
            state_q <= SLOT_FREE;
          end
        end
      end else if (sent_here) begin
        send_q <= 1'b0;
        state_q <= SLOT_FREE;
      end else if (free_here) begin
        state_q <= SLOT_FREE;
      end else if (mark_here) begin
        state_q <= (orphan_write && orphan_write_slot == 7'(i)) ? orphan_write_state : mark_state[1];
      end
    end

    assign slot_state[i] = state_q;
    assign slot_free[i] = state_q == SLOT_FREE;
    assign slot_counted_free[i] = state_q == SLOT_FREE && !rsp_bind;
    assign slot_send[i] = send_q;
    assign slot_beats[i] = beats_q;
    assign slot_poison[i] = poison_q;
    assign slot_bogus[i] = bogus_q;
    assign slot_uqid[i] = uqid_q;
    assign slot_owner[i] = owner_q;
    assign pull_pending[i] = state_q == SLOT_WB_PULLED || (rsp_bind && rsp_bind_pull);
    assign pull_owner[i] = rsp_bind ? rsp_bind_entry : owner_q;
  end

  // A mark of the previous cycle is still on its way to the record.
  assign ack_slot_state = (orphan_write && orphan_write_slot == ack_slot) ? orphan_write_state : slot_state[ack_slot];
  assign owner_entry = slot_owner[ack_slot];

endmodule
