from .isa import (MUL, SCL, RB3, ROW, DOT, SMAC, TAU, LDL, CLD, CST, MLD, MST, WB, SEED, LOOP, END, ADD, SETI,
                  SCALAR_REGISTERS, LANE_OPS, FORCE_BASE, UPDATE_BASE)
from .timing import duration, WRITE_LATENCY

MATRIX_ELEMENTS = tuple(range(9))
MOMENTUM_ELEMENTS = (0, 4, 1, 2, 5)
WRITEBACK_ELEMENTS = tuple(range(6))


def elements(ins):
    """Element list of a lane instruction: (destination, mode, terms); a source is ('m', r, e), ('z', i) or
    ('k', code) or ('l', e) for the link operand."""
    out = []

    def scalar(code):
        return ("z", code) if code < SCALAR_REGISTERS else ("k", code)

    op = ins.op
    if op == MUL:
        rows = 2 if ins.rows2 else 3
        for i in range(rows):
            for j in range(3):
                terms = []
                for k in range(3):
                    a = ("m", ins.a, 3 * k + i) if ins.dag_a else ("m", ins.a, 3 * i + k)
                    e = 3 * j + k if ins.dag_b else 3 * k + j
                    b = ("l", e) if ins.bl else ("m", ins.b, e)
                    terms.append((a, b, ins.dag_a, ins.dag_b, ins.neg, ins.s))
                out.append((("m", ins.dst, 3 * i + j), ins.mode, terms))
    elif op == SCL:
        for e in range(6 if ins.rows2 else 9):
            out.append((("m", ins.dst, e), ins.mode,
                        [(("m", ins.a, e), scalar(ins.z), ins.dag_a, 0, ins.neg, ins.s)]))
    elif op == RB3:
        for j in range(3):
            k = (j + 1) % 3
            l = (j + 2) % 3
            out.append((("m", ins.dst, 6 + j), 0,
                        [(("m", ins.a, k), ("m", ins.a, 3 + l), 1, 1, 0, ins.s),
                         (("m", ins.a, l), ("m", ins.a, 3 + k), 1, 1, 1, ins.s)]))
    elif op == ROW:
        for j in range(3):
            out.append((("m", ins.dst, 3 * ins.rd + j), ins.mode,
                        [(("m", ins.a, 3 * ins.ra + j), scalar(ins.z), ins.dag_a, 0, ins.neg, ins.s)]))
    elif op == DOT:
        out.append((("z", ins.dst), 0,
                    [(("m", ins.a, 3 * ins.ra + j), ("m", ins.b, 3 * ins.rb + j), 1, 0, 0, ins.s) for j in range(3)]))
    elif op == SMAC:
        terms = [(scalar(ins.za), scalar(ins.zb), 0, 0, ins.neg1, ins.s1)]
        if ins.two:
            terms.append((scalar(ins.zc), scalar(ins.zd2), 0, 0, ins.neg2, ins.s2))
        out.append((("z", ins.dst), 0, terms))
    elif op == TAU:
        e = scalar(ins.z)
        e3 = scalar(ins.zi)
        s = ins.s
        x = ins.a
        pattern = [(0, [(0, e3, 0, 1, s - 1), (4, e3, 0, 0, s), (8, e3, 0, 0, s)]),
                   (4, [(4, e3, 0, 1, s - 1), (0, e3, 0, 0, s), (8, e3, 0, 0, s)]),
                   (1, [(1, e, 0, 1, s + 1), (3, e, 1, 0, s + 1)]),
                   (2, [(2, e, 0, 1, s + 1), (6, e, 1, 0, s + 1)]),
                   (5, [(5, e, 0, 1, s + 1), (7, e, 1, 0, s + 1)])]
        for element, terms in pattern:
            out.append((("m", ins.dst, element), ADD,
                        [(("m", x, xe), sc, conj, 0, neg, shift) for xe, sc, conj, neg, shift in terms]))
    return out


def reads_writes(ins):
    """Register elements an instruction reads and writes: ('m', r, e) and ('z', i)."""
    op = ins.op
    reads = []
    writes = []
    if op in LANE_OPS:
        for dest, mode, terms in elements(ins):
            for term in terms:
                reads += [source for source in term[:2] if source[0] in ("m", "z")]
            if mode == ADD:
                reads.append(dest)
            if mode == SETI and dest[2] in (0, 4, 8) and ins.zi < SCALAR_REGISTERS:
                reads.append(("z", ins.zi))
            writes.append(dest)
    elif op in (LDL, CLD, MLD):
        writes = [("m", ins.dst, e) for e in MATRIX_ELEMENTS]
    elif op == CST:
        reads = [("m", ins.dst, e) for e in MATRIX_ELEMENTS]
    elif op == MST:
        reads = [("m", ins.dst, e) for e in MOMENTUM_ELEMENTS]
    elif op == WB:
        reads = [("m", ins.dst, e) for e in WRITEBACK_ELEMENTS]
    elif op == SEED:
        reads = [("z", ins.a)]
        writes = [("z", ins.dst)]
    return reads, writes


def program_pcs(instructions, kind):
    """Program order of one site iteration: the start-up part, the loop body, LOOP and END."""
    pc = UPDATE_BASE if kind else FORCE_BASE
    pcs = []
    while instructions[pc].op != END:
        pcs.append(pc)
        pc += 1
    return pcs + [pc]


def undefined_reads(instructions, kind):
    """Reads of a register element that the group has not written before, in the first site iteration.

    Later iterations run the same body after the first one, so they find every element it wrote."""
    defined = set()
    found = []
    for pc in program_pcs(instructions, kind):
        reads, writes = reads_writes(instructions[pc])
        for r in reads:
            if r not in defined and (pc, r) not in found:
                found.append((pc, r))
        defined.update(writes)
    return found


def cache_reads_before_write(instructions, kind, loop_count=16):
    """CLD instructions whose cache word the same site iteration has not yet written with CST.

    Every site iteration starts with the cache treated as empty, so a word left by the previous site, the previous
    group or the previous sweep counts as unwritten. Runs all iterations of a group, since an address with rel
    moves by 4 per iteration."""
    found = []
    written = set()
    pc = UPDATE_BASE if kind else FORCE_BASE
    n = 0
    while True:
        ins = instructions[pc]
        if ins.op in (CLD, CST):
            address = (ins.addr + 4 * n) % 64 if ins.rel else ins.addr
            if ins.op == CST:
                written.add(address)
            elif address not in written:
                found.append((pc, n, address))
        pc += 1
        if ins.op == LOOP and n < loop_count - 1:
            n += 1
            pc = ins.target
            written = set()
        elif ins.op == END:
            return found


def seti_scalar_rewrites(instructions, kind, timer, loop_count=16):
    """SETI instructions whose scalar register zi is written again before their last write stage.

    The lanes read zi at the write stage of each diagonal element, so a write that takes effect up to
    t + D + 4 would change the result. Runs the whole group with the issue cycles of the timer."""
    pending = []
    found = []
    pc = UPDATE_BASE if kind else FORCE_BASE
    n = 0
    while True:
        ins = instructions[pc]
        t = timer.issue(ins)
        _, writes = reads_writes(ins)
        if ins.op == SEED:
            effective = t + 1
        elif ins.op in LANE_OPS:
            effective = t + duration(ins, timer.lanes) + WRITE_LATENCY
        else:
            effective = None
        for register in {w for w in writes if w[0] == "z"}:
            for seti_pc, zi, last in pending:
                if register == ("z", zi) and effective <= last:
                    found.append((seti_pc, pc, n))
        if ins.op in (MUL, SCL) and ins.mode == SETI and ins.zi < SCALAR_REGISTERS:
            pending.append((pc, ins.zi, t + duration(ins, timer.lanes) + WRITE_LATENCY - 1))
        pending = [entry for entry in pending if entry[2] >= t]
        pc += 1
        if ins.op == LOOP and n < loop_count - 1:
            n += 1
            pc = ins.target
            timer.loop_taken()
        elif ins.op == END:
            return found
