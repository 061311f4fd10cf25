// Shared state, encodings and checks of the Anole-CXB testbench.
package cxb_tb_pkg;

  // CHI OPCODES
  localparam logic [5:0] REQ_LCRDRETURN = 6'h00;
  localparam logic [5:0] READ_SHARED = 6'h01;
  localparam logic [5:0] READ_ONCE = 6'h03;
  localparam logic [5:0] READ_UNIQUE = 6'h07;
  localparam logic [5:0] EVICT = 6'h0D;
  localparam logic [5:0] WRITE_BACK_FULL = 6'h1B;

  localparam logic [4:0] RSP_LCRDRETURN = 5'h0;
  localparam logic [4:0] RSP_SNPRESP = 5'h1;
  localparam logic [4:0] RSP_COMPACK = 5'h2;
  localparam logic [4:0] RSP_COMP = 5'h4;
  localparam logic [4:0] RSP_COMPDBIDRESP = 5'h5;

  localparam logic [3:0] DAT_LCRDRETURN = 4'h0;
  localparam logic [3:0] DAT_SNPRESPDATA = 4'h1;
  localparam logic [3:0] DAT_COPYBACKWRDATA = 4'h2;
  localparam logic [3:0] DAT_COMPDATA = 4'h4;

  localparam logic [4:0] SNP_LCRDRETURN = 5'h00;
  localparam logic [4:0] SNP_SHARED = 5'h01;
  localparam logic [4:0] SNP_ONCE = 5'h03;
  localparam logic [4:0] SNP_UNIQUE = 5'h07;

  localparam logic [2:0] RESP_I = 3'b000;
  localparam logic [2:0] RESP_SC = 3'b001;
  localparam logic [2:0] RESP_UC = 3'b010;
  localparam logic [2:0] RESP_I_PD = 3'b100;
  localparam logic [2:0] RESP_SC_PD = 3'b101;
  localparam logic [2:0] RESP_UC_PD = 3'b110;
  localparam logic [2:0] RESP_UD_PD = 3'b110;

  localparam logic [1:0] RESPERR_OK = 2'd0;
  localparam logic [1:0] RESPERR_DERR = 2'd2;
  localparam logic [1:0] RESPERR_NDERR = 2'd3;

  // CXL OPCODES
  localparam logic [4:0] RD_CURR = 5'b00001;
  localparam logic [4:0] RD_OWN = 5'b00010;
  localparam logic [4:0] RD_SHARED = 5'b00011;
  localparam logic [4:0] RD_OWN_NO_DATA = 5'b00101;
  localparam logic [4:0] DIRTY_EVICT = 5'b01010;
  localparam logic [4:0] CLEAN_EVICT_NO_DATA = 5'b01011;
  localparam logic [4:0] NO_D2H = 5'b11111;

  localparam logic [4:0] RSP_IHITI = 5'b00100;
  localparam logic [4:0] RSP_VHITV = 5'b00110;
  localparam logic [4:0] RSP_IHITSE = 5'b00101;
  localparam logic [4:0] RSP_SHITSE = 5'b00001;
  localparam logic [4:0] RSP_SFWDM = 5'b00111;
  localparam logic [4:0] RSP_IFWDM = 5'b01111;
  localparam logic [4:0] RSP_VFWDV = 5'b10110;

  localparam logic [2:0] SNP_DATA = 3'b001;
  localparam logic [2:0] SNP_INV = 3'b010;
  localparam logic [2:0] SNP_CUR = 3'b011;

  localparam logic [3:0] H2D_GO = 4'b0100;
  localparam logic [3:0] H2D_GO_WRITEPULL = 4'b0101;

  localparam logic [3:0] GO_I = 4'b0011;
  localparam logic [3:0] GO_S = 4'b0001;
  localparam logic [3:0] GO_E = 4'b0010;
  localparam logic [3:0] GO_M = 4'b0110;
  localparam logic [3:0] GO_ERR = 4'b0100;
  localparam logic [3:0] GO_NONE = 4'b1111;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_NODE = 12'h004;
  localparam logic [11:0] REG_DEVMEM = 12'h008;
  localparam logic [11:0] REG_CREDITS = 12'h00C;
  localparam logic [11:0] REG_WRITE_AGE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_REQ_COUNT = 12'h020;
  localparam logic [11:0] REG_SNP_COUNT = 12'h024;
  localparam logic [11:0] REG_REPLAY_COUNT = 12'h028;
  localparam logic [11:0] REG_STALL_COUNT = 12'h02C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h030;
  localparam logic [11:0] REG_FLIP_COUNT = 12'h034;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h038;
  localparam logic [11:0] REG_CTX_STALL_COUNT = 12'h03C;
  localparam logic [11:0] REG_BIAS = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h43584231;

  // BENCH CONSTANTS
  localparam int REQUESTERS = 64;
  localparam logic [6:0] REQUESTER_BASE = 7'h40;
  localparam logic [6:0] NODE_ID = 7'h21;
  localparam logic [6:0] SNOOP_TARGET = 7'h30;
  localparam logic [1:0] SLICE = 2'd2;
  localparam int SWEEP_CYCLES = 256;
  localparam int QUIET_CYCLES = 2048;
  localparam int FLIP_LINES = 8192;
  localparam int UNCONTENDED_LATENCY = 5;   // both paths, port to port
  localparam int ERROR_LIMIT = 30;
  int error_limit = ERROR_LIMIT;

  // Loops over the requesters stop at this variable and not at the
  // constant, so that Verilator does not unroll them at every inlined call.
  int requester_count = REQUESTERS;

  typedef logic [45:0] line_t;

  typedef enum logic [2:0] {CACHE_I, CACHE_SC, CACHE_UC, CACHE_UD} cache_state_t;
  typedef enum logic [1:0] {DIR_I, DIR_S, DIR_E, DIR_M} directory_t;

  // RUN STATE
  longint unsigned cycle = 0;
  int unsigned error_count = 0;
  real period_ns = 1.0;
  logic [6:0] node_id = 7'h00;
  logic [6:0] snoop_target = 7'h00;
  logic core_in_reset = 1'b1;
  longint unsigned reset_asserted_cycle = 0;
  longint unsigned reset_released_cycle = 0;
  longint unsigned quiet_until = 0;
  logic [31:0] devmem_register = 32'h0;
  logic [31:0] bias_words [256] = '{default: 32'h0};
  logic [3:0] credit_setting [3] = '{4'd8, 4'd8, 4'd8};

  // Outputs may still move for a few cycles after rst_n falls, until the
  // synchronized reset has reached every flop.
  function automatic bit reset_settled();
    return core_in_reset && cycle > reset_asserted_cycle + 4;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("CHECK FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string line_name(line_t line);
    return $sformatf("%012h", line);
  endfunction

  // ADDRESSES AND DATA

  function automatic logic [51:0] slice_address(longint unsigned tag, int set_index);
    return (52'(tag) << 15) | (52'(set_index) << 8) | (52'(SLICE) << 6);
  endfunction

  function automatic line_t line_of(logic [51:0] address);
    return address[51:6];
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[8:2]);
  endfunction

  function automatic logic [511:0] make_value(longint unsigned seed);
    logic [511:0] value;
    logic [63:0] state;
    state = seed ^ 64'h9E3779B97F4A7C15;
    for (int word = 0; word < 8; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      value[64*word +: 64] = state;
    end
    return value;
  endfunction

  function automatic logic is_devmem(logic [51:0] address);
    return devmem_register[31] && address[51:34] == devmem_register[17:0];
  endfunction

  function automatic logic bias_bit(logic [51:0] address);
    logic [12:0] granule;
    granule = address[33:21];
    return bias_words[granule[12:5]][granule[4:0]];
  endfunction

  function automatic logic [2:0] copyback_resp(cache_state_t state);
    case (state)
      CACHE_UD: return RESP_UD_PD;
      CACHE_UC: return RESP_UC;
      CACHE_SC: return RESP_SC;
      default: return RESP_I;
    endcase
  endfunction

  // COHERENCE STATE
  logic [511:0] host_memory [line_t];
  directory_t host_directory [line_t];
  logic [511:0] golden [line_t];
  bit lost_line [line_t];
  cache_state_t cache_state [int][line_t];
  logic [511:0] cache_data [int][line_t];
  longint unsigned host_store_count = 0;
  longint unsigned device_store_count = 0;

  function automatic cache_state_t state_of(int rn, line_t line);
    if (cache_state.exists(rn) && cache_state[rn].exists(line)) return cache_state[rn][line];
    return CACHE_I;
  endfunction

  function automatic void set_cache(int rn, line_t line, cache_state_t state, logic [511:0] value);
    if (state == CACHE_I) begin
      if (cache_state.exists(rn) && cache_state[rn].exists(line)) begin
        cache_state[rn].delete(line);
        cache_data[rn].delete(line);
      end
    end else begin
      cache_state[rn][line] = state;
      cache_data[rn][line] = value;
    end
  endfunction

  function automatic directory_t directory_of(line_t line);
    if (host_directory.exists(line)) return host_directory[line];
    return DIR_I;
  endfunction

  function automatic logic [511:0] memory_of(line_t line);
    if (!host_memory.exists(line)) host_memory[line] = make_value({18'h3ffff, line});
    return host_memory[line];
  endfunction

  function automatic logic [511:0] golden_of(line_t line);
    if (!golden.exists(line)) golden[line] = memory_of(line);
    return golden[line];
  endfunction

  // One owner: at most one requester holds a line unique, and then no other
  // requester holds it at all. The host directory covers every copy, and
  // every copy holds the latest value written anywhere.
  function automatic void check_line(line_t line, string where);
    int unique_holders;
    int shared_holders;
    directory_t directory;
    unique_holders = 0;
    shared_holders = 0;
    directory = directory_of(line);
    for (int rn = 0; rn < requester_count; rn++) begin
      cache_state_t state;
      state = state_of(rn, line);
      if (state == CACHE_UC || state == CACHE_UD) unique_holders++;
      if (state == CACHE_SC) shared_holders++;
      // The copy is read under its own if. In one condition the read comes
      // ahead of the state test and adds an empty copy for every requester.
      if (state != CACHE_I && !lost_line.exists(line))
        if (cache_data[rn][line] != golden_of(line))
          fail($sformatf("%s: requester %0d holds line %s with a stale value", where, rn,
                         line_name(line)));
    end
    if (unique_holders > 1 || (unique_holders == 1 && shared_holders > 0))
      fail($sformatf("%s: line %s has %0d unique and %0d shared copies", where, line_name(line),
                     unique_holders, shared_holders));
    if (unique_holders > 0 && directory != DIR_E && directory != DIR_M)
      fail($sformatf("%s: line %s is unique in the device while the host holds it as %s", where,
                     line_name(line), directory.name()));
    if (shared_holders > 0 && directory == DIR_I)
      fail($sformatf("%s: line %s is shared in the device while the host holds it as I", where,
                     line_name(line)));
  endfunction

  function automatic bit device_holds(line_t line);
    for (int rn = 0; rn < requester_count; rn++)
      if (state_of(rn, line) != CACHE_I) return 1;
    return 0;
  endfunction

  function automatic bit device_dirty(line_t line);
    for (int rn = 0; rn < requester_count; rn++)
      if (state_of(rn, line) == CACHE_UD) return 1;
    return 0;
  endfunction

  // The mesh keeps its own requesters coherent with each other, so a grant
  // to one requester takes over any other copy, dirty data included.
  function automatic void install(int rn, line_t line, cache_state_t state, logic [511:0] value);
    for (int other = 0; other < requester_count; other++) begin
      cache_state_t other_state;
      if (other == rn) continue;
      other_state = state_of(other, line);
      if (other_state == CACHE_I) continue;
      if (state == CACHE_SC && other_state == CACHE_SC) continue;
      if (other_state == CACHE_UD) begin
        state = CACHE_UD;
        value = cache_data[other][line];
      end else if (state == CACHE_SC) begin
        fail($sformatf("requester %0d gets line %s shared while requester %0d holds it unique",
                       rn, line_name(line), other));
      end
      set_cache(other, line, CACHE_I, '0);
    end
    set_cache(rn, line, state, value);
    check_line(line, "install");
  endfunction

  function automatic void device_store(int rn, line_t line, longint unsigned seed);
    device_store_value(rn, line, make_value(seed));
  endfunction

  function automatic void device_store_value(int rn, line_t line, logic [511:0] value);
    if (state_of(rn, line) != CACHE_UC && state_of(rn, line) != CACHE_UD)
      fail($sformatf("bench error: requester %0d stores to line %s, which it does not own", rn,
                     line_name(line)));
    set_cache(rn, line, CACHE_UD, value);
    golden[line] = value;
    device_store_count++;
    check_line(line, "device store");
  endfunction

  function automatic void host_store(line_t line, longint unsigned seed);
    logic [511:0] value;
    if (device_holds(line)) fail($sformatf("host stores line %s while the device holds it",
                                           line_name(line)));
    value = make_value(seed);
    host_memory[line] = value;
    golden[line] = value;
    host_store_count++;
  endfunction

  // MESH RULE
  // A requester may read a line for ownership or sharing only while no other
  // requester holds it or reads it, unless that one has already sent its
  // WriteBackFull or Evict. A ReadOnce may not pass a dirty copy whose
  // WriteBackFull has not been sent.
  logic [5:0] last_op [logic [52:0]];
  bit read_open [logic [52:0]];

  function automatic logic [52:0] rule_key(int rn, line_t line);
    return {7'(rn), line};
  endfunction

  function automatic bit released(int rn, line_t line);
    return last_op.exists(rule_key(rn, line)) &&
           (last_op[rule_key(rn, line)] == WRITE_BACK_FULL || last_op[rule_key(rn, line)] == EVICT);
  endfunction

  function automatic bit read_allowed(int rn, line_t line);
    for (int other = 0; other < requester_count; other++) begin
      if (other == rn) continue;
      if ((state_of(other, line) != CACHE_I || read_open.exists(rule_key(other, line))) &&
          !released(other, line))
        return 0;
    end
    return 1;
  endfunction

  function automatic bit read_once_allowed(int rn, line_t line);
    for (int other = 0; other < requester_count; other++)
      if (other != rn && state_of(other, line) == CACHE_UD && !released(other, line)) return 0;
    return 1;
  endfunction

  function automatic void note_sent(int rn, logic [5:0] op, line_t line);
    last_op[rule_key(rn, line)] = op;
    if (op == READ_SHARED || op == READ_UNIQUE) read_open[rule_key(rn, line)] = 1;
  endfunction

  function automatic void note_read_done(int rn, line_t line);
    if (read_open.exists(rule_key(rn, line))) read_open.delete(rule_key(rn, line));
  endfunction

  // REQUEST SCOREBOARD
  typedef enum logic [2:0] {KIND_READ, KIND_READONCE, KIND_WRITEBACK, KIND_EVICT, KIND_DEVREAD,
                            KIND_LOCAL, KIND_NDERR} kind_t;

  typedef struct {
    int rn;
    logic [7:0] txn;
    logic [5:0] op;
    logic [51:0] address;
    line_t line;
    logic eca;
    kind_t kind;
    logic [4:0] d2h_op;
    longint unsigned port_cycle;
    longint unsigned d2h_cycle;
    longint unsigned go_cycle;
    longint unsigned retire_cycle;
    logic [11:0] cqid;
    logic [11:0] uqid;
    bit d2h_seen;
    bit answered;
    bit expect_known;
    logic [3:0] opcode_expected;
    logic [2:0] resp_expected;
    logic [1:0] resperr_expected;
    logic [7:0] poison_expected;
    logic [511:0] data_expected;
    logic [7:0] dbid;
    bit [1:0] beats;
    bit acked;
    bit retired;
    bit copyback_sent;
    cache_state_t copyback_state;
    logic [511:0] copyback_value;
    logic [7:0] copyback_poison;
    bit [1:0] d2h_beats;
    bit done;
    bit abandoned;
    int deadline;
    bit late;
  } request_t;

  request_t requests [$];
  int request_by_txn [logic [14:0]];
  int pending_d2h [line_t][$];
  int request_by_cqid [logic [11:0]];
  int active_entry [line_t];
  int request_by_pull [logic [11:0]];
  int outstanding_requests = 0;
  longint unsigned request_deadline = 5000;
  int deadline_requests [$];

  function automatic logic [14:0] txn_key(int rn, logic [7:0] txn);
    return {7'(rn), txn};
  endfunction

  function automatic logic [4:0] expected_d2h(logic [5:0] op, logic [51:0] address, output kind_t kind);
    case (op)
      READ_SHARED, READ_UNIQUE, READ_ONCE: begin
        if (is_devmem(address)) begin
          kind = bias_bit(address) ? KIND_LOCAL : KIND_DEVREAD;
          return bias_bit(address) ? NO_D2H : RD_OWN_NO_DATA;
        end
        kind = op == READ_ONCE ? KIND_READONCE : KIND_READ;
        return op == READ_SHARED ? RD_SHARED : op == READ_UNIQUE ? RD_OWN : RD_CURR;
      end
      WRITE_BACK_FULL: begin
        kind = KIND_WRITEBACK;
        return DIRTY_EVICT;
      end
      EVICT: begin
        kind = KIND_EVICT;
        return CLEAN_EVICT_NO_DATA;
      end
      default: begin
        kind = KIND_NDERR;
        return NO_D2H;
      end
    endcase
  endfunction

  function automatic int add_request(int rn, logic [7:0] txn, logic [5:0] op, logic [51:0] address,
                                     logic eca);
    request_t record;
    int id;
    record = '{default: '0, kind: KIND_READ, copyback_state: CACHE_I};
    record.rn = rn;
    record.txn = txn;
    record.op = op;
    record.address = address;
    record.line = line_of(address);
    record.eca = eca;
    record.d2h_op = expected_d2h(op, address, record.kind);
    record.port_cycle = cycle;
    note_request_for_flip(record.kind, address);
    id = requests.size();
    requests.push_back(record);
    request_by_txn[txn_key(rn, txn)] = id;
    if (record.d2h_op != NO_D2H) pending_d2h[record.line].push_back(id);
    outstanding_requests++;
    return id;
  endfunction

  function automatic void retire_request(int id);
    request_t record;
    record = requests[id];
    if (record.retired) return;
    requests[id].retired = 1;
    requests[id].retire_cycle = cycle;
    if (active_entry.exists(record.line) && active_entry[record.line] == id)
      active_entry.delete(record.line);
    if (record.d2h_seen && request_by_cqid.exists(record.cqid) && request_by_cqid[record.cqid] == id)
      request_by_cqid.delete(record.cqid);
  endfunction

  function automatic void finish_request(int id);
    if (requests[id].done) return;
    requests[id].done = 1;
    outstanding_requests--;
    if (request_by_txn.exists(txn_key(requests[id].rn, requests[id].txn)) &&
        request_by_txn[txn_key(requests[id].rn, requests[id].txn)] == id)
      request_by_txn.delete(txn_key(requests[id].rn, requests[id].txn));
  endfunction

  // HOST ANSWERS
  typedef struct {
    int delay;
    logic [3:0] go;
    int data_first;
    logic [1:0] poison;
    logic [1:0] goerr;
    logic [11:0] uqid;
  } answer_t;

  typedef struct {
    logic [2:0] op;
    logic [11:0] uqid;
    int gap;
  } follow_t;

  // SNOOP SCOREBOARD
  typedef struct {
    logic [2:0] op;
    line_t line;
    logic [11:0] uqid;
    longint unsigned h2d_cycle;
    longint unsigned txsnp_cycle;
    longint unsigned answer_cycle;
    logic [7:0] txnid;
    bit forwarded;
    bit answered;
    bit response_seen;
    bit [1:0] data_seen;
    logic [4:0] rsp_expected;
    bit data_expected;
    logic [511:0] value_expected;
    logic [7:0] poison_sent;
    int deadline;
    bit late;
    bit done;
    bit abandoned;
  } snoop_t;

  snoop_t snoops [$];
  int snoop_by_uqid [logic [11:0]];
  int unforwarded [line_t][$];
  int snoop_by_txnid [logic [7:0]];
  int line_snoop_last [line_t];
  int host_snoops_open [line_t];
  int outstanding_snoops = 0;
  int deadline_snoops [$];

  function automatic int add_snoop(logic [2:0] op, line_t line, logic [11:0] uqid);
    snoop_t record;
    int id;
    record = '{default: '0};
    record.op = op == SNP_DATA || op == SNP_CUR ? op : SNP_INV;
    record.line = line;
    record.uqid = uqid;
    record.h2d_cycle = cycle;
    id = snoops.size();
    snoops.push_back(record);
    if (snoop_by_uqid.exists(uqid)) fail($sformatf("bench reuses UQID %03h", uqid));
    snoop_by_uqid[uqid] = id;
    unforwarded[line].push_back(id);
    if (!host_snoops_open.exists(line)) host_snoops_open[line] = 0;
    host_snoops_open[line]++;
    outstanding_snoops++;
    return id;
  endfunction

  function automatic void finish_snoop(int id);
    if (snoops[id].done) return;
    snoops[id].done = 1;
    outstanding_snoops--;
    if (snoop_by_uqid.exists(snoops[id].uqid) && snoop_by_uqid[snoops[id].uqid] == id)
      snoop_by_uqid.delete(snoops[id].uqid);
    if (host_snoops_open.exists(snoops[id].line) && host_snoops_open[snoops[id].line] > 0)
      host_snoops_open[snoops[id].line]--;
  endfunction

  function automatic bit host_snoop_open(line_t line);
    return host_snoops_open.exists(line) && host_snoops_open[line] > 0;
  endfunction

  function automatic logic [4:0] cxl_snoop_response(logic [2:0] h2d_op, bit with_data, logic [2:0] resp,
                                                    output bit forward);
    bit passed_dirty;
    passed_dirty = with_data && resp[2];
    forward = passed_dirty || (with_data && h2d_op == SNP_CUR);
    if (h2d_op == SNP_CUR) return with_data ? RSP_VFWDV : RSP_VHITV;
    if (passed_dirty) return resp[1:0] == RESP_SC[1:0] ? RSP_SFWDM : RSP_IFWDM;
    case (resp[1:0])
      2'b01: return RSP_SHITSE;
      2'b10: return RSP_IHITSE;
      default: return RSP_IHITI;
    endcase
  endfunction

  // DIRECTED CASES
  bit capture = 0;
  string observed [$];
  logic [11:0] case_cqid [line_t];

  function automatic void observe(string text);
    if (capture) observed.push_back(text);
  endfunction

  // FIGURES AND COUNTS
  longint unsigned count_req_flits = 0;
  longint unsigned count_snoops = 0;
  longint unsigned count_d2h_beats = 0;
  longint unsigned count_h2d_beats = 0;
  longint unsigned count_go_err = 0;
  longint unsigned count_nderr = 0;
  longint unsigned count_goerr_beats = 0;
  longint unsigned count_flips = 0;
  longint unsigned count_drops = 0;
  int max_req_latency = 0;
  int max_snp_latency = 0;
  bit measure_latency = 0;

  // BIAS FLIPS
  // The bench follows one flip at a time. A sequencer line is a RdOwnNoData
  // for a device-memory line that no CHI request is waiting for. The flip's
  // granule must have had a host-bias device read at the port since the
  // last flip started, and each of its lines may come once. A flip that a
  // GO-I or GO-Err fails still sends every line and ends with the last GO.
  localparam int FLIP_SLACK = 64;
  localparam int FLIP_CYCLES_PER_REQUEST = 9;

  int flip_granule = -1;
  bit flip_abandoned = 0;
  bit flip_late = 0;
  int flip_lines_seen = 0;
  int flip_gos = 0;
  int flip_round_trip = 0;
  int flip_other_requests = 0;
  longint unsigned flip_start_cycle = 0;
  longint unsigned flip_done_cycle = 0;
  bit flip_trigger [logic [12:0]];
  longint unsigned flip_trigger_sent [logic [12:0]];
  bit flip_line_seen [line_t];
  line_t flip_by_cqid [logic [11:0]];
  bit flip_entry [line_t];

  function automatic logic [12:0] granule_of(line_t line);
    return line[27:15];
  endfunction

  function automatic void note_request_for_flip(kind_t kind, logic [51:0] address);
    if (kind == KIND_DEVREAD && is_devmem(address) && !bias_bit(address)) flip_trigger[address[33:21]] = 1;
    if (flip_granule >= 0) flip_other_requests++;
  endfunction

  // The starting read is allocated before its own D2H request and before the
  // first sequencer line, so the earlier of the two bounds its allocation.
  function automatic void note_device_read_sent(line_t line);
    logic [12:0] granule;
    granule = granule_of(line);
    if (flip_granule < 0 && flip_trigger.exists(granule) && !flip_trigger_sent.exists(granule))
      flip_trigger_sent[granule] = cycle;
  endfunction

  // With no other traffic a flip ends within 8,192 cycles, one host round
  // trip and 64 cycles after its starting read is allocated. Each request
  // that meets the flip may cost it up to the 9 cycles that the sequencer
  // yields under full traffic.
  function automatic longint unsigned flip_deadline();
    return flip_start_cycle + longint'(FLIP_LINES + flip_round_trip + FLIP_SLACK +
                                       FLIP_CYCLES_PER_REQUEST * flip_other_requests);
  endfunction

  function automatic bit flip_line_allowed(line_t line, logic [11:0] cqid);
    logic [12:0] granule;
    if (!is_devmem({line, 6'h0})) return 0;
    granule = granule_of(line);
    if (flip_granule < 0) begin
      if (!flip_trigger.exists(granule)) return 0;
      flip_granule = int'(granule);
      flip_abandoned = 0;
      flip_late = 0;
      flip_lines_seen = 0;
      flip_gos = 0;
      flip_round_trip = 0;
      flip_other_requests = 0;
      flip_start_cycle = cycle;
      if (flip_trigger_sent.exists(granule) && flip_trigger_sent[granule] < cycle)
        flip_start_cycle = flip_trigger_sent[granule];
      flip_line_seen.delete();
      flip_trigger.delete();
      flip_trigger_sent.delete();
      $display("cycle %0d: flip of granule %04h started", cycle, granule);
    end
    if (granule != 13'(flip_granule)) begin
      fail($sformatf("sequencer line %s of granule %04h while the flip of granule %04h runs",
                     line_name(line), granule, flip_granule));
      return 1;
    end
    if (line[1:0] != SLICE)
      fail($sformatf("sequencer line %s is not a line of this slice", line_name(line)));
    if (flip_line_seen.exists(line))
      fail($sformatf("sequencer sent line %s twice in one flip", line_name(line)));
    flip_line_seen[line] = 1;
    flip_lines_seen++;
    flip_by_cqid[cqid] = line;
    flip_entry[line] = 1;
    return 1;
  endfunction

  function automatic void flip_go(logic [11:0] cqid, logic [3:0] go);
    line_t line;
    logic [12:0] granule;
    if (!flip_by_cqid.exists(cqid)) return;
    line = flip_by_cqid[cqid];
    flip_by_cqid.delete(cqid);
    if (flip_entry.exists(line)) flip_entry.delete(line);
    if (go == GO_ERR) count_go_err++;
    if (flip_granule < 0 || granule_of(line) != 13'(flip_granule)) return;
    flip_gos++;
    if (go == GO_I || go == GO_ERR) begin
      if (!flip_abandoned) $display("cycle %0d: flip of granule %04h failed at its GO %0d", cycle,
                                    flip_granule, flip_gos);
      flip_abandoned = 1;
    end
    if (flip_gos < FLIP_LINES) return;
    granule = 13'(flip_granule);
    if (!flip_abandoned) begin
      bias_words[granule[12:5]][granule[4:0]] = 1'b1;
      count_flips++;
    end
    flip_done_cycle = cycle;
    flip_granule = -1;
    $display("cycle %0d: flip of granule %04h %s, %0d cycles after its start, the bound is %0d", cycle,
             granule, flip_abandoned ? "ended without the bias write" : "done", cycle - flip_start_cycle,
             flip_deadline() - flip_start_cycle);
  endfunction

  function automatic bit flip_running();
    return flip_granule >= 0;
  endfunction

  // called every cycle by the watchdog
  function automatic void check_flip_deadline();
    if (flip_granule < 0 || flip_late || cycle <= flip_deadline()) return;
    flip_late = 1;
    fail($sformatf("the flip of granule %04h started at cycle %0d has had %0d of %0d GOs after %0d cycles, the bound is %0d (host round trip %0d, %0d other requests)",
                   flip_granule, flip_start_cycle, flip_gos, FLIP_LINES, cycle - flip_start_cycle,
                   flip_deadline() - flip_start_cycle, flip_round_trip, flip_other_requests));
  endfunction

  function automatic void flip_clear();
    flip_granule = -1;
    flip_abandoned = 0;
    flip_trigger.delete();
    flip_trigger_sent.delete();
    flip_line_seen.delete();
    flip_by_cqid.delete();
    flip_entry.delete();
  endfunction

  // ABANDON ON CORE RESET
  function automatic void abandon_all();
    foreach (requests[id]) begin
      if (!requests[id].done) begin
        requests[id].abandoned = 1;
        lost_line[requests[id].line] = 1;
        finish_request(id);
        retire_request(id);
      end
    end
    foreach (snoops[id]) begin
      if (!snoops[id].done) begin
        snoops[id].abandoned = 1;
        lost_line[snoops[id].line] = 1;
        finish_snoop(id);
      end
    end
    request_by_txn.delete();
    pending_d2h.delete();
    request_by_cqid.delete();
    active_entry.delete();
    request_by_pull.delete();
    read_open.delete();
    snoop_by_txnid.delete();
    line_snoop_last.delete();
    unforwarded.delete();
    host_snoops_open.delete();
    deadline_snoops.delete();
    deadline_requests.delete();
    flip_clear();
  endfunction

endpackage
