from dataclasses import replace

from .isa import (Instr, LinkRef, make_link, MUL, SCL, RB3, ROW, DOT, SMAC, TAU, LDL, CLD, CST, MLD, MST,
                  WB, SEED, LOOP, END, SET, ADD, SETI, SEL_C0, SEL_C1, SEL_EPS, K_BASE, LANE_OPS,
                  MATRIX_REGISTERS, SCALAR_REGISTERS, FORCE_BASE, UPDATE_BASE)
from .timing import Timer, access, consumes_link, duration

# constant table
K_THIRD = 0
K_HALF3 = 1
K_EXP = {6: 2, 5: 3, 4: 4, 3: 5, 2: 6, 1: 6}
CONSTANTS = [
    (1 << 22) // 3 + 1,          # 1/3, Q2.22 rounded
    3 << 21,                     # 1.5, Q2.22
    6 << 19,                     # W6 identity term, Q5.19
    30 << 17,                    # W5, Q7.17
    120 << 15,                   # W4, Q9.15
    360 << 13,                   # W3, Q11.13
    720 << 12,                   # W2 and W1, Q12.12
]


class V:
    """Virtual register."""
    count = 0

    def __init__(self, kind, pin=None):
        self.kind = kind
        self.pin = pin
        self.id = V.count
        V.count += 1

    def __repr__(self):
        return f"{self.kind}{self.id}"


class K:
    """Fixed scalar select code."""

    def __init__(self, code):
        self.code = code


C0 = K(SEL_C0)
C1 = K(SEL_C1)
EPS = K(SEL_EPS)


def konst(index):
    return K(K_BASE + index)


def seti_constant(zi):
    # the lanes read zi at each write stage, after the hazard counters have released it
    if zi is not None and not isinstance(zi, K):
        raise ValueError("SETI scalar must be a constant")


class Builder:
    def __init__(self):
        self.items = []

    def emit(self, ins, **refs):
        self.items.append((ins, refs))

    def new(self, kind="m"):
        return V(kind)

    # matrix and link operations
    def ldl(self, link):
        v = self.new()
        self.emit(Instr(LDL), dst=v, link=link)
        return v

    def mul(self, a, b, s, dag_a=0, dag_b=0, rows2=0, neg=0, acc=None, zi=None, link=None):
        seti_constant(zi)
        dst = acc if acc is not None else self.new()
        mode = ADD if acc is not None else (SETI if zi is not None else SET)
        ins = Instr(MUL, s=s, dag_a=dag_a, dag_b=dag_b, rows2=rows2, neg=neg, mode=mode, bl=1 if link else 0)
        refs = dict(dst=dst, a=a)
        if link is not None:
            refs["link"] = link
        else:
            refs["b"] = b
        if zi is not None:
            refs["zi"] = zi
        self.emit(ins, **refs)
        return dst

    def scl(self, a, z, s, acc=None, zi=None, rows2=0, conj=0, neg=0):
        seti_constant(zi)
        dst = acc if acc is not None else self.new()
        mode = ADD if acc is not None else (SETI if zi is not None else SET)
        refs = dict(dst=dst, a=a, z=z)
        if zi is not None:
            refs["zi"] = zi
        self.emit(Instr(SCL, s=s, mode=mode, rows2=rows2, dag_a=conj, neg=neg), **refs)
        return dst

    def rb3(self, v, s):
        self.emit(Instr(RB3, s=s), dst=v, a=v)
        return v

    def row(self, dst, rd, a, ra, z, s, neg=0, add=False):
        self.emit(Instr(ROW, rd=rd, ra=ra, s=s, neg=neg, mode=ADD if add else SET), dst=dst, a=a, z=z)

    def dot(self, a, ra, b, rb, s):
        zv = self.new("z")
        self.emit(Instr(DOT, ra=ra, rb=rb, s=s), dst=zv, a=a, b=b)
        return zv

    def smac(self, za, zb, s1, neg1=0, second=None, pin=None):
        zv = V("z", pin) if pin is not None else self.new("z")
        ins = Instr(SMAC, s1=s1, neg1=neg1)
        refs = dict(dst=zv, za=za, zb=zb)
        if second is not None:
            zc, zd2, s2, neg2 = second
            ins.two = 1
            ins.s2 = s2
            ins.neg2 = neg2
            refs["zc"] = zc
            refs["zd2"] = zd2
        self.emit(ins, **refs)
        return zv

    def seed(self, zs):
        zv = self.new("z")
        self.emit(Instr(SEED), dst=zv, a=zs)
        return zv

    def tau(self, p, x, e, e3, s):
        self.emit(Instr(TAU, s=s, mode=ADD), dst=p, a=x, z=e, zi=e3)

    def cld(self, name):
        v = self.new()
        self.emit(Instr(CLD), dst=v, cache=name)
        return v

    def cst(self, v, name):
        self.emit(Instr(CST), dst=v, cache=name)

    def mld(self, mu):
        v = self.new()
        self.emit(Instr(MLD, mu=mu), dst=v)
        return v

    def mst(self, v, mu):
        self.emit(Instr(MST, mu=mu), dst=v)

    def wb(self, v, mu):
        self.emit(Instr(WB, mu=mu), dst=v)


def virtual_access(ins, refs):
    """Reads and writes of virtual registers in program order semantics."""
    reads = []
    writes = []
    op = ins.op
    for key in ("a", "b", "za", "zb", "zc", "zd2", "z", "zi"):
        v = refs.get(key)
        if isinstance(v, V):
            reads.append(v)
    dst = refs.get("dst")
    if op in (CST, MST, WB):
        reads.append(dst)
    elif dst is not None:
        writes.append(dst)
        if op in LANE_OPS and ins.mode in (ADD,) or op in (RB3, ROW, TAU):
            reads.append(dst)
    return reads, writes


def allocate(items, reserved_z=()):
    """Interval allocation of virtual registers on program order, least recently used first."""
    last_use = {}
    first_def = {}
    for index, (ins, refs) in enumerate(items):
        reads, writes = virtual_access(ins, refs)
        for v in reads + writes:
            last_use[v] = index
            first_def.setdefault(v, index)
    free_at = {"m": {r: -1 for r in range(MATRIX_REGISTERS)},
               "z": {r: -1 for r in range(SCALAR_REGISTERS) if r not in reserved_z}}
    mapping = {}
    for index, (ins, refs) in enumerate(items):
        reads, writes = virtual_access(ins, refs)
        for v in reads + writes:
            if v in mapping:
                continue
            if v.pin is not None:
                mapping[v] = v.pin
                continue
            pool = free_at[v.kind]
            candidates = [r for r, t in pool.items() if t < index]
            if not candidates:
                raise RuntimeError(f"out of {v.kind} registers at item {index}")
            r = min(candidates, key=lambda r: pool[r])
            mapping[v] = r
            pool[r] = 10 ** 9
        for v in set(reads + writes):
            if v.pin is None and last_use[v] == index:
                free_at[v.kind][mapping[v]] = index
    return mapping


def lower(items, mapping, cache_map):
    out = []
    for ins, refs in items:
        ins = replace(ins)
        for key, v in refs.items():
            if key == "link":
                ins.note = v
                continue
            if key == "cache":
                ins.addr = cache_map[v]
                continue
            if isinstance(v, V):
                setattr(ins, key, mapping[v])
            elif isinstance(v, K):
                setattr(ins, key, v.code)
        out.append(ins)
    return out


def resources(ins):
    reads, writes = access(ins)
    reads = list(reads)
    writes = list(writes)
    if ins.op in LANE_OPS and ins.mode == ADD:
        reads.append(("m", ins.dst))
    if ins.op == RB3 or ins.op == TAU or (ins.op == ROW):
        reads.append(("m", ins.dst))
    if ins.op == CLD:
        reads.append(("c", ins.addr))
    if ins.op == CST:
        writes.append(("c", ins.addr))
    if ins.op == MLD:
        reads.append(("p", ins.mu))
    if ins.op == MST:
        writes.append(("p", ins.mu))
    if ins.op == WB:
        writes.append(("w", 0))
    return reads, writes


def dependencies(program):
    preds = [set() for _ in program]
    last_write = {}
    reads_since = {}
    for i, ins in enumerate(program):
        reads, writes = resources(ins)
        for r in reads:
            if r in last_write:
                preds[i].add(last_write[r])
        for r in writes:
            if r in last_write:
                preds[i].add(last_write[r])
            for j in reads_since.get(r, ()):
                if j != i:
                    preds[i].add(j)
        for r in reads:
            reads_since.setdefault(r, []).append(i)
        for r in writes:
            last_write[r] = i
            reads_since[r] = []
    return preds


def schedule(program, lanes=1, window=48):
    """Greedy list scheduling with the exact issue rules, links assumed local."""
    preds = dependencies(program)
    succs = [[] for _ in program]
    for i, p in enumerate(preds):
        for j in p:
            succs[j].append(i)
    height = [0] * len(program)
    for i in reversed(range(len(program))):
        ins = program[i]
        own = 1
        if ins.op in LANE_OPS:
            own = duration(ins, lanes) + 5
        height[i] = own + max((height[j] for j in succs[i]), default=0)
    remaining = [len(p) for p in preds]
    ready = [i for i in range(len(program)) if remaining[i] == 0]
    timer = Timer(lanes)
    order = []
    while ready:
        low = min(ready)
        candidates = [i for i in ready if i < low + window]
        best = None
        for i in candidates:
            t = timer_earliest(timer, program[i])
            key = (t, -height[i], i)
            if best is None or key < best[0]:
                best = (key, i)
        i = best[1]
        timer.issue(program[i])
        order.append(i)
        ready.remove(i)
        for j in succs[i]:
            remaining[j] -= 1
            if remaining[j] == 0:
                ready.append(j)
    if len(order) != len(program):
        raise RuntimeError("schedule incomplete")
    return [program[i] for i in order]


def timer_earliest(timer, ins):
    if consumes_link(ins):
        # probing a consumption must not reserve prefetch state out of order
        saved = (list(timer.requests), list(timer.ready_links), timer.rebuild_start, timer.last_request,
                 dict(timer.local_requests))
        t = timer.earliest(ins)
        (timer.requests, timer.ready_links, timer.rebuild_start, timer.last_request,
         timer.local_requests) = saved
        return t
    return timer.earliest(ins)


def unit(d, n=1):
    v = [0, 0, 0, 0]
    v[d] = n
    return v


def vec(*terms):
    v = [0, 0, 0, 0]
    for n, d in terms:
        v[d] += n
    return tuple(v)


def U(direction, *terms):
    return make_link(direction, vec(*terms))


def force_site(b):
    e3 = V("z", pin=5)
    pairs = [(mu, nu) for mu in range(4) for nu in range(mu + 1, 4)]

    # shared up quadrants
    for mu, nu in pairs:
        a = b.ldl(U(nu, (1, mu)))
        q = b.mul(a, None, 22, dag_b=1, rows2=1, link=U(mu, (1, nu)))
        b.rb3(q, 22)
        t1 = b.mul(a, None, 22, rows2=1, link=U(nu, (1, mu), (1, nu)))
        t2 = b.mul(t1, None, 22, dag_b=1, rows2=1, link=U(mu, (2, nu)))
        r = b.mul(t2, None, 23, dag_b=1, rows2=1, link=U(nu, (1, nu)))
        b.rb3(r, 21)
        g = b.ldl(U(mu, (1, mu)))
        g1 = b.mul(g, None, 22, rows2=1, link=U(nu, (2, mu)))
        g2 = b.mul(g1, None, 22, dag_b=1, rows2=1, link=U(mu, (1, mu), (1, nu)))
        b.rb3(g2, 22)
        b.mul(g2, None, 23, dag_b=1, acc=r, link=U(mu, (1, nu)))
        m = b.scl(r, C1, 26)
        b.scl(q, C0, 27, acc=m)
        b.cst(q, ("q", mu, nu))
        b.cst(m, ("m", mu, nu))

    # down plaquette prefixes
    for mu in range(4):
        for nu in range(4):
            if nu == mu:
                continue
            a = b.ldl(U(nu, (1, mu), (-1, nu)))
            qm = b.mul(a, None, 22, dag_a=1, dag_b=1, rows2=1, link=U(mu, (-1, nu)))
            b.rb3(qm, 22)
            b.cst(qm, ("d", mu, nu))

    for mu in range(4):
        v = None
        # up quadrants, sum before the last link
        for nu in range(4):
            if nu == mu:
                continue
            if mu < nu:
                m = b.cld(("m", mu, nu))
                v = b.mul(m, None, 22, dag_b=1, acc=v, link=U(nu))
            else:
                m = b.cld(("m", nu, mu))
                v = b.mul(m, None, 22, dag_a=1, dag_b=1, acc=v, link=U(nu))
        # down quadrants
        for nu in range(4):
            if nu == mu:
                continue
            a = b.ldl(U(nu, (1, mu), (-1, nu)))
            t1 = b.mul(a, None, 22, dag_a=1, dag_b=1, rows2=1, link=U(nu, (1, mu), (-2, nu)))
            t2 = b.mul(t1, None, 22, dag_b=1, rows2=1, link=U(mu, (-2, nu)))
            r = b.mul(t2, None, 23, rows2=1, link=U(nu, (-2, nu)))
            b.rb3(r, 21)
            g = b.ldl(U(mu, (1, mu)))
            g1 = b.mul(g, None, 22, dag_b=1, rows2=1, link=U(nu, (2, mu), (-1, nu)))
            g2 = b.mul(g1, None, 22, dag_b=1, rows2=1, link=U(mu, (1, mu), (-1, nu)))
            b.rb3(g2, 22)
            b.mul(g2, None, 23, dag_b=1, acc=r, link=U(mu, (-1, nu)))
            qm = b.cld(("d", mu, nu))
            m = b.scl(r, C1, 26)
            b.scl(qm, C0, 27, acc=m)
            b.mul(m, None, 22, acc=v, link=U(nu, (-1, nu)))
        # rectangles behind, all ending in U_mu(x - mu)
        behind = None
        for nu in range(4):
            if nu == mu:
                continue
            if mu < nu:
                q = b.cld(("q", mu, nu))
                dag = 0
            else:
                q = b.cld(("q", nu, mu))
                dag = 1
            qm = b.cld(("d", nu, mu))
            behind = b.mul(q, qm, 24, dag_a=dag, acc=behind)
        for nu in range(4):
            if nu == mu:
                continue
            qm = b.cld(("d", mu, nu))
            t1 = b.mul(qm, None, 22, dag_b=1, rows2=1, link=U(mu, (-1, mu), (-1, nu)))
            b.rb3(t1, 22)
            b.mul(t1, None, 24, acc=behind, link=U(nu, (-1, mu), (-1, nu)))
        scaled = b.scl(behind, C1, 25)
        b.mul(scaled, None, 22, acc=v, link=U(mu, (-1, mu)))
        # force and momentum
        u = b.ldl(U(mu))
        x = b.mul(u, v, 22)
        p = b.mld(mu)
        b.tau(p, x, EPS, e3, 17)
        b.mst(p, mu)
    return e3


def exp_start(b, mu):
    p = b.mld(mu)
    a = b.scl(p, EPS, 20)
    w = b.scl(p, EPS, 23, zi=konst(K_EXP[6]))
    return [a, w]


def exp_step(b, state, k, s, rows2=0):
    a, w = state
    state[1] = b.mul(a, w, s, rows2=rows2, zi=konst(K_EXP[k]))


def reunitarize(b, e, mu):
    x0 = b.dot(e, 0, e, 0, 22)
    d = b.dot(e, 0, e, 1, 22)
    y = newton(b, x0)
    b.row(e, 0, e, 0, y, 22)
    dy = b.smac(d, y, 22)
    b.row(e, 1, e, 0, dy, 22, neg=1, add=True)
    x1 = b.dot(e, 1, e, 1, 22)
    y1 = newton(b, x1)
    b.row(e, 1, e, 1, y1, 22)
    b.wb(e, mu)


def newton(b, x):
    y = b.seed(x)
    for _ in range(2):
        xy = b.smac(x, y, 22)
        yy = b.smac(y, y, 23)
        y = b.smac(y, konst(K_HALF3), 22, second=(xy, yy, 22, 1))
    return y


def update_site(b):
    # two links at a time, so one exponential fills the drains of the other
    for first in (0, 2):
        pair = (first, first + 1)
        states = [exp_start(b, mu) for mu in pair]
        for k, s in ((5, 24), (4, 24), (3, 24), (2, 23)):
            for state in states:
                exp_step(b, state, k, s)
        for state in states:
            exp_step(b, state, 1, 22, rows2=1)
        products = [b.mul(state[1], None, 22, rows2=1, link=U(mu)) for state, mu in zip(states, pair)]
        for e, mu in zip(products, pair):
            reunitarize(b, e, mu)


def build_body(kind):
    V.count = 0
    b = Builder()
    reserved = ()
    if kind == 0:
        e3 = force_site(b)
        reserved = (5,)
    else:
        update_site(b)
    mapping = allocate(b.items, reserved_z=reserved)
    names = []
    for ins, refs in b.items:
        if "cache" in refs and refs["cache"] not in names:
            names.append(refs["cache"])
    if len(names) > 64:
        raise RuntimeError("cache overflow")
    cache_map = {name: i for i, name in enumerate(names)}
    return lower(b.items, mapping, cache_map)


def build_init(kind):
    if kind == 0:
        return [Instr(SMAC, dst=5, za=SEL_EPS, zb=K_BASE + K_THIRD, s1=22)]
    return []


def body_cycles(body, lanes):
    timer = Timer(lanes)
    for ins in body:
        timer.issue(ins)
    return timer.done(timer.next_issue)


def best_schedule(program, lanes):
    best = None
    for window in (24, 48, 100, 400):
        body = schedule(program, lanes=lanes, window=window)
        cycles = body_cycles(body, lanes)
        if best is None or cycles < best[0]:
            best = (cycles, body)
    return best[1]


class Microcode:
    def __init__(self, lanes=1):
        self.instructions = {}
        self.links = {}
        self.order = {}
        for kind, base, link_base in ((0, FORCE_BASE, 0), (1, UPDATE_BASE, 512)):
            init = build_init(kind)
            body = best_schedule(build_body(kind), lanes)
            links = []
            for ins in body:
                if consumes_link(ins):
                    links.append(ins.note)
            links[-1] = LinkRef(links[-1].dir, links[-1].offsets, 1)
            pc = base
            for ins in init:
                self.instructions[pc] = ins
                pc += 1
            body_start = pc
            for ins in body:
                self.instructions[pc] = ins
                pc += 1
            self.instructions[pc] = Instr(LOOP, target=body_start)
            self.instructions[pc + 1] = Instr(END)
            if pc + 2 > base + 512:
                raise RuntimeError("program too long")
            for i, link in enumerate(links):
                self.links[link_base + i] = link
            for n in range(16):
                self.order[(kind, n)] = n
        self.constants = list(CONSTANTS) + [0] * (16 - len(CONSTANTS))

    def words(self):
        return {pc: ins.encode() for pc, ins in self.instructions.items()}
