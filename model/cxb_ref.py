#!/usr/bin/env python3
import heapq
import sys

# CHI OPCODES
READ_SHARED = 0x01
READ_ONCE = 0x03
READ_UNIQUE = 0x07
EVICT = 0x0D
WRITE_BACK_FULL = 0x1B
READS = (READ_SHARED, READ_ONCE, READ_UNIQUE)
KNOWN_REQUESTS = READS + (EVICT, WRITE_BACK_FULL)

RSP_SNPRESP = 0x1
RSP_COMPACK = 0x2
RSP_COMP = 0x4
RSP_COMPDBIDRESP = 0x5

DAT_SNPRESPDATA = 0x1
DAT_COPYBACKWRDATA = 0x2
DAT_COMPDATA = 0x4

SNP_SHARED = 0x01
SNP_ONCE = 0x03
SNP_UNIQUE = 0x07

# CHI RESP FIELD
RESP_I = 0b000
RESP_SC = 0b001
RESP_UC = 0b010
RESP_I_PD = 0b100
RESP_SC_PD = 0b101
RESP_UC_PD = 0b110
RESP_UD_PD = 0b110

RESPERR_OK = 0
RESPERR_DERR = 2
RESPERR_NDERR = 3

# CXL OPCODES
RD_CURR = 0b00001
RD_OWN = 0b00010
RD_SHARED = 0b00011
RD_OWN_NO_DATA = 0b00101
DIRTY_EVICT = 0b01010
CLEAN_EVICT_NO_DATA = 0b01011

RSP_IHITI = 0b00100
RSP_VHITV = 0b00110
RSP_IHITSE = 0b00101
RSP_SHITSE = 0b00001
RSP_SFWDM = 0b00111
RSP_IFWDM = 0b01111
RSP_VFWDV = 0b10110

SNP_DATA = 0b001
SNP_INV = 0b010
SNP_CUR = 0b011

H2D_GO = 0b0100
H2D_GO_WRITEPULL = 0b0101

GO_I = 0b0011
GO_S = 0b0001
GO_E = 0b0010
GO_M = 0b0110
GO_ERR = 0b0100
GO_NAMES = {'I': GO_I, 'S': GO_S, 'E': GO_E, 'M': GO_M, 'X': GO_ERR}

# REGISTERS
REG_ID = 0x000
REG_NODE = 0x004
REG_DEVMEM = 0x008
REG_CREDITS = 0x00C
REG_WRITE_AGE = 0x010
REG_STATUS = 0x014
REG_REQ_COUNT = 0x020
REG_SNP_COUNT = 0x024
REG_REPLAY_COUNT = 0x028
REG_STALL_COUNT = 0x02C
REG_DROP_COUNT = 0x030
REG_FLIP_COUNT = 0x034
REG_ERROR_COUNT = 0x038
REG_CTX_STALL_COUNT = 0x03C
REG_BIAS = 0x400
ID_VALUE = 0x43584231
COUNTERS = range(REG_REQ_COUNT, REG_CTX_STALL_COUNT + 4, 4)

# Nominal latencies, used only to order events. Cases keep unrelated
# events far enough apart that a few cycles either way change nothing.
REQ_TO_STAGE3 = 3
STAGE3_TO_PORT = 2
SNP_TO_STAGE3 = 3
SLICE_TURN = 3
MESH_SNOOP_TURN = 6
REQUESTER_TURN = 4
REPLAY_TURN = 2

# DATA BUFFER
# Only GO_WritePulls take slots in the model. Snoops and reads with CompAck
# also hold slots in the slice, so a case that runs the slots out keeps them
# away while it does.
PULL_SLOTS = 128

# BIAS FLIP SEQUENCER
FLIP_LINES = 8192
FLIP_STEP = 1    # nominal cycles between sequencer lines

STATE_NAMES = {'I': 0, 'SC': 1, 'UC': 2, 'UD': 3}
CACHE_I, CACHE_SC, CACHE_UC, CACHE_UD = 0, 1, 2, 3
DIR_I, DIR_S, DIR_E, DIR_M = 0, 1, 2, 3


def line_of(addr):
    return (addr >> 6) & ((1 << 46) - 1)


def set_of(line):
    return (line >> 2) & 0x7F


def beats_of(value):
    return [value & ((1 << 256) - 1), value >> 256]


def hex_or_x(value, digits):
    if value is None:
        return 'x' * digits
    return format(value, '0%dx' % digits)


class Request:
    def __init__(self, time, rn, txn, op, addr, eca):
        self.arrival = time
        self.rn = rn
        self.txn = txn
        self.op = op
        self.addr = addr
        self.line = line_of(addr)
        self.eca = eca
        self.kind = None
        self.answer = None
        self.go_time = None
        self.retired = False
        self.decided = False


class Snoop:
    def __init__(self, time, op, line, uqid):
        self.arrival = time
        self.op = op
        self.line = line
        self.uqid = uqid


class Flip:
    def __init__(self, request):
        self.granule = (request.addr >> 21) & 0x1FFF
        self.base = request.addr & ~((1 << 21) - 1) & ((1 << 52) - 1)
        self.slice_bits = (request.addr >> 6) & 3
        self.gos = 0
        self.failed = False

    def address(self, index):
        return self.base | (index << 8) | (self.slice_bits << 6)


class HostAnswer:
    def __init__(self, delay, go, data_first, poison, goerr, uqid):
        self.delay = delay
        self.go = go
        self.data_first = data_first
        self.poison = poison
        self.goerr = goerr
        self.uqid = uqid


class ModelError(Exception):
    pass


class Slice:
    def __init__(self):
        self.events = []
        self.sequence = 0
        self.now = 0
        self.expected = []

        # SETTINGS AND STATUS
        self.node = 0
        self.snp_target = 0
        self.devmem = 0
        self.credits = 0x00080808
        self.write_age = 4
        self.bias = [0] * 256
        self.counters = {offset: 0 for offset in COUNTERS}
        self.axi_count = 0

        # HOST AND DEVICE
        self.memory = {}
        self.directory = {}
        self.cache = {}
        self.host_answers = {}
        self.mesh_answers = {}
        self.host_snoops = {}
        self.host_deferred = {}
        self.snoops_after_go = {}
        self.outstanding_cqids = 0
        self.flip_answer = None

        # SLICE
        self.entries = {}
        self.set_use = {}
        self.ways = {}
        self.slots_free = PULL_SLOTS
        self.pull_waiting = []
        self.trackers = {}
        self.held = {}
        self.waiting = []
        self.holds = []
        self.flip = None

    # EVENT QUEUE

    def at(self, time, action, *args):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, action, args))

    def emit(self, *fields):
        self.expected.append(' '.join(str(f) for f in fields))

    def tx_time(self, channel, time):
        for start, length, held in self.holds:
            if held == channel and start <= time < start + length:
                time = start + length
        return time

    # SETTINGS

    def is_devmem(self, addr):
        return (self.devmem >> 31) & 1 and ((addr >> 34) & 0x3FFFF) == (self.devmem & 0x3FFFF)

    def bias_bit(self, addr):
        granule = (addr >> 21) & 0x1FFF
        return (self.bias[granule >> 5] >> (granule & 31)) & 1

    def set_bias_bit(self, addr):
        granule = (addr >> 21) & 0x1FFF
        self.bias[granule >> 5] |= 1 << (granule & 31)

    # AXI4-LITE

    def register_read(self, offset):
        offset &= 0xFFC
        if offset == REG_ID:
            return 0, ID_VALUE, 0xFFFFFFFF
        if offset == REG_NODE:
            return 0, (self.snp_target << 16) | self.node, 0x007F007F
        if offset == REG_DEVMEM:
            return 0, self.devmem, 0x8003FFFF
        if offset == REG_CREDITS:
            return 0, self.credits, 0x000F0F0F
        if offset == REG_WRITE_AGE:
            return 0, self.write_age, 0x0000000F
        if offset == REG_STATUS:
            # the occupancy fields are compared only while no flip runs
            if self.flip is not None:
                return 0, 0x3, 0x00000007
            return 0, 1, 0x3F3F3F07
        if offset in self.counters:
            return 0, self.counters[offset], 0
        if 0x400 <= offset <= 0x7FC:
            return 0, self.bias[(offset - 0x400) >> 2], 0xFFFFFFFF
        return 2, 0, 0xFFFFFFFF

    def register_write(self, offset, data, strobe):
        offset &= 0xFFC
        mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)

        def merged(old):
            return (old & ~mask) | (data & mask)

        if offset == REG_ID or offset == REG_STATUS:
            return 0
        if offset == REG_NODE:
            value = merged((self.snp_target << 16) | self.node)
            self.node = value & 0x7F
            self.snp_target = (value >> 16) & 0x7F
            return 0
        if offset == REG_DEVMEM:
            self.devmem = merged(self.devmem) & 0x8003FFFF
            return 0
        if offset == REG_CREDITS:
            value = merged(self.credits)
            fields = []
            for shift in (0, 8, 16):
                field = (value >> shift) & 0xF
                fields.append(min(max(field, 1), 8) << shift)
            self.credits = fields[0] | fields[1] | fields[2]
            return 0
        if offset == REG_WRITE_AGE:
            value = merged(self.write_age) & 0xF
            self.write_age = value if value else 1
            return 0
        if offset in self.counters:
            for counter in self.counters:
                self.counters[counter] = 0
            return 0
        if 0x400 <= offset <= 0x7FC:
            word = (offset - 0x400) >> 2
            self.bias[word] = merged(self.bias[word])
            return 0
        return 2

    def do_csr_write(self, offset, data, strobe):
        response = self.register_write(offset, data, strobe)
        self.emit('axi_w', format(self.axi_count, '03x'), format(response, '01x'))
        self.axi_count += 1

    def do_csr_read(self, offset):
        response, value, mask = self.register_read(offset)
        if offset & 0xFFC in self.counters:
            raise ModelError('read counters with count, not csr_read')
        self.emit('axi_r', format(self.axi_count, '03x'), format(response, '01x'),
                  format(value & mask, '08x'), format(mask, '08x'))
        self.axi_count += 1

    # REQUESTS

    def on_request(self, request):
        self.counters[REG_REQ_COUNT] += 1
        if request.op == EVICT:
            self.cache[(request.rn, request.line)] = (CACHE_I, 0)
        if request.op not in KNOWN_REQUESTS:
            self.counters[REG_ERROR_COUNT] += 1
            self.emit('txrsp', format(request.rn, '02x'), format(request.txn, '02x'),
                      format(RSP_COMP, '01x'), 'x', format(RESPERR_NDERR, '01x'),
                      format(self.node, '02x'))
            return
        if request.op in READS and self.is_devmem(request.addr):
            if self.bias_bit(request.addr):
                self.emit('txrsp', format(request.rn, '02x'), format(request.txn, '02x'),
                          format(RSP_COMP, '01x'), format(RESP_UC, '01x'),
                          format(RESPERR_OK, '01x'), format(self.node, '02x'))
                return
            request.kind = 'devread'
        elif request.op == READ_SHARED:
            request.kind = 'rdshared'
        elif request.op == READ_UNIQUE:
            request.kind = 'rdown'
        elif request.op == READ_ONCE:
            request.kind = 'rdcurr'
        elif request.op == WRITE_BACK_FULL:
            request.kind = 'dirtyevict'
        else:
            request.kind = 'cleanevict'
        self.at(self.now + REQ_TO_STAGE3, self.decide, request)

    def line_busy(self, line):
        return line in self.entries or self.trackers.get(line) or self.held.get(line)

    def decide(self, request):
        if request.kind == 'devread' and self.flip is None and not request.decided:
            self.start_flip(request)
        request.decided = True
        # A new request is younger than every waiting request of its line.
        behind = any(other.line == request.line for other in self.waiting)
        if behind or self.line_busy(request.line) or self.set_use.get(set_of(request.line), 0) >= 4:
            self.waiting.append(request)
            self.counters[REG_REPLAY_COUNT] += 1
            return
        self.allocate(request)

    def allocate(self, request):
        self.entries[request.line] = request
        key = set_of(request.line)
        self.set_use[key] = self.set_use.get(key, 0) + 1
        # lowest free way, as the allocator picks while no context is read
        taken = self.ways.setdefault(key, set())
        request.way = min(way for way in range(4) if way not in taken)
        taken.add(request.way)
        opcode = {'rdshared': RD_SHARED, 'rdown': RD_OWN, 'rdcurr': RD_CURR,
                  'dirtyevict': DIRTY_EVICT, 'cleanevict': CLEAN_EVICT_NO_DATA,
                  'devread': RD_OWN_NO_DATA, 'flipline': RD_OWN_NO_DATA}[request.kind]
        if request.kind != 'flipline':
            self.emit('d2h_req', format(request.line, '012x'), format(opcode, '02x'))
        self.at(self.now + STAGE3_TO_PORT, self.host_receive, request)

    # BIAS FLIPS

    def start_flip(self, request):
        self.flip = Flip(request)
        self.emit('d2h_flip', format(line_of(self.flip.address(0)), '012x'), FLIP_LINES)
        for index in range(FLIP_LINES):
            self.at(self.now + 1 + index * FLIP_STEP, self.flip_issue, self.flip, index)

    def flip_issue(self, flip, index):
        addr = flip.address(index)
        request = Request(self.now, None, None, None, addr, 0)
        request.kind = 'flipline'
        request.flip = flip
        self.at(self.now + REQ_TO_STAGE3, self.decide, request)

    # A failed flip still sends every line and ends with its last GO.
    def flip_go(self, request, go):
        flip = request.flip
        flip.gos += 1
        if go in (GO_I, GO_ERR):
            flip.failed = True
            if go == GO_ERR:
                self.counters[REG_ERROR_COUNT] += 1
        if flip.gos == FLIP_LINES:
            if not flip.failed:
                self.set_bias_bit(request.addr)
                self.counters[REG_FLIP_COUNT] += 1
            self.flip = None
        self.retire(request)

    def flip_wait(self):
        if self.flip is not None:
            raise ModelError('flip of granule %x still running at a flipwait' % self.flip.granule)

    def flip_near(self):
        if self.flip is None:
            raise ModelError('no flip running at a flipnear')

    def retire(self, request):
        request.retired = True
        del self.entries[request.line]
        key = set_of(request.line)
        self.set_use[key] -= 1
        self.ways[key].discard(request.way)
        for snoop in self.held.pop(request.line, []):
            self.to_mesh(snoop)
        self.at(self.now + REPLAY_TURN, self.replay_scan)

    def replay_scan(self):
        remaining = []
        for request in self.waiting:
            if self.line_busy(request.line) or self.set_use.get(set_of(request.line), 0) >= 4:
                remaining.append(request)
            else:
                self.allocate(request)
        self.waiting = remaining

    # HOST ANSWERS

    def host_receive(self, request):
        answers = self.host_answers.get(request.line, [])
        if answers:
            request.answer = answers.pop(0)
        elif request.kind == 'flipline' and self.flip_answer is not None:
            request.answer = self.flip_answer
        else:
            raise ModelError('no host answer for line %012x' % request.line)
        self.at(self.now + request.answer.delay, self.host_answer, request)

    def host_answer(self, request):
        if self.host_snoops.get(request.line):
            self.host_deferred.setdefault(request.line, []).append(request)
            return
        answer = request.answer
        line = request.line
        if request.kind in ('rdshared', 'rdown'):
            request.go_time = self.now
            follow = self.snoops_after_go.get(line, [])
            if follow:
                op, uqid, gap = follow.pop(0)
                self.at(self.now + gap, self.on_snoop, Snoop(self.now + gap, op, line, uqid))
            if answer.go == GO_ERR:
                self.counters[REG_ERROR_COUNT] += 1
            grant = {GO_S: DIR_S, GO_E: DIR_E, GO_M: DIR_M}.get(answer.go, DIR_I)
            self.directory[line] = max(self.directory.get(line, DIR_I), grant)
            self.send_compdata(request, answer.go)
        elif request.kind == 'rdcurr':
            self.send_compdata(request, None)
        elif request.kind == 'dirtyevict':
            self.directory[line] = DIR_I
            self.pull(request)
        elif request.kind == 'cleanevict':
            self.directory[line] = DIR_I
            time = self.tx_time('rsp', self.now + SLICE_TURN)
            self.at(time, self.send_comp, request, RESP_I)
        elif request.kind == 'flipline':
            self.flip_go(request, answer.go)
        else:
            self.directory[line] = max(self.directory.get(line, DIR_I), DIR_E)
            time = self.tx_time('rsp', self.now + SLICE_TURN)
            self.at(time, self.send_comp, request, RESP_UC)

    def send_compdata(self, request, go):
        answer = request.answer
        value = self.memory.get(request.line, 0)
        goerr_any = answer.goerr != 0
        self.counters[REG_ERROR_COUNT] += bin(answer.goerr).count('1')
        if go is None:
            resp = RESP_I
        else:
            resp = {GO_S: RESP_SC, GO_E: RESP_UC, GO_M: RESP_UD_PD, GO_I: RESP_I,
                    GO_ERR: RESP_I}[go]
            if request.kind == 'rdown' and go not in (GO_E, GO_M, GO_ERR):
                raise ModelError('RdOwn answered with GO state %x' % go)
        error = go == GO_ERR or goerr_any
        for chunk, beat in enumerate(beats_of(value)):
            poison = 0xF if error or (answer.poison >> chunk) & 1 else 0
            self.emit('txdat', format(request.rn, '02x'), format(request.txn, '02x'),
                      format(2 * chunk, '01x'), format(DAT_COMPDATA, '01x'),
                      format(RESP_I if error else resp, '01x'),
                      format(RESPERR_DERR if error else RESPERR_OK, '01x'),
                      format(poison, '01x'), format(self.node, '02x'),
                      format(self.node, '02x'), format(beat, '064x'))
        time = self.tx_time('dat', self.now + SLICE_TURN)
        self.at(time, self.requester_compdata, request,
                RESP_I if error else resp, value)

    def requester_compdata(self, request, resp, value):
        if request.kind in ('rdshared', 'rdown') and resp != RESP_I and request.eca:
            state = {RESP_SC: CACHE_SC, RESP_UC: CACHE_UC, RESP_UD_PD: CACHE_UD}[resp]
            self.install(request.rn, request.line, state, value)
        if request.eca and request.kind in ('rdshared', 'rdown'):
            self.at(self.now + REQUESTER_TURN, self.retire, request)
        else:
            self.retire(request)

    def install(self, rn, line, state, value):
        for (other, other_line), (other_state, other_value) in list(self.cache.items()):
            if other_line != line or other == rn or other_state == CACHE_I:
                continue
            if state == CACHE_SC and other_state == CACHE_SC:
                continue
            if other_state == CACHE_UD:
                state = CACHE_UD
                value = other_value
            elif state == CACHE_SC:
                raise ModelError('shared grant beside a unique copy of %012x' % line)
            self.cache[(other, other_line)] = (CACHE_I, 0)
        self.cache[(rn, line)] = (state, value)

    # DATA-BUFFER SLOTS

    # A pull that finds no free slot waits for one, however many wait.
    def pull(self, request):
        if self.slots_free > 0:
            self.slots_free -= 1
            self.at(self.tx_time('rsp', self.now + SLICE_TURN), self.send_compdbidresp, request)
            return
        self.pull_waiting.append(request)

    def writeback_done(self, request):
        self.retire(request)
        if not self.pull_waiting:
            self.slots_free += 1
            return
        waiting = min(self.pull_waiting, key=lambda other: 4 * set_of(other.line) + other.way)
        self.pull_waiting.remove(waiting)
        self.at(self.tx_time('rsp', self.now + SLICE_TURN), self.send_compdbidresp, waiting)

    def send_compdbidresp(self, request):
        self.emit('txrsp', format(request.rn, '02x'), format(request.txn, '02x'),
                  format(RSP_COMPDBIDRESP, '01x'), 'x', format(RESPERR_OK, '01x'),
                  format(self.node, '02x'))
        self.at(self.now + REQUESTER_TURN, self.requester_copyback, request)

    def requester_copyback(self, request):
        state, value = self.cache.get((request.rn, request.line), (CACHE_I, 0))
        self.cache[(request.rn, request.line)] = (CACHE_I, 0)
        bogus = state == CACHE_I
        uqid = request.answer.uqid
        for chunk, beat in enumerate(beats_of(value)):
            self.emit('d2h_data', format(uqid, '03x'), format(chunk, '01x'),
                      format(int(bogus), '01x'), '0', 'x' * 64 if bogus else format(beat, '064x'))
        if not bogus:
            self.memory[request.line] = value
        self.at(self.now + SLICE_TURN, self.writeback_done, request)

    def send_comp(self, request, resp):
        self.emit('txrsp', format(request.rn, '02x'), format(request.txn, '02x'),
                  format(RSP_COMP, '01x'), format(resp, '01x'), format(RESPERR_OK, '01x'),
                  format(self.node, '02x'))
        self.retire(request)

    # SNOOPS

    def on_snoop(self, snoop):
        self.counters[REG_SNP_COUNT] += 1
        if snoop.op not in (SNP_DATA, SNP_INV, SNP_CUR):
            snoop.op = SNP_INV
        self.host_snoops.setdefault(snoop.line, []).append(snoop)
        self.at(self.now + SNP_TO_STAGE3, self.snoop_decide, snoop)

    def snoop_decide(self, snoop):
        entry = self.entries.get(snoop.line)
        if (entry is not None and entry.kind in ('rdshared', 'rdown') and entry.eca
                and entry.go_time is not None and entry.go_time < snoop.arrival):
            self.held.setdefault(snoop.line, []).append(snoop)
            return
        if self.held.get(snoop.line):
            self.held[snoop.line].append(snoop)
            return
        self.to_mesh(snoop)

    def to_mesh(self, snoop):
        chi_op = {SNP_INV: SNP_UNIQUE, SNP_DATA: SNP_SHARED, SNP_CUR: SNP_ONCE}[snoop.op]
        self.trackers[snoop.line] = self.trackers.get(snoop.line, 0) + 1
        self.emit('txsnp', format(snoop.line, '012x'), format(chi_op, '02x'),
                  format(self.snp_target, '02x'), format(self.node, '02x'), '0')
        forced = self.mesh_answers.get(snoop.line, [])
        if forced:
            opcode, resp, value = forced.pop(0)
        else:
            opcode, resp, value = self.mesh_snoop(snoop.line, chi_op)
        self.at(self.now + MESH_SNOOP_TURN, self.snoop_response, snoop, opcode, resp, value)

    def mesh_snoop(self, line, chi_op):
        holders = [(rn, state, value) for (rn, held_line), (state, value) in self.cache.items()
                   if held_line == line and state != CACHE_I]
        dirty = [h for h in holders if h[1] == CACHE_UD]
        unique = [h for h in holders if h[1] == CACHE_UC]
        if chi_op == SNP_UNIQUE:
            for rn, _, _ in holders:
                self.cache[(rn, line)] = (CACHE_I, 0)
            if dirty:
                return 'd', RESP_I_PD, dirty[0][2]
            return 'r', RESP_I, None
        if chi_op == SNP_SHARED:
            for rn, state, value in holders:
                self.cache[(rn, line)] = (CACHE_SC, value)
            if dirty:
                return 'd', RESP_SC_PD, dirty[0][2]
            if holders:
                return 'r', RESP_SC, None
            return 'r', RESP_I, None
        if dirty:
            rn, _, value = dirty[0]
            self.cache[(rn, line)] = (CACHE_UC, value)
            return 'd', RESP_UC_PD, value
        if unique:
            return 'r', RESP_UC, None
        if holders:
            return 'r', RESP_SC, None
        return 'r', RESP_I, None

    def snoop_response(self, snoop, opcode, resp, value):
        with_data = opcode == 'd'
        passed_dirty = with_data and resp & 0b100
        base = resp & 0b011
        if snoop.op == SNP_CUR:
            cxl = RSP_VFWDV if with_data else RSP_VHITV
            passed_dirty = with_data
        elif passed_dirty:
            cxl = RSP_SFWDM if base == RESP_SC else RSP_IFWDM
        else:
            cxl = {RESP_I: RSP_IHITI, RESP_SC: RSP_SHITSE, RESP_UC: RSP_IHITSE}[base]
        self.emit('d2h_rsp', format(snoop.uqid, '03x'), format(cxl, '02x'))
        if passed_dirty:
            for chunk, beat in enumerate(beats_of(value)):
                self.emit('d2h_data', format(snoop.uqid, '03x'), format(chunk, '01x'), '0', '0',
                          format(beat, '064x'))
            self.memory[snoop.line] = value
        if cxl in (RSP_IHITI, RSP_IHITSE, RSP_IFWDM):
            self.directory[snoop.line] = DIR_I
        elif cxl in (RSP_SHITSE, RSP_SFWDM):
            self.directory[snoop.line] = DIR_S
        self.trackers[snoop.line] -= 1
        self.host_snoops[snoop.line].remove(snoop)
        self.at(self.now + REPLAY_TURN, self.replay_scan)
        if not self.host_snoops[snoop.line]:
            for request in self.host_deferred.pop(snoop.line, []):
                self.at(self.now + 1, self.host_answer, request)

    # DEVICE STORES

    def do_store(self, rn, line, value):
        state, _ = self.cache.get((rn, line), (CACHE_I, 0))
        if state not in (CACHE_UC, CACHE_UD):
            raise ModelError('store to line %012x, which requester %x does not own' % (line, rn))
        self.cache[(rn, line)] = (CACHE_UD, value)

    # STRAY HOST MESSAGES

    def on_stray(self):
        self.counters[REG_DROP_COUNT] += 1

    # COMMANDS

    def load(self, commands):
        axi_time = 0
        for command in commands:
            word = command[0]
            if word == 'csr_write':
                _, time, offset, data, strobe = command
                self.at(time, self.do_csr_write, offset, data, strobe)
            elif word == 'csr_read':
                _, time, offset = command
                self.at(time, self.do_csr_read, offset)
            elif word == 'mem':
                _, line, value = command
                self.memory[line] = value
                self.directory.setdefault(line, DIR_I)
            elif word == 'line':
                _, rn, line, state, value = command
                self.cache[(rn, line)] = (state, value)
                need = {CACHE_SC: DIR_S, CACHE_UC: DIR_E, CACHE_UD: DIR_M}[state]
                self.directory[line] = max(self.directory.get(line, DIR_I), need)
            elif word == 'req':
                _, time, rn, txn, op, addr, eca = command
                self.at(time, self.on_request, Request(time, rn, txn, op, addr, eca))
            elif word == 'host':
                _, line, delay, go, data_first, poison, goerr, uqid = command
                self.host_answers.setdefault(line, []).append(
                    HostAnswer(delay, go, data_first, poison, goerr, uqid))
            elif word == 'snp':
                _, time, op, line, uqid = command
                self.at(time, self.on_snoop, Snoop(time, op, line, uqid))
            elif word == 'store':
                _, time, rn, line, value = command
                self.at(time, self.do_store, rn, line, value)
            elif word == 'flipanswer':
                _, delay, go = command
                self.flip_answer = HostAnswer(delay, go, 0, 0, 0, 0)
            elif word == 'flipwait':
                self.at(command[1], self.flip_wait)
            elif word == 'flipnear':
                self.at(command[1], self.flip_near)
            elif word == 'snpafter':
                _, line, op, uqid, gap = command
                self.snoops_after_go.setdefault(line, []).append((op, uqid, gap))
            elif word == 'meshans':
                _, line, opcode, resp, value = command
                self.mesh_answers.setdefault(line, []).append((opcode, resp, value))
            elif word in ('h2d_rsp', 'h2d_data', 'rx_rsp'):
                self.at(command[1], self.on_stray)
            elif word == 'rx_dat':
                self.at(command[1], self.on_stray)
                self.at(command[1], self.on_stray)
            elif word == 'hold':
                _, time, channel, length = command
                self.holds.append((time, length, channel))
            elif word in ('end', 'sameentry', 'copyback', 'credits', 'compack'):
                pass
            else:
                raise ModelError('unknown command %s' % word)

    def run(self, commands):
        self.load(commands)
        while self.events:
            self.now, _, action, args = heapq.heappop(self.events)
            action(*args)
        if self.entries or self.waiting or any(self.held.values()) or self.flip is not None:
            raise ModelError('transactions left at the end of the case')
        for offset in COUNTERS:
            value = self.counters[offset]
            low, high = value, value
            if offset in (REG_REPLAY_COUNT, REG_STALL_COUNT, REG_CTX_STALL_COUNT):
                low, high = 0, 0xFFFFFFFF
            self.emit('count', format(offset, '03x'), format(low, '08x'), format(high, '08x'))
        return self.expected


# STIMULUS FILES

def parse_number(token):
    return int(token, 16)


def parse_stimulus(text):
    commands = []
    for raw in text.splitlines():
        tokens = raw.split('#', 1)[0].split()
        if not tokens:
            continue
        word = tokens[0]
        if word == 'case':
            continue
        if word == 'csr_write':
            commands.append((word, int(tokens[1]), parse_number(tokens[2]),
                             parse_number(tokens[3]), parse_number(tokens[4])))
        elif word == 'csr_read':
            commands.append((word, int(tokens[1]), parse_number(tokens[2])))
        elif word == 'mem':
            commands.append((word, parse_number(tokens[1]), parse_number(tokens[2])))
        elif word == 'line':
            commands.append((word, parse_number(tokens[1]), parse_number(tokens[2]),
                             STATE_NAMES[tokens[3]], parse_number(tokens[4])))
        elif word == 'req':
            # an optional eighth field bounds the bench's wait for the request to complete
            commands.append((word, int(tokens[1]), parse_number(tokens[2]),
                             parse_number(tokens[3]), parse_number(tokens[4]),
                             parse_number(tokens[5]), int(tokens[6])))
        elif word == 'host':
            go = GO_NAMES.get(tokens[3])
            commands.append((word, parse_number(tokens[1]), int(tokens[2]), go,
                             int(tokens[4]), int(tokens[5]), int(tokens[6]),
                             parse_number(tokens[7])))
        elif word == 'snp':
            # an optional fifth field bounds the bench's wait for the TXSNP
            commands.append((word, int(tokens[1]), parse_number(tokens[2]),
                             parse_number(tokens[3]), parse_number(tokens[4])))
        elif word == 'store':
            commands.append((word, int(tokens[1]), parse_number(tokens[2]),
                             parse_number(tokens[3]), parse_number(tokens[4])))
        elif word == 'flipanswer':
            commands.append((word, int(tokens[1]), GO_NAMES[tokens[2]]))
        elif word == 'flipwait':
            commands.append((word, int(tokens[1])))
        elif word == 'flipnear':
            # the bench holds later commands until the flip lacks this many GOs
            commands.append((word, int(tokens[1]), int(tokens[2])))
        elif word == 'snpafter':
            commands.append((word, parse_number(tokens[1]), parse_number(tokens[2]),
                             parse_number(tokens[3]), int(tokens[4])))
        elif word == 'meshans':
            value = None if tokens[4] == '-' else parse_number(tokens[4])
            commands.append((word, parse_number(tokens[1]), tokens[2],
                             parse_number(tokens[3]), value))
        elif word in ('h2d_rsp', 'rx_rsp', 'rx_dat'):
            commands.append((word, int(tokens[1])))
        elif word == 'h2d_data':
            commands.append((word, int(tokens[1])))
        elif word == 'hold':
            commands.append((word, int(tokens[1]), tokens[2], int(tokens[3])))
        elif word == 'copyback':
            # the mesh's wait from CompDBIDResp to its copy-back, from this time on
            commands.append((word, int(tokens[1]), int(tokens[2])))
        elif word == 'credits':
            # from this time on the mesh keeps at most this many credits of the
            # channel out and returns each this many cycles after its flit
            commands.append((word, int(tokens[1]), tokens[2], int(tokens[3]), int(tokens[4])))
        elif word == 'compack':
            # from this time on requesters send CompAck this many cycles after
            # the first CompData beat (1) or the last (0)
            commands.append((word, int(tokens[1]), int(tokens[2]), int(tokens[3])))
        elif word == 'end':
            commands.append((word, int(tokens[1])))
        elif word == 'sameentry':
            # the bench checks that the two lines took one table entry
            commands.append((word,))
        else:
            raise ModelError('unknown stimulus line: %s' % raw)
    return commands


def expected_for(text):
    return Slice().run(parse_stimulus(text))


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: cxb_ref.py CASE.stim')
    with open(sys.argv[1]) as handle:
        for line in expected_for(handle.read()):
            print(line)
