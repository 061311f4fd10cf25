// CHI mesh model: link layer, requesters with their caches and the snoop target.
module cxb_tb_mesh
  import cxb_tb_pkg::*;
(
  input  logic         clk,
  output logic         chi_rxreq_flitv,
  output logic [80:0]  chi_rxreq_flit,
  input  logic         chi_rxreq_lcrdv,
  output logic         chi_rxrsp_flitv,
  output logic [39:0]  chi_rxrsp_flit,
  input  logic         chi_rxrsp_lcrdv,
  output logic         chi_rxdat_flitv,
  output logic [308:0] chi_rxdat_flit,
  input  logic         chi_rxdat_lcrdv,
  input  logic         chi_txsnp_flitv,
  input  logic [76:0]  chi_txsnp_flit,
  output logic         chi_txsnp_lcrdv,
  input  logic         chi_txrsp_flitv,
  input  logic [39:0]  chi_txrsp_flit,
  output logic         chi_txrsp_lcrdv,
  input  logic         chi_txdat_flitv,
  input  logic [308:0] chi_txdat_flit,
  output logic         chi_txdat_lcrdv,
  output logic         chi_rx_linkactivereq,
  input  logic         chi_rx_linkactiveack,
  input  logic         chi_tx_linkactivereq,
  output logic         chi_tx_linkactiveack
);

  localparam int CH_SNP = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DAT = 2;
  localparam int CH_REQ = 0;

  // CONTROLS
  bit link_enable = 1;
  bit deactivate = 0;
  int pool [3] = '{12, 12, 12};
  longint unsigned hold_until [3] = '{0, 0, 0};
  int return_delay [3] = '{2, 2, 2};
  int ack_turn = 2;
  int snoop_turn = 6;
  int ack_delay = 3;
  bit ack_first_beat = 0;      // CompAck timed from the first CompData beat
  int copyback_delay = 3;
  bit interleave = 1;
  bit shuffle_dataid = 1;
  bit clean_data_answers = 0;
  int store_percent = 0;
  int poison_percent = 0;
  bit request_pause = 0;
  bit response_pause = 0;

  typedef struct {
    logic [1:0] kind;
    logic [2:0] resp;
    logic [511:0] value;
  } forced_t;
  forced_t forced [line_t][$];

  // RX LINK AND CREDITS
  logic rx_request;
  int rx_credits [3];
  int rx_credit_peak [3];
  longint unsigned rx_request_fall;
  logic rx_ack_seen;
  int rx_low_cycles;

  typedef struct {
    logic [80:0] flit;
    int rn;
    logic [7:0] txn;
    logic [5:0] op;
    logic [51:0] address;
    logic eca;
    int deadline;
  } request_item_t;
  request_item_t request_queue [$];

  typedef struct {
    logic [39:0] flit;
    longint unsigned due;
    int request_id;
    int snoop_id;
  } response_item_t;
  response_item_t response_queue [$];

  typedef struct {
    logic [308:0] beats [2];
    int sent;
    longint unsigned due;
    int request_id;
    int snoop_id;
  } data_item_t;
  data_item_t data_queue [$];
  int data_turn;

  bit txn_busy [REQUESTERS][256];
  logic [7:0] next_txn [REQUESTERS];
  bit dbid_busy [256];
  bit ack_queued [int];

  // TX LINK AND CREDITS
  logic tx_ack;
  int tx_granted [3];
  int tx_busy [3];

  // One queue serves the three channels. Verilator 5.046 compiles a push or
  // pop on an element of an array of queues, inside an unrolled loop, onto a
  // shared copy, which lost TX credits.
  typedef struct {
    longint unsigned due;
    int channel;
  } credit_return_t;
  credit_return_t tx_returns [$];
  int tx_ack_wait;
  longint unsigned tx_flits [3];

  initial begin
    chi_rxreq_flitv = 0;
    chi_rxreq_flit = '0;
    chi_rxrsp_flitv = 0;
    chi_rxrsp_flit = '0;
    chi_rxdat_flitv = 0;
    chi_rxdat_flit = '0;
    chi_txsnp_lcrdv = 0;
    chi_txrsp_lcrdv = 0;
    chi_txdat_lcrdv = 0;
    chi_rx_linkactivereq = 0;
    chi_tx_linkactiveack = 0;
    rx_request = 0;
    tx_ack = 0;
    rx_ack_seen = 0;
    rx_low_cycles = 0;
    tx_ack_wait = 0;
    data_turn = 0;
    rx_request_fall = 0;
    for (int channel = 0; channel < 3; channel++) begin
      rx_credits[channel] = 0;
      rx_credit_peak[channel] = 0;
      tx_granted[channel] = 0;
      tx_busy[channel] = 0;
      tx_flits[channel] = 0;
    end
    for (int rn = 0; rn < REQUESTERS; rn++) begin
      next_txn[rn] = 8'(rn * 37);
      for (int txn = 0; txn < 256; txn++) txn_busy[rn][txn] = 0;
    end
    for (int dbid = 0; dbid < 256; dbid++) dbid_busy[dbid] = 0;
  end

  // REQUESTER INTERFACE

  function automatic int free_txn(int rn);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] txn;
      txn = next_txn[rn] + 8'(step);
      if (!txn_busy[rn][txn]) begin
        next_txn[rn] = txn + 8'd1;
        return int'(txn);
      end
    end
    return -1;
  endfunction

  function automatic bit send_txn(int rn, logic [7:0] txn, logic [5:0] op, logic [51:0] address,
                                   logic eca, int deadline = 0);
    request_item_t item;
    if (txn_busy[rn][txn]) begin
      fail($sformatf("bench reuses busy TxnID %02h of requester %0d", txn, rn));
      return 0;
    end
    if ((op == READ_SHARED || op == READ_UNIQUE) && !is_devmem(address) &&
        !read_allowed(rn, line_of(address)))
      fail($sformatf("bench error: requester %0d reads line %s against the mesh rule", rn,
                     line_name(line_of(address))));
    if (op == READ_ONCE && !is_devmem(address) && !read_once_allowed(rn, line_of(address)))
      fail($sformatf("bench error: requester %0d sends ReadOnce for line %s past a dirty copy", rn,
                     line_name(line_of(address))));
    note_sent(rn, op, line_of(address));
    if (op == EVICT) set_cache(rn, line_of(address), CACHE_I, '0);
    txn_busy[rn][txn] = 1;
    item.rn = rn;
    item.txn = txn;
    item.op = op;
    item.address = address;
    item.eca = eca;
    item.deadline = deadline;
    item.flit = {eca, address, op, txn, 7'(REQUESTER_BASE + rn), node_id};
    request_queue.push_back(item);
    return 1;
  endfunction

  function automatic bit send(int rn, logic [5:0] op, logic [51:0] address, logic eca);
    int txn;
    txn = free_txn(rn);
    if (txn < 0) return 0;
    return send_txn(rn, 8'(txn), op, address, eca);
  endfunction

  function automatic int requests_waiting();
    return request_queue.size();
  endfunction

  function automatic void force_answer(line_t line, logic [1:0] kind, logic [2:0] resp,
                                       logic [511:0] value);
    forced_t item;
    item.kind = kind;
    item.resp = resp;
    item.value = value;
    forced[line].push_back(item);
  endfunction

  // STRAY FLITS
  function automatic void stray_response(logic [4:0] opcode, logic [7:0] txn);
    response_item_t item;
    item.flit = {8'h00, RESP_I, RESPERR_OK, opcode, txn, snoop_target, node_id};
    item.due = cycle;
    item.request_id = -1;
    item.snoop_id = -1;
    response_queue.push_back(item);
  endfunction

  function automatic void stray_data(logic [3:0] opcode, logic [7:0] txn);
    data_item_t item;
    for (int beat = 0; beat < 2; beat++)
      item.beats[beat] = {1'b0, 256'(make_value(longint'(txn) + 64'(beat))), 4'h0, 2'(2 * beat),
                          8'h00, RESP_UD_PD, RESPERR_OK, opcode, 7'h00, txn,
                          REQUESTER_BASE, node_id};
    item.sent = 0;
    item.due = cycle;
    item.request_id = -1;
    item.snoop_id = -1;
    data_queue.push_back(item);
  endfunction

  // DROP EVERYTHING AFTER A LINK LOSS

  function automatic void drop_transactions();
    request_queue.delete();
    response_queue.delete();
    data_queue.delete();
    for (int rn = 0; rn < requester_count; rn++)
      for (int txn = 0; txn < 256; txn++) txn_busy[rn][txn] = 0;
    for (int dbid = 0; dbid < 256; dbid++) dbid_busy[dbid] = 0;
    ack_queued.delete();
  endfunction

  // SNOOP TARGET

  function automatic void snoop_answer(line_t line, logic [4:0] chi_op, output logic [1:0] kind,
                                       output logic [2:0] resp, output logic [511:0] value);
    int dirty_rn;
    bit any_unique;
    bit any_valid;
    dirty_rn = -1;
    any_unique = 0;
    any_valid = 0;
    value = '0;
    for (int rn = 0; rn < requester_count; rn++) begin
      cache_state_t state;
      state = state_of(rn, line);
      if (state == CACHE_UD) dirty_rn = rn;
      if (state == CACHE_UC || state == CACHE_UD) any_unique = 1;
      if (state != CACHE_I) begin
        any_valid = 1;
        value = cache_data[rn][line];
      end
    end
    kind = 2'd0;
    resp = RESP_I;
    case (chi_op)
      SNP_UNIQUE: begin
        if (dirty_rn >= 0) begin
          kind = 2'd1;
          resp = RESP_I_PD;
        end else if (any_valid && clean_data_answers && $urandom_range(1) == 1) begin
          kind = 2'd1;
          resp = RESP_I;
        end
        for (int rn = 0; rn < requester_count; rn++) set_cache(rn, line, CACHE_I, '0);
      end
      SNP_SHARED: begin
        if (dirty_rn >= 0) begin
          kind = 2'd1;
          resp = RESP_SC_PD;
        end else if (any_valid) begin
          resp = RESP_SC;
          if (clean_data_answers && $urandom_range(1) == 1) kind = 2'd1;
        end
        for (int rn = 0; rn < requester_count; rn++)
          if (state_of(rn, line) != CACHE_I) set_cache(rn, line, CACHE_SC, cache_data[rn][line]);
      end
      default: begin
        if (dirty_rn >= 0) begin
          kind = 2'd1;
          resp = RESP_UC_PD;
          set_cache(dirty_rn, line, CACHE_UC, cache_data[dirty_rn][line]);
        end else if (any_unique) begin
          resp = RESP_UC;
        end else if (any_valid) begin
          resp = RESP_SC;
        end
        if (!resp[2] && any_valid && clean_data_answers && $urandom_range(1) == 1) kind = 2'd1;
      end
    endcase
  endfunction

  // TX FLITS FROM THE SLICE

  function automatic int request_for(logic [6:0] target, logic [7:0] txn, string what);
    int rn;
    rn = int'(target) - int'(REQUESTER_BASE);
    if (rn < 0 || rn >= REQUESTERS) begin
      fail($sformatf("%s to node %02h, which is no requester", what, target));
      return -1;
    end
    if (!request_by_txn.exists(txn_key(rn, txn))) begin
      fail($sformatf("%s to requester %0d TxnID %02h, which has no request outstanding", what, rn,
                     txn));
      return -1;
    end
    return request_by_txn[txn_key(rn, txn)];
  endfunction

  function automatic void on_txdat(logic [308:0] flit);
    logic [6:0] target;
    logic [7:0] txn;
    logic [3:0] opcode;
    logic [1:0] data_id;
    int id;
    int beat;
    request_t record;
    target = flit[6:0];
    txn = flit[21:14];
    opcode = flit[32:29];
    data_id = flit[47:46];
    observe($sformatf("txdat %02h %02h %01h %01h %01h %01h %01h %02h %02h %064h", target, txn,
                      data_id, opcode, flit[37:35], flit[34:33], flit[51:48], flit[28:22],
                      flit[13:7], flit[307:52]));
    if (opcode == DAT_LCRDRETURN) return;
    if (opcode != DAT_COMPDATA) begin
      fail($sformatf("TXDAT opcode %01h is not CompData", opcode));
      return;
    end
    id = request_for(target, txn, "CompData");
    if (id < 0) return;
    record = requests[id];
    if (record.kind != KIND_READ && record.kind != KIND_READONCE) begin
      fail($sformatf("CompData for requester %0d TxnID %02h, which is no read", record.rn, txn));
      return;
    end
    if (!record.expect_known) begin
      fail($sformatf("CompData for line %s before the host answered", line_name(record.line)));
      return;
    end
    if (data_id != 2'd0 && data_id != 2'd2) begin
      fail($sformatf("CompData DataID %0d", data_id));
      return;
    end
    beat = data_id == 2'd2 ? 1 : 0;
    if (record.beats[beat]) begin
      fail($sformatf("CompData beat %0d of line %s twice", beat, line_name(record.line)));
      return;
    end
    if (flit[13:7] != node_id || flit[28:22] != node_id)
      fail($sformatf("CompData SrcID %02h HomeNID %02h, node is %02h", flit[13:7], flit[28:22],
                     node_id));
    if (flit[308] !== 1'b0) fail("CompData reserved bit set");
    if (flit[37:35] != record.resp_expected || flit[34:33] != record.resperr_expected)
      fail($sformatf("CompData for line %s: Resp %03b RespErr %0d, expected %03b %0d",
                     line_name(record.line), flit[37:35], flit[34:33], record.resp_expected,
                     record.resperr_expected));
    if (flit[51:48] != record.poison_expected[4*beat +: 4])
      fail($sformatf("CompData beat %0d of line %s: Poison %04b, expected %04b", beat,
                     line_name(record.line), flit[51:48], record.poison_expected[4*beat +: 4]));
    if (flit[307:52] != record.data_expected[256*beat +: 256])
      fail($sformatf("CompData beat %0d of line %s carries wrong data", beat,
                     line_name(record.line)));
    if (record.beats != 2'b00 && flit[45:38] != record.dbid)
      fail($sformatf("CompData beats of line %s carry DBID %02h and %02h", line_name(record.line),
                     record.dbid, flit[45:38]));
    requests[id].dbid = flit[45:38];
    requests[id].beats[beat] = 1;
    if (record.eca && !ack_queued.exists(id) && (ack_first_beat || requests[id].beats == 2'b11)) begin
      response_item_t item;
      if (dbid_busy[requests[id].dbid])
        fail($sformatf("DBID %02h given again before its CompAck", requests[id].dbid));
      dbid_busy[requests[id].dbid] = 1;
      item.flit = {8'h00, RESP_I, RESPERR_OK, RSP_COMPACK, requests[id].dbid,
                   7'(REQUESTER_BASE + record.rn), node_id};
      item.due = cycle + longint'(ack_delay);
      item.request_id = id;
      item.snoop_id = -1;
      response_queue.push_back(item);
      ack_queued[id] = 1;
    end
    if (requests[id].beats != 2'b11) return;

    if (record.kind == KIND_READ && record.eca && record.resperr_expected == RESPERR_OK &&
        record.resp_expected != RESP_I && !lost_line.exists(record.line)) begin
      cache_state_t state;
      state = record.resp_expected == RESP_SC ? CACHE_SC :
              record.resp_expected == RESP_UC ? CACHE_UC : CACHE_UD;
      install(record.rn, record.line, state, record.data_expected);
    end

    // A ReadOnce retires with its data, and only its slot waits for the
    // CompAck, so a later request of the line may go out before it.
    if (record.kind == KIND_READONCE) retire_request(id);

    // a CompAck sent after the first beat retires the read with the last one
    if (!record.eca || requests[id].acked) read_done(id);
  endfunction

  function automatic void on_txrsp(logic [39:0] flit);
    logic [6:0] target;
    logic [7:0] txn;
    logic [4:0] opcode;
    int id;
    request_t record;
    target = flit[6:0];
    txn = flit[21:14];
    opcode = flit[26:22];
    observe($sformatf("txrsp %02h %02h %01h %01h %01h %02h", target, txn, opcode, flit[31:29],
                      flit[28:27], flit[13:7]));
    if (opcode == RSP_LCRDRETURN) return;
    if (flit[13:7] != node_id) fail($sformatf("TXRSP SrcID %02h, node is %02h", flit[13:7], node_id));
    id = request_for(target, txn, opcode == RSP_COMP ? "Comp" : "TXRSP");
    if (id < 0) return;
    record = requests[id];
    if (opcode == RSP_COMP) begin
      case (record.kind)
        KIND_EVICT: begin
          if (!record.expect_known) fail($sformatf("Comp for the Evict of line %s before GO-I",
                                                   line_name(record.line)));
          if (flit[31:29] != RESP_I || flit[28:27] != RESPERR_OK)
            fail($sformatf("Comp for Evict: Resp %03b RespErr %0d", flit[31:29], flit[28:27]));
        end
        KIND_DEVREAD: begin
          if (!record.expect_known) fail($sformatf("Comp for device-memory line %s before GO",
                                                   line_name(record.line)));
          if (flit[31:29] != RESP_UC || flit[28:27] != RESPERR_OK)
            fail($sformatf("Comp for a device-memory read: Resp %03b RespErr %0d", flit[31:29],
                           flit[28:27]));
        end
        KIND_LOCAL: begin
          if (flit[31:29] != RESP_UC || flit[28:27] != RESPERR_OK)
            fail($sformatf("Comp for a device-bias read: Resp %03b RespErr %0d", flit[31:29],
                           flit[28:27]));
        end
        KIND_NDERR: begin
          if (flit[28:27] != RESPERR_NDERR)
            fail($sformatf("Comp for unknown opcode %02h: RespErr %0d", record.op, flit[28:27]));
        end
        default: begin
          fail($sformatf("Comp for requester %0d TxnID %02h opcode %02h", record.rn, txn, record.op));
          return;
        end
      endcase
      retire_request(id);
      finish_request(id);
      note_read_done(record.rn, record.line);
      txn_busy[record.rn][record.txn] = 0;
      return;
    end
    if (opcode == RSP_COMPDBIDRESP) begin
      data_item_t item;
      cache_state_t state;
      logic [511:0] value;
      logic [2:0] resp;
      logic [7:0] poison;
      bit swap;
      if (record.kind != KIND_WRITEBACK) begin
        fail($sformatf("CompDBIDResp for requester %0d TxnID %02h opcode %02h", record.rn, txn,
                       record.op));
        return;
      end
      if (!record.expect_known) begin
        fail($sformatf("CompDBIDResp for line %s before GO_WritePull", line_name(record.line)));
        return;
      end
      if (record.copyback_sent) begin
        fail($sformatf("second CompDBIDResp for line %s", line_name(record.line)));
        return;
      end
      if (flit[28:27] != RESPERR_OK) fail($sformatf("CompDBIDResp RespErr %0d", flit[28:27]));
      if (dbid_busy[flit[39:32]])
        fail($sformatf("DBID %02h given again before its copy-back", flit[39:32]));
      dbid_busy[flit[39:32]] = 1;
      state = state_of(record.rn, record.line);
      value = '0;
      if (state != CACHE_I) value = cache_data[record.rn][record.line];
      set_cache(record.rn, record.line, CACHE_I, '0);
      requests[id].copyback_sent = 1;
      requests[id].copyback_state = state;
      requests[id].copyback_value = value;
      requests[id].dbid = flit[39:32];
      resp = copyback_resp(state);
      swap = shuffle_dataid && $urandom_range(1) == 1;
      poison = $urandom_range(99) < poison_percent ? 8'($urandom_range(255)) : 8'h00;
      requests[id].copyback_poison = poison;
      for (int beat = 0; beat < 2; beat++) begin
        int slot;
        slot = swap ? 1 - beat : beat;
        item.beats[slot] = {1'b0, value[256*beat +: 256], poison[4*beat +: 4], 2'(2 * beat), 8'h00, resp,
                            RESPERR_OK, DAT_COPYBACKWRDATA, 7'h00, flit[39:32],
                            7'(REQUESTER_BASE + record.rn), node_id};
      end
      item.sent = 0;
      item.due = cycle + longint'(copyback_delay);
      item.request_id = id;
      item.snoop_id = -1;
      data_queue.push_back(item);
      return;
    end
    fail($sformatf("TXRSP opcode %01h", opcode));
  endfunction

  function automatic void on_txsnp(logic [76:0] flit);
    logic [4:0] opcode;
    logic [7:0] txn;
    line_t line;
    int id;
    logic [1:0] kind;
    logic [2:0] resp;
    logic [511:0] value;
    logic [4:0] expected_op;
    bit forward;
    opcode = flit[26:22];
    txn = flit[21:14];
    line = flit[75:30];
    observe($sformatf("txsnp %012h %02h %02h %02h %01h", line, opcode, flit[6:0], flit[13:7],
                      flit[76]));
    if (opcode == SNP_LCRDRETURN) return;
    if (flit[6:0] != snoop_target || flit[13:7] != node_id)
      fail($sformatf("TXSNP TgtID %02h SrcID %02h, expected %02h %02h", flit[6:0], flit[13:7],
                     snoop_target, node_id));
    if (flit[76] != 1'b0) fail("TXSNP RetToSrc set");
    if (flit[29:27] != 3'b000) fail($sformatf("TXSNP address bits 5:3 are %03b", flit[29:27]));
    if (opcode != SNP_SHARED && opcode != SNP_ONCE && opcode != SNP_UNIQUE) begin
      fail($sformatf("TXSNP opcode %02h", opcode));
      return;
    end
    if (snoop_by_txnid.exists(txn))
      fail($sformatf("TXSNP TxnID %02h reused before its response", txn));
    if (!unforwarded.exists(line) || unforwarded[line].size() == 0) begin
      fail($sformatf("TXSNP for line %s without a host snoop", line_name(line)));
      return;
    end
    id = unforwarded[line].pop_front();
    expected_op = snoops[id].op == SNP_INV ? SNP_UNIQUE : snoops[id].op == SNP_DATA ? SNP_SHARED :
                  SNP_ONCE;
    if (opcode != expected_op)
      fail($sformatf("host snoop %0d on line %s went to the mesh as opcode %02h", snoops[id].op,
                     line_name(line), opcode));
    snoops[id].forwarded = 1;
    snoops[id].txsnp_cycle = cycle;
    line_snoop_last[line] = id;
    snoops[id].txnid = txn;
    snoop_by_txnid[txn] = id;
    if (snoops[id].deadline > 0 && cycle > snoops[id].h2d_cycle + longint'(snoops[id].deadline))
      fail($sformatf("snoop UQID %03h on line %s reached the mesh %0d cycles after it was accepted, the case allows %0d",
                     snoops[id].uqid, line_name(line), cycle - snoops[id].h2d_cycle, snoops[id].deadline));
    if (measure_latency && int'(cycle - snoops[id].h2d_cycle) > max_snp_latency)
      max_snp_latency = int'(cycle - snoops[id].h2d_cycle);

    // a GO recorded before the snoop arrived holds it until CompAck
    if (active_entry.exists(line)) begin
      request_t record;
      record = requests[active_entry[line]];
      if (record.kind == KIND_READ && record.eca && record.answered &&
          record.go_cycle < snoops[id].h2d_cycle && !record.acked)
        fail($sformatf("snoop on line %s went to the mesh after GO and before CompAck",
                       line_name(line)));
    end

    if (forced.exists(line) && forced[line].size() > 0) begin
      forced_t item;
      item = forced[line].pop_front();
      kind = item.kind;
      resp = item.resp;
      value = item.value;
    end else begin
      snoop_answer(line, opcode, kind, resp, value);
      check_line(line, "snoop");
    end
    snoops[id].rsp_expected = cxl_snoop_response(snoops[id].op, kind == 2'd1, resp, forward);
    snoops[id].data_expected = forward;
    snoops[id].value_expected = value;
    snoops[id].answered = 1;
    if (kind == 2'd1) begin
      data_item_t item;
      bit swap;
      logic [7:0] poison;
      swap = shuffle_dataid && $urandom_range(1) == 1;
      poison = $urandom_range(99) < poison_percent ? 8'($urandom_range(255)) : 8'h00;
      snoops[id].poison_sent = poison;
      for (int beat = 0; beat < 2; beat++) begin
        int slot;
        slot = swap ? 1 - beat : beat;
        item.beats[slot] = {1'b0, value[256*beat +: 256], poison[4*beat +: 4], 2'(2 * beat), 8'h00, resp,
                            RESPERR_OK, DAT_SNPRESPDATA, 7'h00, txn, snoop_target, node_id};
      end
      item.sent = 0;
      item.due = cycle + longint'(snoop_turn);
      item.request_id = -1;
      item.snoop_id = id;
      data_queue.push_back(item);
    end else begin
      response_item_t item;
      item.flit = {8'h00, resp, RESPERR_OK, RSP_SNPRESP, txn, snoop_target, node_id};
      item.due = cycle + longint'(snoop_turn);
      item.request_id = -1;
      item.snoop_id = id;
      response_queue.push_back(item);
    end
  endfunction

  // RX FLITS TO THE SLICE

  function automatic void read_done(int id);
    request_t record;
    record = requests[id];
    ack_queued.delete(id);
    retire_request(id);
    finish_request(id);
    note_read_done(record.rn, record.line);
    txn_busy[record.rn][record.txn] = 0;
    if (record.eca && store_percent > 0 && $urandom_range(99) < store_percent &&
        (state_of(record.rn, record.line) == CACHE_UC ||
         state_of(record.rn, record.line) == CACHE_UD) && !lost_line.exists(record.line))
      device_store(record.rn, record.line, {$urandom(), $urandom()});
  endfunction

  function automatic void sent_response(response_item_t item);
    if (item.request_id >= 0) begin
      requests[item.request_id].acked = 1;
      dbid_busy[requests[item.request_id].dbid] = 0;
      if (requests[item.request_id].beats == 2'b11) read_done(item.request_id);
    end else if (item.snoop_id >= 0) begin
      snoop_by_txnid.delete(snoops[item.snoop_id].txnid);
      snoops[item.snoop_id].answer_cycle = cycle;
    end
  endfunction

  function automatic void sent_data(data_item_t item);
    if (item.request_id >= 0) begin
      request_t record;
      record = requests[item.request_id];
      dbid_busy[record.dbid] = 0;
      txn_busy[record.rn][record.txn] = 0;
    end else if (item.snoop_id >= 0) begin
      snoop_by_txnid.delete(snoops[item.snoop_id].txnid);
      snoops[item.snoop_id].answer_cycle = cycle;
    end
  endfunction

  // CYCLE

  always @(negedge clk) begin
    logic snp_valid;
    logic rsp_valid;
    logic dat_valid;
    logic [76:0] snp_flit;
    logic [39:0] rsp_flit;
    logic [308:0] dat_flit;
    logic tx_request;
    logic rx_ack;
    logic [2:0] credit_in;
    logic [2:0] grant;
    logic req_send;
    logic rsp_send;
    logic dat_send;
    logic [80:0] req_out;
    logic [39:0] rsp_out;
    logic [308:0] dat_out;

    snp_valid = chi_txsnp_flitv;
    rsp_valid = chi_txrsp_flitv;
    dat_valid = chi_txdat_flitv;
    snp_flit = chi_txsnp_flit;
    rsp_flit = chi_txrsp_flit;
    dat_flit = chi_txdat_flit;
    tx_request = chi_tx_linkactivereq;
    rx_ack = chi_rx_linkactiveack;
    credit_in = {chi_rxdat_lcrdv, chi_rxrsp_lcrdv, chi_rxreq_lcrdv};

    // OUTBOUND LINK
    if (tx_request && reset_settled()) fail("chi_tx_linkactivereq high while the core is in reset");
    if (!tx_request) begin
      if (tx_ack && !core_in_reset) fail("slice deactivated the outbound link outside a core reset");
      if (tx_ack) drop_transactions();
      tx_ack = 0;
      tx_ack_wait = 0;
      for (int channel = 0; channel < 3; channel++) begin
        tx_granted[channel] = 0;
        tx_busy[channel] = 0;
      end
      tx_returns.delete();
      if (snp_valid || rsp_valid || dat_valid) begin
        if (!core_in_reset) fail("TX flit while chi_tx_linkactivereq is low");
        snp_valid = 0;
        rsp_valid = 0;
        dat_valid = 0;
      end
    end else if (!tx_ack) begin
      tx_ack_wait++;
      if (tx_ack_wait > ack_turn) tx_ack = 1;
    end

    // flits of abandoned transactions are not looked at
    if (core_in_reset) begin
      snp_valid = 0;
      rsp_valid = 0;
      dat_valid = 0;
    end

    // flits from the slice use a credit each
    if (snp_valid || rsp_valid || dat_valid) begin
      logic [2:0] valid;
      valid = {dat_valid, rsp_valid, snp_valid};
      for (int channel = 0; channel < 3; channel++) begin
        if (!valid[channel]) continue;
        tx_flits[channel]++;
        if (tx_granted[channel] == 0) begin
          fail($sformatf("TX flit on channel %0d without a credit", channel));
        end else begin
          tx_granted[channel]--;
        end
        tx_busy[channel]++;
        tx_returns.push_back('{due: cycle + longint'(return_delay[channel]), channel: channel});
      end
      if (snp_valid) on_txsnp(snp_flit);
      if (rsp_valid) on_txrsp(rsp_flit);
      if (dat_valid) on_txdat(dat_flit);
    end

    // credits back to the slice
    grant = 3'b000;
    while (tx_returns.size() > 0 && tx_returns[0].due <= cycle) begin
      tx_busy[tx_returns[0].channel]--;
      void'(tx_returns.pop_front());
    end
    for (int channel = 0; channel < 3; channel++) begin
      if (tx_request && tx_ack && cycle >= hold_until[channel] &&
          tx_granted[channel] + tx_busy[channel] < pool[channel]) begin
        grant[channel] = 1;
        tx_granted[channel]++;
      end
    end

    // INBOUND LINK
    if (rx_ack && !rx_ack_seen && core_in_reset) fail("chi_rx_linkactiveack rose while the core is in reset");
    if (credit_in != 3'b000 && reset_settled()) fail("inbound credit granted while the core is in reset");
    if (!rx_ack && rx_ack_seen && rx_request) begin
      // the slice stopped the link under the mesh
      for (int channel = 0; channel < 3; channel++) rx_credits[channel] = 0;
      drop_transactions();
      rx_request = 0;
      rx_request_fall = cycle;
      rx_low_cycles = 0;
    end
    rx_ack_seen = rx_ack;
    req_send = 0;
    rsp_send = 0;
    dat_send = 0;
    req_out = '0;
    rsp_out = '0;
    dat_out = '0;
    if (rx_request && rx_ack) begin
      if (deactivate) begin
        rx_request = 0;
        rx_request_fall = cycle;
      end else begin
        if (rx_credits[CH_REQ] > 0 && request_queue.size() > 0 && !request_pause) begin
          request_item_t item;
          int id;
          item = request_queue.pop_front();
          req_send = 1;
          req_out = item.flit;
          rx_credits[CH_REQ]--;
          id = add_request(item.rn, item.txn, item.op, item.address, item.eca);
          if (item.deadline > 0) begin
            requests[id].deadline = item.deadline;
            deadline_requests.push_back(id);
          end
          count_req_flits++;
          if (requests[id].kind == KIND_LOCAL || requests[id].kind == KIND_NDERR) begin
            requests[id].expect_known = 1;
            if (requests[id].kind == KIND_NDERR) count_nderr++;
          end
        end
        if (rx_credits[1] > 0 && !response_pause) begin
          for (int index = 0; index < response_queue.size(); index++) begin
            if (response_queue[index].due <= cycle) begin
              response_item_t item;
              item = response_queue[index];
              response_queue.delete(index);
              rsp_send = 1;
              rsp_out = item.flit;
              rx_credits[1]--;
              sent_response(item);
              break;
            end
          end
        end
        if (rx_credits[2] > 0) begin
          int ready [2];
          int found;
          found = 0;
          for (int index = 0; index < data_queue.size() && found < 2; index++)
            if (data_queue[index].due <= cycle) ready[found++] = index;
          if (found > 0) begin
            int pick;
            pick = interleave && found == 2 && data_turn == 1 ? ready[1] : ready[0];
            data_turn = 1 - data_turn;
            dat_send = 1;
            dat_out = data_queue[pick].beats[data_queue[pick].sent];
            rx_credits[2]--;
            data_queue[pick].sent++;
            if (data_queue[pick].sent == 2) begin
              data_item_t item;
              item = data_queue[pick];
              data_queue.delete(pick);
              sent_data(item);
            end
          end
        end
      end
    end

    // deactivation: every credit goes back as an LCrdReturn flit
    if (!rx_request && rx_ack) begin
      if (rx_credits[CH_REQ] > 0) begin
        req_send = 1;
        req_out = {1'b0, 52'h0, REQ_LCRDRETURN, 8'h00, 7'h00, node_id};
        rx_credits[CH_REQ]--;
      end
      if (rx_credits[1] > 0) begin
        rsp_send = 1;
        rsp_out = {8'h00, RESP_I, RESPERR_OK, RSP_LCRDRETURN, 8'h00, 7'h00, node_id};
        rx_credits[1]--;
      end
      if (rx_credits[2] > 0) begin
        dat_send = 1;
        dat_out = {1'b0, 256'h0, 4'h0, 2'd0, 8'h00, RESP_I, RESPERR_OK, DAT_LCRDRETURN, 7'h00,
                   8'h00, 7'h00, node_id};
        rx_credits[2]--;
      end
    end
    if (!rx_request && !rx_ack) begin
      rx_low_cycles++;
      if (link_enable && !deactivate && rx_low_cycles > 1) rx_request = 1;
    end else begin
      rx_low_cycles = 0;
    end

    // credits granted in this cycle are usable from the next one
    for (int channel = 0; channel < 3; channel++) begin
      if (!credit_in[channel]) continue;
      if (!rx_ack) begin
        fail($sformatf("inbound credit on channel %0d while chi_rx_linkactiveack is low", channel));
      end else if (!rx_request && cycle > rx_request_fall + 3) begin
        fail($sformatf("inbound credit on channel %0d after the mesh deactivated the link", channel));
      end
      rx_credits[channel]++;
      if (rx_credits[channel] > int'(credit_setting[channel]))
        fail($sformatf("slice granted %0d credits on inbound channel %0d, CREDITS allows %0d",
                       rx_credits[channel], channel, credit_setting[channel]));
      if (rx_credits[channel] > rx_credit_peak[channel]) rx_credit_peak[channel] = rx_credits[channel];
    end


    // DRIVE
    chi_rxreq_flitv = req_send;
    chi_rxreq_flit = req_out;
    chi_rxrsp_flitv = rsp_send;
    chi_rxrsp_flit = rsp_out;
    chi_rxdat_flitv = dat_send;
    chi_rxdat_flit = dat_out;
    chi_txsnp_lcrdv = grant[CH_SNP];
    chi_txrsp_lcrdv = grant[CH_RSP];
    chi_txdat_lcrdv = grant[CH_DAT];
    chi_rx_linkactivereq = rx_request;
    chi_tx_linkactiveack = tx_ack;
  end

endmodule
