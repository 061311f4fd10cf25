// CXL host model: memory, directory, GO and data answers, snoops and the D2H checks.
module cxb_tb_host
  import cxb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         cxl_d2h_req_valid,
  output logic         cxl_d2h_req_ready,
  input  logic [4:0]   cxl_d2h_req_opcode,
  input  logic [11:0]  cxl_d2h_req_cqid,
  input  logic [45:0]  cxl_d2h_req_address,
  input  logic         cxl_d2h_rsp_valid,
  output logic         cxl_d2h_rsp_ready,
  input  logic [4:0]   cxl_d2h_rsp_opcode,
  input  logic [11:0]  cxl_d2h_rsp_uqid,
  input  logic         cxl_d2h_data_valid,
  output logic         cxl_d2h_data_ready,
  input  logic [11:0]  cxl_d2h_data_uqid,
  input  logic         cxl_d2h_data_chunk,
  input  logic         cxl_d2h_data_bogus,
  input  logic         cxl_d2h_data_poison,
  input  logic [255:0] cxl_d2h_data_data,
  output logic         cxl_h2d_req_valid,
  input  logic         cxl_h2d_req_ready,
  output logic [2:0]   cxl_h2d_req_opcode,
  output logic [45:0]  cxl_h2d_req_address,
  output logic [11:0]  cxl_h2d_req_uqid,
  output logic         cxl_h2d_rsp_valid,
  input  logic         cxl_h2d_rsp_ready,
  output logic [3:0]   cxl_h2d_rsp_opcode,
  output logic [11:0]  cxl_h2d_rsp_rspdata,
  output logic [11:0]  cxl_h2d_rsp_cqid,
  output logic         cxl_h2d_data_valid,
  input  logic         cxl_h2d_data_ready,
  output logic [11:0]  cxl_h2d_data_cqid,
  output logic         cxl_h2d_data_chunk,
  output logic         cxl_h2d_data_goerr,
  output logic         cxl_h2d_data_poison,
  output logic [255:0] cxl_h2d_data_data
);

  // CONTROLS
  int round_trip = 20;
  int ready_percent = 100;
  bit directed = 0;
  int shared_grant_percent = 50;
  int modified_grant_percent = 20;
  int invalid_grant_percent = 0;
  int data_first_percent = 0;
  int go_err_percent = 0;
  int goerr_percent = 0;
  int poison_percent = 0;
  int snoop_after_go_percent = 0;
  int snoop_after_go_gap = 1;
  int store_percent = 0;
  int chunk_swap_percent = 0;
  int data_lag = 0;                 // cycles that read data follows its GO
  longint unsigned ready_check_from = 0;
  int flip_delay = 20;
  logic [3:0] flip_answer = GO_E;

  // DIRECTED ANSWERS
  answer_t answers [line_t][$];

  follow_t follow_snoops [line_t][$];

  // SCHEDULE
  localparam int WHEEL = 4096;
  typedef struct {
    int kind;
    int id;
    logic [3:0] go;
    logic [11:0] uqid;
    logic [2:0] op;
    line_t line;
    logic [11:0] cqid;
    logic [255:0] data;
    logic chunk;
    logic goerr;
    logic poison;
    bit held;
  } action_t;
  localparam int ACT_ANSWER = 0;
  localparam int ACT_GO = 1;
  localparam int ACT_SNOOP = 2;
  localparam int ACT_RAW_RSP = 3;
  localparam int ACT_RAW_DATA = 4;
  localparam int ACT_FLIP = 5;
  localparam int ACT_HELD = 6;
  localparam int ACT_DATA = 7;
  action_t wheel [WHEEL][$];
  int deferred [line_t][$];
  answer_t chosen [int];

  typedef struct {
    logic [3:0] opcode;
    logic [11:0] rspdata;
    logic [11:0] cqid;
    int id;
    line_t line;
    bit held;
  } rsp_item_t;
  rsp_item_t rsp_queue [$];

  typedef struct {
    logic [11:0] cqid;
    logic chunk;
    logic goerr;
    logic poison;
    logic [255:0] data;
    bit counted;
    bit held;
  } data_beat_t;
  data_beat_t data_queue [$];

  typedef struct {
    logic [2:0] op;
    line_t line;
    logic [11:0] uqid;
    int deadline;
  } snoop_item_t;
  snoop_item_t snoop_queue [$];

  bit uqid_busy [4096];
  int next_uqid;
  int pull_open [line_t];
  int snoops_queued [line_t];
  int go_scheduled [line_t];
  int after_pull [line_t][$];

  // D2H PORT STATE
  logic req_held;
  logic [62:0] req_fields;
  longint unsigned req_since;
  logic rsp_held;
  logic [16:0] rsp_fields;
  logic data_held;
  logic [270:0] data_fields;
  logic d2h_req_ready_now;
  logic d2h_rsp_ready_now;
  logic d2h_data_ready_now;
  longint unsigned h2d_beats_sent;

  initial begin
    cxl_d2h_req_ready = 0;
    cxl_d2h_rsp_ready = 0;
    cxl_d2h_data_ready = 0;
    cxl_h2d_req_valid = 0;
    cxl_h2d_req_opcode = '0;
    cxl_h2d_req_address = '0;
    cxl_h2d_req_uqid = '0;
    cxl_h2d_rsp_valid = 0;
    cxl_h2d_rsp_opcode = '0;
    cxl_h2d_rsp_rspdata = '0;
    cxl_h2d_rsp_cqid = '0;
    cxl_h2d_data_valid = 0;
    cxl_h2d_data_cqid = '0;
    cxl_h2d_data_chunk = 0;
    cxl_h2d_data_goerr = 0;
    cxl_h2d_data_poison = 0;
    cxl_h2d_data_data = '0;
    req_held = 0;
    rsp_held = 0;
    data_held = 0;
    req_since = 0;
    next_uqid = 1;
    h2d_beats_sent = 0;
    for (int uqid = 0; uqid < 4096; uqid++) uqid_busy[uqid] = 0;
  end

  // INTERFACE

  function automatic logic [11:0] take_uqid();
    for (int step = 0; step < 4096; step++) begin
      int uqid;
      uqid = (next_uqid + step) % 4096;
      if (!uqid_busy[uqid]) begin
        uqid_busy[uqid] = 1;
        next_uqid = (uqid + 1) % 4096;
        return 12'(uqid);
      end
    end
    fail("host ran out of UQIDs");
    return 12'h0;
  endfunction

  function automatic void schedule(int delay, action_t action);
    if (delay < 1) delay = 1;
    if (delay >= WHEEL) begin
      fail("host delay beyond its schedule");
      delay = WHEEL - 1;
    end
    wheel[int'((cycle + longint'(delay)) % WHEEL)].push_back(action);
  endfunction

  function automatic void send_snoop(logic [2:0] op, line_t line);
    snoop_item_t item;
    item.op = op;
    item.line = line;
    item.uqid = take_uqid();
    item.deadline = 0;
    snoop_queue.push_back(item);
    if (!snoops_queued.exists(line)) snoops_queued[line] = 0;
    snoops_queued[line]++;
  endfunction

  function automatic void send_snoop_uqid(logic [2:0] op, line_t line, logic [11:0] uqid,
                                        int deadline = 0);
    snoop_item_t item;
    item.op = op;
    item.line = line;
    item.uqid = uqid;
    item.deadline = deadline;
    uqid_busy[uqid] = 1;
    snoop_queue.push_back(item);
    if (!snoops_queued.exists(line)) snoops_queued[line] = 0;
    snoops_queued[line]++;
  endfunction

  function automatic bit snoop_pending(line_t line);
    return host_snoop_open(line) || (snoops_queued.exists(line) && snoops_queued[line] > 0);
  endfunction

  function automatic int snoops_waiting();
    return snoop_queue.size();
  endfunction

  function automatic bit idle();
    return rsp_queue.size() == 0 && data_queue.size() == 0 && snoop_queue.size() == 0 &&
           deferred.size() == 0 && after_pull.size() == 0 && !req_held && !rsp_held && !data_held;
  endfunction

  function automatic void raw_response(int delay, logic [3:0] opcode, logic [11:0] rspdata,
                                       logic [11:0] cqid);
    action_t action;
    action = '{default: '0};
    action.kind = ACT_RAW_RSP;
    action.go = opcode;
    action.uqid = rspdata;
    action.cqid = cqid;
    schedule(delay, action);
  endfunction

  function automatic void raw_data(int delay, logic [11:0] cqid, logic chunk, logic goerr,
                                   logic poison, logic [255:0] data);
    action_t action;
    action = '{default: '0};
    action.kind = ACT_RAW_DATA;
    action.cqid = cqid;
    action.chunk = chunk;
    action.goerr = goerr;
    action.poison = poison;
    action.data = data;
    schedule(delay, action);
  endfunction

  // The link layer still delivers the H2D messages of requests sent before a
  // core reset, once the slice raises its ready signals again. They keep their
  // times and count as drops when they are transferred.
  function automatic void abandon();
    for (int slot = 0; slot < WHEEL; slot++) begin
      action_t kept [$];
      for (int index = 0; index < wheel[slot].size(); index++) begin
        action_t action;
        action = wheel[slot][index];
        case (action.kind)
          ACT_ANSWER: begin
            action.kind = ACT_HELD;
            kept.push_back(action);
          end
          ACT_GO, ACT_FLIP: begin
            if (action.kind == ACT_GO) action.cqid = requests[action.id].cqid;
            action.kind = ACT_RAW_RSP;
            action.uqid = {8'h00, action.go};
            action.go = H2D_GO;
            action.held = 1;
            kept.push_back(action);
          end
          ACT_RAW_RSP, ACT_RAW_DATA: kept.push_back(action);
          default: ;
        endcase
      end
      wheel[slot] = kept;
    end
    foreach (deferred[line]) begin
      int waiting [$];
      waiting = deferred[line];
      foreach (waiting[index]) begin
        action_t action;
        action = '{default: '0};
        action.kind = ACT_HELD;
        action.id = waiting[index];
        schedule(1, action);
      end
    end
    foreach (rsp_queue[index])
      if (rsp_queue[index].id != -1) begin
        rsp_queue[index].id = -1;
        rsp_queue[index].held = 1;
      end
    foreach (data_queue[index])
      if (data_queue[index].counted) begin
        data_queue[index].counted = 0;
        data_queue[index].held = 1;
      end
    snoop_queue.delete();
    deferred.delete();
    pull_open.delete();
    snoops_queued.delete();
    go_scheduled.delete();
    after_pull.delete();
    for (int uqid = 0; uqid < 4096; uqid++) uqid_busy[uqid] = 0;
    req_held = 0;
    rsp_held = 0;
    data_held = 0;
  endfunction

  function automatic void push_held(logic [3:0] opcode, logic [11:0] rspdata, logic [11:0] cqid);
    rsp_item_t item;
    item.opcode = opcode;
    item.rspdata = rspdata;
    item.cqid = cqid;
    item.id = -1;
    item.line = '0;
    item.held = 1;
    rsp_queue.push_back(item);
  endfunction

  function automatic void push_held_data(logic [11:0] cqid);
    for (int chunk = 0; chunk < 2; chunk++) begin
      data_beat_t beat;
      beat.cqid = cqid;
      beat.chunk = 1'(chunk);
      beat.goerr = 0;
      beat.poison = 0;
      beat.data = make_value(longint'(cqid) + 64'(chunk))[255:0];
      beat.counted = 0;
      beat.held = 1;
      data_queue.push_back(beat);
    end
  endfunction

  function automatic void answer_held(int id);
    request_t record;
    logic [3:0] go;
    record = requests[id];
    go = chosen.exists(id) && chosen[id].go != GO_NONE ? chosen[id].go : GO_E;
    case (record.kind)
      KIND_READ: begin
        push_held(H2D_GO, {8'h00, go}, record.cqid);
        push_held_data(record.cqid);
      end
      KIND_READONCE: push_held_data(record.cqid);
      KIND_WRITEBACK: push_held(H2D_GO_WRITEPULL, 12'hFFF, record.cqid);
      KIND_EVICT: push_held(H2D_GO, {8'h00, GO_I}, record.cqid);
      KIND_DEVREAD: push_held(H2D_GO, {8'h00, GO_E}, record.cqid);
      default: ;
    endcase
  endfunction

  // SEQUENCER LINES

  function automatic void answer_flip_line(line_t line, logic [11:0] cqid);
    action_t action;
    action = '{default: '0};
    action.kind = ACT_FLIP;
    action.line = line;
    action.cqid = cqid;
    action.go = flip_answer;
    if (directed && answers.exists(line) && answers[line].size() > 0) begin
      answer_t answer;
      answer = answers[line].pop_front();
      action.go = answer.go;
      schedule(answer.delay, action);
    end else begin
      if ((directed ? flip_delay : round_trip) > flip_round_trip)
        flip_round_trip = directed ? flip_delay : round_trip;
      schedule(directed ? flip_delay : round_trip, action);
    end
  endfunction

  // ANSWERS

  function automatic answer_t pick_answer(int id);
    answer_t answer;
    request_t record;
    record = requests[id];
    answer = '{default: '0};
    answer.delay = round_trip;
    answer.go = GO_NONE;
    if (directed) begin
      if (!answers.exists(record.line) || answers[record.line].size() == 0) begin
        fail($sformatf("no host answer given for line %s", line_name(record.line)));
        answer.go = GO_E;
        return answer;
      end
      answer = answers[record.line].pop_front();
      return answer;
    end
    case (record.kind)
      KIND_READ: begin
        directory_t directory;
        directory = directory_of(record.line);
        if (record.op == READ_UNIQUE) begin
          answer.go = $urandom_range(99) < modified_grant_percent ? GO_M : GO_E;
        end else if (directory == DIR_E || directory == DIR_M) begin
          answer.go = GO_E;
        end else if ($urandom_range(99) < invalid_grant_percent) begin
          answer.go = GO_I;
        end else if ($urandom_range(99) < shared_grant_percent || directory == DIR_S) begin
          answer.go = GO_S;
        end else begin
          answer.go = $urandom_range(99) < modified_grant_percent ? GO_M : GO_E;
        end
        if ($urandom_range(99) < go_err_percent) answer.go = GO_ERR;
      end
      KIND_EVICT: answer.go = GO_I;
      KIND_DEVREAD: answer.go = $urandom_range(99) < modified_grant_percent ? GO_M : GO_E;
      default: answer.go = GO_NONE;
    endcase
    if (record.kind == KIND_READ || record.kind == KIND_READONCE) begin
      if ($urandom_range(99) < data_first_percent) answer.data_first = 1 + $urandom_range(11);
      if ($urandom_range(99) < goerr_percent) answer.goerr = 2'b11;
      if ($urandom_range(99) < poison_percent) answer.poison = 2'($urandom_range(1, 3));
    end
    return answer;
  endfunction

  function automatic void push_data(int id, logic [511:0] value, answer_t answer);
    logic first;
    first = $urandom_range(99) < chunk_swap_percent;
    for (int index = 0; index < 2; index++) begin
      data_beat_t beat;
      int chunk;
      chunk = first ? 1 - index : index;
      beat.cqid = requests[id].cqid;
      beat.chunk = 1'(chunk);
      beat.goerr = answer.goerr[chunk];
      beat.poison = answer.poison[chunk];
      beat.data = value[256*chunk +: 256];
      beat.counted = 1;
      beat.held = 0;
      data_queue.push_back(beat);
    end
  endfunction

  function automatic void push_go(int id, logic [3:0] opcode, logic [11:0] rspdata);
    rsp_item_t item;
    item.opcode = opcode;
    item.rspdata = rspdata;
    item.cqid = requests[id].cqid;
    item.id = id;
    item.line = requests[id].line;
    item.held = 0;
    rsp_queue.push_back(item);
  endfunction

  function automatic void set_read_expectation(int id, logic [3:0] go, answer_t answer,
                                               logic [511:0] value);
    bit error;
    logic [2:0] resp;
    error = go == GO_ERR || answer.goerr != 2'b00;
    case (go)
      GO_S: resp = RESP_SC;
      GO_E: resp = RESP_UC;
      GO_M: resp = RESP_UD_PD;
      default: resp = RESP_I;
    endcase
    requests[id].expect_known = 1;
    requests[id].resp_expected = error ? RESP_I : resp;
    requests[id].resperr_expected = error ? RESPERR_DERR : RESPERR_OK;
    for (int chunk = 0; chunk < 2; chunk++)
      requests[id].poison_expected[4*chunk +: 4] = error || answer.poison[chunk] ? 4'hF : 4'h0;
    requests[id].data_expected = value;
    if (go == GO_ERR) count_go_err++;
    count_goerr_beats += longint'(answer.goerr[0]) + longint'(answer.goerr[1]);
  endfunction

  function automatic void answer_request(int id);
    request_t record;
    answer_t answer;
    logic [511:0] value;
    action_t action;
    record = requests[id];
    if (record.done || record.abandoned) return;
    if (host_snoop_open(record.line)) begin
      deferred[record.line].push_back(id);
      return;
    end
    answer = chosen[id];
    case (record.kind)
      KIND_READ, KIND_READONCE: begin
        value = memory_of(record.line);
        if (pull_open.exists(record.line) && pull_open[record.line] > 0)
          fail($sformatf("host answers a read of line %s while the pulled copy-back of that line is still open",
                         line_name(record.line)));
        if (!device_dirty(record.line) && !lost_line.exists(record.line) &&
            value != golden_of(record.line))
          fail($sformatf("host memory of line %s is stale when the device reads it",
                         line_name(record.line)));
        if (record.kind == KIND_READ) begin
          directory_t grant;
          grant = answer.go == GO_S ? DIR_S : answer.go == GO_E ? DIR_E :
                  answer.go == GO_M ? DIR_M : DIR_I;
          if (grant > directory_of(record.line)) host_directory[record.line] = grant;
          set_read_expectation(id, answer.go, answer, value);
          if (answer.data_first > 0) begin
            push_data(id, value, answer);
            action = '{default: '0};
            action.kind = ACT_GO;
            action.id = id;
            action.go = answer.go;
            schedule(answer.data_first, action);
            if (!go_scheduled.exists(record.line)) go_scheduled[record.line] = 0;
            go_scheduled[record.line]++;
          end else if (data_lag > 0) begin
            push_go(id, H2D_GO, {8'h00, answer.go});
            action = '{default: '0};
            action.kind = ACT_DATA;
            action.id = id;
            schedule(data_lag, action);
          end else begin
            push_go(id, H2D_GO, {8'h00, answer.go});
            push_data(id, value, answer);
          end
        end else begin
          set_read_expectation(id, GO_NONE, answer, value);
          requests[id].answered = 1;
          push_data(id, value, answer);
        end
      end
      KIND_WRITEBACK: begin
        logic [11:0] uqid;
        uqid = directed ? answer.uqid : take_uqid();
        uqid_busy[uqid] = 1;
        requests[id].uqid = uqid;
        requests[id].expect_known = 1;
        request_by_pull[uqid] = id;
        if (!pull_open.exists(record.line)) pull_open[record.line] = 0;
        pull_open[record.line]++;
        push_go(id, H2D_GO_WRITEPULL, uqid);
      end
      KIND_EVICT: begin
        if (directory_of(record.line) != DIR_I && !device_holds(record.line))
          host_directory[record.line] = DIR_I;
        requests[id].expect_known = 1;
        push_go(id, H2D_GO, {8'h00, GO_I});
      end
      KIND_DEVREAD: begin
        requests[id].expect_known = 1;
        push_go(id, H2D_GO, {8'h00, answer.go == GO_M ? GO_M : GO_E});
      end
      default: fail("host answers a request that needs no answer");
    endcase
  endfunction

  function automatic void release_deferred(line_t line);
    int waiting [$];
    if (!deferred.exists(line)) return;
    waiting = deferred[line];
    deferred.delete(line);
    foreach (waiting[index]) answer_request(waiting[index]);
  endfunction

  // A GO decided before a snoop to its line goes out first, so that the host
  // never has a GO and a snoop to one line cross in the same cycle.
  function automatic bit go_waiting(line_t line);
    if (go_scheduled.exists(line) && go_scheduled[line] > 0) return 1;
    foreach (rsp_queue[index])
      if (rsp_queue[index].id != -1 && rsp_queue[index].line == line) return 1;
    return 0;
  endfunction

  function automatic void note_held_delivered();
    count_drops++;
    if (cycle >= quiet_until)
      fail("bench error: an H2D message from before the core reset reached the slice after the quiet period");
  endfunction

  // D2H TRANSFERS

  function automatic void on_d2h_request(logic [4:0] opcode, logic [11:0] cqid, line_t line);
    int id;
    observe($sformatf("d2h_req %012h %02h", line, opcode));
    if (cycle < quiet_until)
      fail($sformatf("D2H request for line %s %0d cycles before the quiet period after the core reset ends",
                     line_name(line), quiet_until - cycle));
    if (cqid[11:9] != 3'b000) fail($sformatf("CQID %03h has bits 11:9 set", cqid));
    if (cqid[8:2] != line[8:2])
      fail($sformatf("CQID %03h for line %s does not carry its set index", cqid, line_name(line)));
    if (request_by_cqid.exists(cqid))
      fail($sformatf("CQID %03h reused while line %s still holds it", cqid,
                     line_name(requests[request_by_cqid[cqid]].line)));
    if (flip_by_cqid.exists(cqid))
      fail($sformatf("CQID %03h reused while sequencer line %s still holds it", cqid,
                     line_name(flip_by_cqid[cqid])));
    if (!pending_d2h.exists(line) || pending_d2h[line].size() == 0) begin
      if (opcode == RD_OWN_NO_DATA && (flip_entry.exists(line) || active_entry.exists(line)) &&
          is_devmem({line, 6'h0})) begin
        fail($sformatf("second D2H request for line %s while its earlier entry has not retired",
                       line_name(line)));
        return;
      end
      if (opcode == RD_OWN_NO_DATA && flip_line_allowed(line, cqid)) begin
        answer_flip_line(line, cqid);
        return;
      end
      fail($sformatf("D2H request opcode %02h for line %s, which has no CHI request waiting", opcode,
                     line_name(line)));
      return;
    end
    id = pending_d2h[line][0];
    if (opcode != requests[id].d2h_op) begin
      int later;
      later = -1;
      foreach (pending_d2h[line][index])
        if (later < 0 && requests[pending_d2h[line][index]].d2h_op == opcode) later = index;
      if (later > 0) begin
        fail($sformatf("line %s: D2H opcode %02h serves a later request before the one that arrived at cycle %0d",
                       line_name(line), opcode, requests[id].port_cycle));
        id = pending_d2h[line][later];
        pending_d2h[line].delete(later);
      end else begin
        fail($sformatf("CHI opcode %02h for line %s went out as D2H opcode %02h, expected %02h",
                       requests[id].op, line_name(line), opcode, requests[id].d2h_op));
        void'(pending_d2h[line].pop_front());
      end
    end else begin
      void'(pending_d2h[line].pop_front());
    end
    if (pending_d2h[line].size() == 0) pending_d2h.delete(line);
    if (active_entry.exists(line) || flip_entry.exists(line))
      fail($sformatf("second D2H request for line %s while its earlier entry has not retired",
                     line_name(line)));
    // A request that arrives after a snoop of its line waits for the snoop's
    // answer. A snoop that reached the mesh with the uncontended latency
    // decided no later than any request that arrived in its cycle or after.
    if (line_snoop_last.exists(line)) begin
      snoop_t snoop;
      snoop = snoops[line_snoop_last[line]];
      if (!snoop.abandoned && requests[id].port_cycle > snoop.txsnp_cycle &&
          (snoop.answer_cycle == 0 || snoop.answer_cycle >= cycle))
        fail($sformatf("request for line %s went to the host while a snoop held the line",
                       line_name(line)));
      else if (!snoop.abandoned && snoop.txsnp_cycle == snoop.h2d_cycle + UNCONTENDED_LATENCY &&
               requests[id].port_cycle >= snoop.h2d_cycle &&
               (snoop.answer_cycle == 0 || snoop.answer_cycle >= cycle))
        fail($sformatf("request for line %s arrived %0d cycles after a snoop of the line and went to the host before the snoop's answer",
                       line_name(line), requests[id].port_cycle - snoop.h2d_cycle));
    end
    if (capture) case_cqid[line] = cqid;
    requests[id].d2h_seen = 1;
    requests[id].d2h_cycle = cycle;
    requests[id].cqid = cqid;
    if (requests[id].kind == KIND_DEVREAD) note_device_read_sent(line);
    request_by_cqid[cqid] = id;
    active_entry[line] = id;
    if (measure_latency && int'(req_since - requests[id].port_cycle) > max_req_latency)
      max_req_latency = int'(req_since - requests[id].port_cycle);
    chosen[id] = pick_answer(id);
    begin
      action_t action;
      action = '{default: '0};
      action.kind = ACT_ANSWER;
      action.id = id;
      schedule(chosen[id].delay, action);
    end
  endfunction

  // A snoop answered while a pull of its line is open completes after the
  // pulled data, which is older than any data of the snoop.
  function automatic void complete_snoop(int id);
    snoop_t record;
    line_t line;
    record = snoops[id];
    line = record.line;
    if (pull_open.exists(line) && pull_open[line] > 0) begin
      after_pull[line].push_back(id);
      return;
    end
    case (record.rsp_expected)
      RSP_IHITI, RSP_IHITSE, RSP_IFWDM: host_directory[line] = DIR_I;
      RSP_SHITSE, RSP_SFWDM: host_directory[line] = DIR_S;
      default: ;
    endcase
    if (record.data_expected) host_memory[line] = record.value_expected;
    uqid_busy[record.uqid] = 0;
    finish_snoop(id);
    check_line(line, "snoop response");
    if (!device_dirty(line) && !lost_line.exists(line) && record.op != SNP_CUR &&
        memory_of(line) != golden_of(line))
      fail($sformatf("host memory of line %s is stale after the snoop", line_name(line)));
    if (record.op == SNP_INV && store_percent > 0 && $urandom_range(99) < store_percent &&
        !device_holds(line) && !lost_line.exists(line) &&
        !(pull_open.exists(line) && pull_open[line] > 0) && !host_snoop_open(line))
      host_store(line, {$urandom(), $urandom()});
    if (!host_snoop_open(line)) release_deferred(line);
  endfunction

  function automatic void on_d2h_response(logic [4:0] opcode, logic [11:0] uqid);
    int id;
    observe($sformatf("d2h_rsp %03h %02h", uqid, opcode));
    if (!snoop_by_uqid.exists(uqid)) begin
      fail($sformatf("D2H response %02h for UQID %03h, which has no snoop open", opcode, uqid));
      return;
    end
    id = snoop_by_uqid[uqid];
    if (!snoops[id].answered) begin
      fail($sformatf("D2H response for UQID %03h before the mesh answered", uqid));
      return;
    end
    if (snoops[id].response_seen) fail($sformatf("second D2H response for UQID %03h", uqid));
    if (opcode != snoops[id].rsp_expected)
      fail($sformatf("snoop UQID %03h answered %02h, expected %02h", uqid, opcode,
                     snoops[id].rsp_expected));
    snoops[id].response_seen = 1;
    if (!snoops[id].data_expected || snoops[id].data_seen == 2'b11) complete_snoop(id);
  endfunction

  function automatic void on_d2h_data(logic [11:0] uqid, logic chunk, logic bogus, logic poison,
                                      logic [255:0] data);
    observe($sformatf("d2h_data %03h %01h %01h %01h %064h", uqid, chunk, bogus, poison, data));
    count_d2h_beats++;
    if (snoop_by_uqid.exists(uqid)) begin
      int id;
      id = snoop_by_uqid[uqid];
      if (poison != |snoops[id].poison_sent[4*chunk +: 4])
        fail($sformatf("D2H data chunk %0d of UQID %03h: poison %0d, CHI Poison %04b", chunk, uqid,
                       poison, snoops[id].poison_sent[4*chunk +: 4]));
      if (!snoops[id].answered || !snoops[id].data_expected) begin
        fail($sformatf("D2H data for snoop UQID %03h that carries no data", uqid));
        return;
      end
      if (snoops[id].data_seen[chunk]) fail($sformatf("D2H data chunk %0d of UQID %03h twice", chunk, uqid));
      if (bogus) fail($sformatf("snoop data for UQID %03h marked bogus", uqid));
      if (data != snoops[id].value_expected[256*chunk +: 256])
        fail($sformatf("snoop data chunk %0d for UQID %03h is wrong", chunk, uqid));
      snoops[id].data_seen[chunk] = 1;
      if (snoops[id].data_seen == 2'b11 && snoops[id].response_seen) complete_snoop(id);
      return;
    end
    if (request_by_pull.exists(uqid)) begin
      int id;
      request_t record;
      id = request_by_pull[uqid];
      record = requests[id];
      if (!record.copyback_sent) begin
        fail($sformatf("D2H data for GO_WritePull UQID %03h before the copy-back", uqid));
        return;
      end
      if (record.d2h_beats[chunk]) fail($sformatf("D2H data chunk %0d of UQID %03h twice", chunk, uqid));
      if (poison != |record.copyback_poison[4*chunk +: 4])
        fail($sformatf("writeback chunk %0d of line %s: poison %0d, CHI Poison %04b", chunk,
                       line_name(record.line), poison, record.copyback_poison[4*chunk +: 4]));
      if (bogus != (record.copyback_state == CACHE_I))
        fail($sformatf("writeback of line %s: bogus %0d after copy-back state %s",
                       line_name(record.line), bogus, record.copyback_state.name()));
      else if (!bogus && data != record.copyback_value[256*chunk +: 256])
        fail($sformatf("writeback chunk %0d of line %s carries wrong data", chunk,
                       line_name(record.line)));
      requests[id].d2h_beats[chunk] = 1;
      if (requests[id].d2h_beats != 2'b11) return;
      if (!bogus) host_memory[record.line] = record.copyback_value;
      if (!device_holds(record.line)) host_directory[record.line] = DIR_I;
      request_by_pull.delete(uqid);
      uqid_busy[uqid] = 0;
      pull_open[record.line]--;
      retire_request(id);
      finish_request(id);
      if (pull_open[record.line] == 0 && after_pull.exists(record.line)) begin
        int waiting [$];
        waiting = after_pull[record.line];
        after_pull.delete(record.line);
        foreach (waiting[index]) complete_snoop(waiting[index]);
      end
      if (!device_dirty(record.line) && !lost_line.exists(record.line) &&
          memory_of(record.line) != golden_of(record.line))
        fail($sformatf("host memory of line %s is stale after its writeback",
                       line_name(record.line)));
      return;
    end
    fail($sformatf("D2H data for UQID %03h, which is neither a snoop nor a GO_WritePull", uqid));
  endfunction

  // CYCLE

  // The host looks at the ports an eighth of a period after the mesh, so that
  // a retire that the mesh sees in a cycle counts before a D2H request of the
  // same cycle.
  always @(negedge clk) begin
    logic req_valid;
    logic rsp_valid;
    logic data_valid;
    logic [62:0] req_now;
    logic [16:0] rsp_now;
    logic [270:0] data_now;
    logic h2d_req_ready;
    logic h2d_rsp_ready;
    logic h2d_data_ready;
    int slot;
    action_t due [$];

    #(period_ns / 8.0);
    req_valid = cxl_d2h_req_valid;
    rsp_valid = cxl_d2h_rsp_valid;
    data_valid = cxl_d2h_data_valid;
    req_now = {cxl_d2h_req_opcode, cxl_d2h_req_cqid, cxl_d2h_req_address};
    rsp_now = {cxl_d2h_rsp_opcode, cxl_d2h_rsp_uqid};
    data_now = {cxl_d2h_data_uqid, cxl_d2h_data_chunk, cxl_d2h_data_bogus, cxl_d2h_data_poison,
                cxl_d2h_data_data};
    h2d_req_ready = cxl_h2d_req_ready;
    h2d_rsp_ready = cxl_h2d_rsp_ready;
    h2d_data_ready = cxl_h2d_data_ready;

    // READY RULES
    if (reset_settled() && (h2d_req_ready || h2d_rsp_ready || h2d_data_ready))
      fail("a CXL ready is high while the core is in reset");
    if (!core_in_reset && ready_check_from != 0 && cycle >= ready_check_from && !h2d_rsp_ready)
      fail("cxl_h2d_rsp_ready is low outside a core reset");

    // a valid that was not taken must stay with the same fields
    if (!core_in_reset) begin
      if (req_held && (!req_valid || req_now != req_fields)) fail("D2H request changed before its transfer");
      if (rsp_held && (!rsp_valid || rsp_now != rsp_fields)) fail("D2H response changed before its transfer");
      if (data_held && (!data_valid || data_now != data_fields)) fail("D2H data changed before its transfer");
    end
    if (reset_settled() && (req_valid || rsp_valid || data_valid))
      fail("D2H valid while the core is in reset");

    // D2H
    d2h_req_ready_now = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    d2h_rsp_ready_now = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    d2h_data_ready_now = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    if (req_valid && !req_held) req_since = cycle;
    if (req_valid && d2h_req_ready_now && !core_in_reset) begin
      on_d2h_request(cxl_d2h_req_opcode, cxl_d2h_req_cqid, cxl_d2h_req_address);
      req_held = 0;
    end else begin
      req_held = req_valid && !core_in_reset;
      req_fields = req_now;
    end
    if (rsp_valid && d2h_rsp_ready_now && !core_in_reset) begin
      on_d2h_response(cxl_d2h_rsp_opcode, cxl_d2h_rsp_uqid);
      rsp_held = 0;
    end else begin
      rsp_held = rsp_valid && !core_in_reset;
      rsp_fields = rsp_now;
    end
    if (data_valid && d2h_data_ready_now && !core_in_reset) begin
      on_d2h_data(cxl_d2h_data_uqid, cxl_d2h_data_chunk, cxl_d2h_data_bogus, cxl_d2h_data_poison,
                  cxl_d2h_data_data);
      data_held = 0;
    end else begin
      data_held = data_valid && !core_in_reset;
      data_fields = data_now;
    end

    // SCHEDULED ACTIONS
    slot = int'(cycle % WHEEL);
    due = wheel[slot];
    wheel[slot].delete();
    foreach (due[index]) begin
      action_t action;
      action = due[index];
      case (action.kind)
        ACT_ANSWER: answer_request(action.id);
        ACT_GO: begin
          go_scheduled[requests[action.id].line]--;
          if (!requests[action.id].done && !requests[action.id].abandoned)
            push_go(action.id, H2D_GO, {8'h00, action.go});
        end
        ACT_SNOOP: send_snoop_uqid(action.op, action.line, action.uqid);
        ACT_RAW_RSP: begin
          rsp_item_t item;
          item.opcode = action.go;
          item.rspdata = action.uqid;
          item.cqid = action.cqid;
          item.id = -1;
          item.line = '0;
          item.held = action.held;
          rsp_queue.push_back(item);
        end
        ACT_RAW_DATA: begin
          data_beat_t beat;
          beat.cqid = action.cqid;
          beat.chunk = action.chunk;
          beat.goerr = action.goerr;
          beat.poison = action.poison;
          beat.data = action.data;
          beat.counted = 0;
          beat.held = action.held;
          data_queue.push_back(beat);
        end
        ACT_HELD: answer_held(action.id);
        ACT_DATA: push_data(action.id, requests[action.id].data_expected, chosen[action.id]);
        ACT_FLIP: begin
          if (host_snoop_open(action.line)) begin
            schedule(4, action);
          end else begin
            rsp_item_t item;
            item.opcode = H2D_GO;
            item.rspdata = {8'h00, action.go};
            item.cqid = action.cqid;
            item.id = -2;
            item.line = action.line;
            item.held = 0;
            rsp_queue.push_back(item);
          end
        end
        default: ;
      endcase
    end

    // H2D SNOOPS
    cxl_h2d_req_valid = 0;
    if (snoop_queue.size() > 0 && !core_in_reset && !go_waiting(snoop_queue[0].line)) begin
      snoop_item_t item;
      item = snoop_queue[0];
      cxl_h2d_req_valid = 1;
      cxl_h2d_req_opcode = item.op;
      cxl_h2d_req_address = item.line;
      cxl_h2d_req_uqid = item.uqid;
      if (h2d_req_ready) begin
        void'(snoop_queue.pop_front());
        snoops_queued[item.line]--;
        begin
          int id;
          id = add_snoop(item.op, item.line, item.uqid);
          if (item.deadline > 0) begin
            snoops[id].deadline = item.deadline;
            deadline_snoops.push_back(id);
          end
        end
        count_snoops++;
      end
    end

    // H2D RESPONSES
    cxl_h2d_rsp_valid = 0;
    if (rsp_queue.size() > 0 && !core_in_reset) begin
      rsp_item_t item;
      item = rsp_queue[0];
      begin
        cxl_h2d_rsp_valid = 1;
        cxl_h2d_rsp_opcode = item.opcode;
        cxl_h2d_rsp_rspdata = item.rspdata;
        cxl_h2d_rsp_cqid = item.cqid;
        if (h2d_rsp_ready) begin
          void'(rsp_queue.pop_front());
          if (item.held) note_held_delivered();
          if (item.id == -2) flip_go(item.cqid, item.rspdata[3:0]);
          if (item.id >= 0) begin
            requests[item.id].answered = 1;
            requests[item.id].go_cycle = cycle;
            if (item.opcode == H2D_GO && requests[item.id].kind == KIND_READ) begin
              line_t line;
              line = requests[item.id].line;
              if (follow_snoops.exists(line) && follow_snoops[line].size() > 0) begin
                follow_t follow;
                action_t action;
                follow = follow_snoops[line].pop_front();
                action = '{default: '0};
                action.kind = ACT_SNOOP;
                action.op = follow.op;
                action.line = line;
                action.uqid = follow.uqid;
                schedule(follow.gap, action);
              end else if (snoop_after_go_percent > 0 && $urandom_range(99) < snoop_after_go_percent &&
                           !snoop_pending(line)) begin
                action_t action;
                action = '{default: '0};
                action.kind = ACT_SNOOP;
                action.op = 3'($urandom_range(1, 3));
                action.line = line;
                action.uqid = take_uqid();
                schedule(snoop_after_go_gap, action);
              end
            end
          end
        end
      end
    end

    // H2D DATA
    cxl_h2d_data_valid = 0;
    if (data_queue.size() > 0 && !core_in_reset) begin
      data_beat_t beat;
      beat = data_queue[0];
      cxl_h2d_data_valid = 1;
      cxl_h2d_data_cqid = beat.cqid;
      cxl_h2d_data_chunk = beat.chunk;
      cxl_h2d_data_goerr = beat.goerr;
      cxl_h2d_data_poison = beat.poison;
      cxl_h2d_data_data = beat.data;
      if (h2d_data_ready) begin
        void'(data_queue.pop_front());
        if (beat.held) note_held_delivered();
        if (beat.counted) count_h2d_beats++;
        h2d_beats_sent++;
      end
    end

    cxl_d2h_req_ready = d2h_req_ready_now;
    cxl_d2h_rsp_ready = d2h_rsp_ready_now;
    cxl_d2h_data_ready = d2h_data_ready_now;
  end

endmodule
