from .isa import (MUL, SCL, RB3, ROW, DOT, SMAC, TAU, LDL, CLD, CST, MLD, MST, WB, SEED, LOOP, END, SCALAR_REGISTERS,
                  LANE_OPS, SETI, FIFO_DEPTH)

WRITE_LATENCY = 6
LOAD_LATENCY = 2
FIRST_ISSUE = 2
FIRST_REQUEST = 2
LOCAL_LATENCY = 4
HALO_LATENCY = 12
REBUILD_SPACING = 6
REBUILD_LATENCY = 10
REQUEST_SPACING = 2
WB_FIRST_WRITE = 2
WB_BUSY = 5


def lane_terms(ins):
    op = ins.op
    if op == MUL:
        return [3] * (6 if ins.rows2 else 9)
    if op == SCL:
        return [1] * (6 if ins.rows2 else 9)
    if op == RB3:
        return [2, 2, 2]
    if op == ROW:
        return [1, 1, 1]
    if op == DOT:
        return [3]
    if op == SMAC:
        return [2 if ins.two else 1]
    if op == TAU:
        return [3, 3, 2, 2, 2]
    return []


def duration(ins, lanes):
    terms = lane_terms(ins)
    if ins.op in (DOT, SMAC):
        return terms[0]
    busy = [0] * lanes
    for e, k in enumerate(terms):
        busy[e % lanes] += k
    return max(busy)


def access(ins):
    # registers read at issue and written: ('m', i) or ('z', i)
    op = ins.op
    reads = []
    writes = []
    if op == MUL:
        reads.append(("m", ins.a))
        if not ins.bl:
            reads.append(("m", ins.b))
        if ins.mode == SETI:
            reads += scalar_regs(ins.zi)
        writes.append(("m", ins.dst))
    elif op == SCL:
        reads.append(("m", ins.a))
        reads += scalar_regs(ins.z)
        if ins.mode == SETI:
            reads += scalar_regs(ins.zi)
        writes.append(("m", ins.dst))
    elif op == RB3:
        reads.append(("m", ins.a))
        writes.append(("m", ins.dst))
    elif op == ROW:
        reads.append(("m", ins.a))
        reads += scalar_regs(ins.z)
        writes.append(("m", ins.dst))
    elif op == DOT:
        reads.append(("m", ins.a))
        reads.append(("m", ins.b))
        writes.append(("z", ins.dst))
    elif op == SMAC:
        reads += scalar_regs(ins.za) + scalar_regs(ins.zb)
        if ins.two:
            reads += scalar_regs(ins.zc) + scalar_regs(ins.zd2)
        writes.append(("z", ins.dst))
    elif op == TAU:
        reads.append(("m", ins.a))
        reads += scalar_regs(ins.z) + scalar_regs(ins.zi)
        writes.append(("m", ins.dst))
    elif op in (LDL, CLD, MLD):
        writes.append(("m", ins.dst))
    elif op in (CST, MST, WB):
        reads.append(("m", ins.dst))
    elif op == SEED:
        reads.append(("z", ins.a))
        writes.append(("z", ins.dst))
    return reads, writes


def scalar_regs(code):
    if code < SCALAR_REGISTERS:
        return [("z", code)]
    return []


def consumes_link(ins):
    return ins.op == LDL or (ins.op == MUL and ins.bl)


class Timer:
    """Issue timing of the engine for one group, rules of the instruction set note."""

    def __init__(self, lanes, start=0, fetches=None):
        self.lanes = lanes
        self.start = start
        self.next_issue = start + FIRST_ISSUE
        self.lane_free = start
        self.ready = {}
        self.read_free = {}
        self.wb_done = start
        self.last_write = start
        # prefetch, fetches[i] = (halo, bank) of the i-th link the program consumes
        self.fetches = fetches
        self.requests = []
        self.ready_links = []
        self.slot_free = []
        self.rebuild_start = -10 ** 9
        self.last_request = start - REQUEST_SPACING
        self.local_requests = {}
        self.writebacks = []
        self.consumed = 0

    def _bank_written(self, cycle, bank):
        # a write-back's two bank writes have priority over a local read; the first one slips by a cycle
        # when a local read of the same bank was granted in the cycle before it
        for issue, wb_bank in self.writebacks:
            if wb_bank != bank or not issue + WB_FIRST_WRITE <= cycle <= issue + WB_FIRST_WRITE + 2:
                continue
            first = issue + WB_FIRST_WRITE
            if self.local_requests.get(first - 1) == bank:
                first += 1
            if first <= cycle <= first + 1:
                return True
        return False

    def _request(self, index):
        earliest = max(self.last_request + REQUEST_SPACING, self.start + FIRST_REQUEST)
        if index >= FIFO_DEPTH:
            # the slots are a ring, so a request waits for the slot four links back even when an LDL
            # after a MUL with bl has freed a later one first
            earliest = max(earliest, self.slot_free[index - FIFO_DEPTH])
        halo, bank = self.fetches[index] if self.fetches is not None else (False, None)
        if halo:
            arrival = earliest + HALO_LATENCY
        else:
            while self._bank_written(earliest, bank):
                earliest += 1
            self.local_requests[earliest] = bank
            arrival = earliest + LOCAL_LATENCY
        start = max(arrival, self.rebuild_start + REBUILD_SPACING)
        self.rebuild_start = start
        self.last_request = earliest
        self.requests.append(earliest)
        self.ready_links.append(start + REBUILD_LATENCY)

    def link_ready(self, index):
        while len(self.requests) <= index:
            if len(self.requests) >= FIFO_DEPTH and len(self.slot_free) <= len(self.requests) - FIFO_DEPTH:
                return None
            self._request(len(self.requests))
        return self.ready_links[index]

    def earliest(self, ins):
        t = self.next_issue
        op = ins.op
        lane = op in LANE_OPS
        if lane:
            t = max(t, self.lane_free)
        reads, writes = access(ins)
        for r in reads:
            t = max(t, self.ready.get(r, 0))
        if not lane:
            for r in writes:
                t = max(t, self.ready.get(r, 0), self.read_free.get(r, 0))
        if consumes_link(ins):
            ready = self.link_ready(self.consumed)
            if ready is None:
                raise RuntimeError("link FIFO deadlock")
            t = max(t, ready)
        if op == WB:
            t = max(t, self.wb_done)
        return t

    def issue(self, ins, t=None):
        base = self.earliest(ins)
        if t is None:
            t = base
        op = ins.op
        reads, writes = access(ins)
        if op in LANE_OPS:
            d = duration(ins, self.lanes)
            self.lane_free = t + d
            for r in writes:
                self.ready[r] = t + d + WRITE_LATENCY
            for r in reads:
                self.read_free[r] = t + d
            if consumes_link(ins):
                self.slot_free.append(t + d)
                self.consumed += 1
            self.last_write = max(self.last_write, t + d + WRITE_LATENCY)
            self.next_issue = t + 1
        elif op == SEED:
            for r in writes:
                self.ready[r] = t + 1
            self.next_issue = t + 1
        elif op in (LDL, CLD, MLD):
            for r in writes:
                self.ready[r] = t + LOAD_LATENCY
            if op == LDL:
                self.slot_free.append(t + 1)
                self.consumed += 1
            self.next_issue = t + 1
        elif op in (CST, MST):
            self.last_write = max(self.last_write, t + 1)
            self.next_issue = t + 1
        elif op == WB:
            self.wb_done = t + WB_BUSY
            self.writebacks.append((t, ins.mu))
            self.next_issue = t + 3
        elif op == LOOP:
            self.next_issue = t + 1
        elif op == END:
            self.next_issue = t + 1
        return t

    def loop_taken(self):
        self.next_issue += 1

    def done(self, end_issue):
        finish = max(end_issue + 1, self.wb_done, self.last_write)
        for value in self.ready.values():
            finish = max(finish, value)
        return finish
