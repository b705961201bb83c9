from .fixed import wrap, convert_18
from .isa import (MUL, SCL, RB3, ROW, DOT, SMAC, TAU, LDL, CLD, CST, MLD, MST, WB, SEED, LOOP, END,
                  ADD, SETI, SEL_C0, SEL_C1, SEL_EPS, K_BASE, FORCE_BASE, UPDATE_BASE,
                  LINK_FORCE_BASE, LINK_UPDATE_BASE, SCALAR_REGISTERS)
from .lattice import group_rank_coords, site_index
from .seed import seed_value

ZERO = (0, 0)


def load_matrix(row0, row1):
    # rows as stored (18-bit pairs); row 2 rebuilt as conj(row0 x row1), floor to Q2.22
    m = [(re << 6, im << 6) for re, im in row0] + [(re << 6, im << 6) for re, im in row1]
    for j in range(3):
        k = (j + 1) % 3
        l = (j + 2) % 3
        ar, ai = row0[k]
        br, bi = row1[l]
        cr, ci = row0[l]
        dr, di = row1[k]
        tr = (ar * br - ai * bi) - (cr * dr - ci * di)
        ti = (ar * bi + ai * br) - (cr * di + ci * dr)
        m.append((wrap(tr >> 10), wrap((-ti) >> 10)))
    return m


def expand_momentum(word):
    p00, p11, r01, i01, r02, i02, r12, i12 = word
    m = [ZERO] * 9
    m[0] = (0, p00)
    m[4] = (0, p11)
    m[8] = (0, wrap(-(p00 + p11)))
    m[1] = (r01, i01)
    m[2] = (r02, i02)
    m[5] = (r12, i12)
    m[3] = (wrap(-r01), i01)
    m[6] = (wrap(-r02), i02)
    m[7] = (wrap(-r12), i12)
    return m


def pack_momentum(m):
    return (m[0][1], m[4][1], m[1][0], m[1][1], m[2][0], m[2][1], m[5][0], m[5][1])


def write(dst, e, acc, mode, zi):
    if mode == ADD:
        old = dst[e]
        dst[e] = (wrap(old[0] + acc[0]), wrap(old[1] + acc[1]))
    elif mode == SETI and e in (0, 4, 8):
        dst[e] = (wrap(acc[0] + zi[0]), wrap(acc[1] + zi[1]))
    else:
        dst[e] = acc


def term(a, b, conj_a, conj_b, shift):
    ar, ai = a
    br, bi = b
    if conj_a:
        ai = -ai
    if conj_b:
        bi = -bi
    return wrap((ar * br - ai * bi) >> shift), wrap((ar * bi + ai * br) >> shift)


def accumulate(terms):
    acc_r = 0
    acc_i = 0
    for (tr, ti), negate in terms:
        if negate:
            acc_r -= tr
            acc_i -= ti
        else:
            acc_r += tr
            acc_i += ti
    return wrap(acc_r), wrap(acc_i)


class Engine:
    """Bit-exact execution of the microcode for one partition and one group."""

    def __init__(self, microcode, system, partition):
        self.code = microcode
        self.system = system
        self.partition = partition
        self.cache = [None] * 64

    def scalar(self, code):
        if code < SCALAR_REGISTERS:
            return self.z[code]
        if code == SEL_C0:
            return (self.system.c0, 0)
        if code == SEL_C1:
            return (self.system.c1, 0)
        if code == SEL_EPS:
            return (self.system.eps, 0)
        if code >= K_BASE:
            return (self.code.constants[code - K_BASE], 0)
        return ZERO

    def run(self, kind, par, group, momenta, trace=None, observe=None):
        """Executes one group. momenta: list of 64 words (stage); returns nothing, updates in place."""
        system = self.system
        grid = system.grid
        self.m = [[ZERO] * 9 for _ in range(8)]
        self.z = [ZERO] * SCALAR_REGISTERS
        if group == 0:
            self.cache = [None] * 64
        m = self.m
        z = self.z
        pc = UPDATE_BASE if kind else FORCE_BASE
        link_base = LINK_UPDATE_BASE if kind else LINK_FORCE_BASE
        link_pointer = link_base
        n = 0
        rank = self.code.order[(kind, 0)]
        coords = group_rank_coords(rank, group, par)
        site = site_index(coords)
        instructions = self.code.instructions
        links = self.code.links
        previous = None
        iteration = 0
        while True:
            if observe is not None and previous is not None:
                observe(previous, iteration, self)
            ins = instructions[pc]
            op = ins.op
            previous = pc
            iteration = n
            if trace is not None:
                trace.append((pc, n))
            pc += 1
            if op == MUL:
                a = m[ins.a]
                if ins.bl:
                    ref = links[link_pointer]
                    link_pointer = link_base if ref.last else link_pointer + 1
                    owner, mu, s = grid.resolve(self.partition, coords, ref)
                    b = system.loaded(owner, mu, s)
                    if trace is not None:
                        trace.append(("link", owner != self.partition))
                else:
                    b = m[ins.b]
                rows = 2 if ins.rows2 else 3
                s = ins.s
                neg = ins.neg
                zi = self.scalar(ins.zi) if ins.mode == SETI else ZERO
                result = []
                for i in range(rows):
                    for j in range(3):
                        acc_r = 0
                        acc_i = 0
                        for k in range(3):
                            if ins.dag_a:
                                ar, ai = a[3 * k + i]
                                ai = -ai
                            else:
                                ar, ai = a[3 * i + k]
                            if ins.dag_b:
                                br, bi = b[3 * j + k]
                                bi = -bi
                            else:
                                br, bi = b[3 * k + j]
                            tr = wrap((ar * br - ai * bi) >> s)
                            ti = wrap((ar * bi + ai * br) >> s)
                            if neg:
                                acc_r -= tr
                                acc_i -= ti
                            else:
                                acc_r += tr
                                acc_i += ti
                        result.append((wrap(acc_r), wrap(acc_i)))
                dst = m[ins.dst]
                for e, acc in enumerate(result):
                    write(dst, e, acc, ins.mode, zi)
            elif op == SCL:
                a = m[ins.a]
                b = self.scalar(ins.z)
                zi = self.scalar(ins.zi) if ins.mode == SETI else ZERO
                count = 6 if ins.rows2 else 9
                result = [accumulate([(term(a[e], b, ins.dag_a, 0, ins.s), ins.neg)]) for e in range(count)]
                dst = m[ins.dst]
                for e, acc in enumerate(result):
                    write(dst, e, acc, ins.mode, zi)
            elif op == RB3:
                a = m[ins.a]
                result = []
                for j in range(3):
                    k = (j + 1) % 3
                    l = (j + 2) % 3
                    result.append(accumulate([(term(a[k], a[3 + l], 1, 1, ins.s), 0),
                                              (term(a[l], a[3 + k], 1, 1, ins.s), 1)]))
                dst = m[ins.dst]
                for j in range(3):
                    dst[6 + j] = result[j]
            elif op == ROW:
                a = m[ins.a]
                b = self.scalar(ins.z)
                result = [accumulate([(term(a[3 * ins.ra + j], b, ins.dag_a, 0, ins.s), ins.neg)])
                          for j in range(3)]
                dst = m[ins.dst]
                for j in range(3):
                    write(dst, 3 * ins.rd + j, result[j], ins.mode, ZERO)
            elif op == DOT:
                a = m[ins.a]
                b = m[ins.b]
                z[ins.dst] = accumulate([(term(a[3 * ins.ra + j], b[3 * ins.rb + j], 1, 0, ins.s), 0)
                                         for j in range(3)])
            elif op == SMAC:
                terms = [(term(self.scalar(ins.za), self.scalar(ins.zb), 0, 0, ins.s1), ins.neg1)]
                if ins.two:
                    terms.append((term(self.scalar(ins.zc), self.scalar(ins.zd2), 0, 0, ins.s2), ins.neg2))
                z[ins.dst] = accumulate(terms)
            elif op == TAU:
                x = m[ins.a]
                e = self.scalar(ins.z)
                e3 = self.scalar(ins.zi)
                s = ins.s
                dst = m[ins.dst]
                pattern = [
                    (0, [(0, e3, 0, 1, s - 1), (4, e3, 0, 0, s), (8, e3, 0, 0, s)]),
                    (4, [(4, e3, 0, 1, s - 1), (0, e3, 0, 0, s), (8, e3, 0, 0, s)]),
                    (1, [(1, e, 0, 1, s + 1), (3, e, 1, 0, s + 1)]),
                    (2, [(2, e, 0, 1, s + 1), (6, e, 1, 0, s + 1)]),
                    (5, [(5, e, 0, 1, s + 1), (7, e, 1, 0, s + 1)]),
                ]
                for element, terms in pattern:
                    acc = accumulate([(term(x[xe], sc, conj, 0, shift), negate)
                                      for xe, sc, conj, negate, shift in terms])
                    write(dst, element, acc, ADD, ZERO)
            elif op == LDL:
                ref = links[link_pointer]
                link_pointer = link_base if ref.last else link_pointer + 1
                owner, mu, s = grid.resolve(self.partition, coords, ref)
                m[ins.dst] = list(system.loaded(owner, mu, s))
                if trace is not None:
                    trace.append(("link", owner != self.partition))
            elif op == CLD:
                address = (ins.addr + 4 * n) % 64 if ins.rel else ins.addr
                if self.cache[address] is None:
                    raise RuntimeError("staple cache read before write")
                m[ins.dst] = list(self.cache[address])
            elif op == CST:
                address = (ins.addr + 4 * n) % 64 if ins.rel else ins.addr
                self.cache[address] = list(m[ins.dst])
            elif op == MLD:
                m[ins.dst] = expand_momentum(momenta[4 * rank + ins.mu])
            elif op == MST:
                momenta[4 * rank + ins.mu] = pack_momentum(m[ins.dst])
            elif op == WB:
                src = m[ins.dst]
                rows = []
                for r in range(2):
                    rows.append(tuple((convert_18(src[3 * r + j][0], system.eco),
                                       convert_18(src[3 * r + j][1], system.eco)) for j in range(3)))
                system.store(self.partition, ins.mu, site, rows[0], rows[1])
            elif op == SEED:
                z[ins.dst] = (seed_value(z[ins.a][0]), 0)
            elif op == LOOP:
                if link_pointer != link_base:
                    raise RuntimeError("link list and program disagree")
                if n < 15:
                    n += 1
                    pc = ins.target
                    rank = self.code.order[(kind, n)]
                    coords = group_rank_coords(rank, group, par)
                    site = site_index(coords)
                    if trace is not None:
                        trace.append(("taken", 1))
            elif op == END:
                return
