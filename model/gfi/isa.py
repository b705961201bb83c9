from dataclasses import dataclass, field

END, MUL, SCL, RB3, ROW, DOT, SMAC, TAU, LDL, CLD, CST, MLD, MST, WB, SEED, LOOP = range(16)

NAMES = ["END", "MUL", "SCL", "RB3", "ROW", "DOT", "SMAC", "TAU",
         "LDL", "CLD", "CST", "MLD", "MST", "WB", "SEED", "LOOP"]

LANE_OPS = {MUL, SCL, RB3, ROW, DOT, SMAC, TAU}

SET, ADD, SETI = 0, 1, 2

# scalar select codes
SEL_C0 = 6
SEL_C1 = 7
SEL_EPS = 8
K_BASE = 16

WORD_BITS = 40
FORCE_BASE = 0
UPDATE_BASE = 512
LINK_FORCE_BASE = 0
LINK_UPDATE_BASE = 512
MATRIX_REGISTERS = 8
SCALAR_REGISTERS = 6
FIFO_DEPTH = 4


@dataclass
class Instr:
    op: int
    dst: int = 0
    a: int = 0
    b: int = 0
    s: int = 0
    neg: int = 0
    mode: int = 0
    dag_a: int = 0
    dag_b: int = 0
    rows2: int = 0
    z: int = 0
    zi: int = 0
    bl: int = 0
    rd: int = 0
    ra: int = 0
    rb: int = 0
    rel: int = 0
    addr: int = 0
    mu: int = 0
    target: int = 0
    za: int = 0
    zb: int = 0
    s1: int = 0
    neg1: int = 0
    two: int = 0
    zc: int = 0
    zd2: int = 0
    s2: int = 0
    neg2: int = 0
    note: str = field(default="", compare=False)

    def encode(self):
        word = self.op << 36
        if self.op == SMAC:
            word |= self.dst << 33
            word |= self.za << 28
            word |= self.zb << 23
            word |= self.s1 << 18
            word |= self.neg1 << 17
            word |= self.two << 16
            word |= self.zc << 11
            word |= self.zd2 << 6
            word |= self.s2 << 1
            word |= self.neg2
            return word
        word |= self.dst << 33
        word |= self.a << 30
        word |= self.b << 27
        word |= self.s << 22
        word |= self.neg << 21
        word |= self.mode << 19
        word |= self.dag_a << 18
        word |= self.dag_b << 17
        word |= self.rows2 << 16
        if self.op in (CLD, CST):
            word |= self.rel << 6
            word |= self.addr
        elif self.op in (MLD, MST, WB):
            word |= self.mu
        elif self.op == LOOP:
            word |= self.target
        else:
            word |= self.z << 11
            word |= self.zi << 6
            if self.op == MUL:
                word |= self.bl << 5
            if self.op == ROW:
                word |= self.rd << 4
                word |= self.ra << 2
            if self.op == DOT:
                word |= self.ra << 4
                word |= self.rb << 2
        return word


def decode(word):
    op = (word >> 36) & 15
    if op == SMAC:
        return Instr(op=op, dst=(word >> 33) & 7, za=(word >> 28) & 31, zb=(word >> 23) & 31,
                     s1=(word >> 18) & 31, neg1=(word >> 17) & 1, two=(word >> 16) & 1,
                     zc=(word >> 11) & 31, zd2=(word >> 6) & 31, s2=(word >> 1) & 31, neg2=word & 1)
    ins = Instr(op=op, dst=(word >> 33) & 7, a=(word >> 30) & 7, b=(word >> 27) & 7,
                s=(word >> 22) & 31, neg=(word >> 21) & 1, mode=(word >> 19) & 3,
                dag_a=(word >> 18) & 1, dag_b=(word >> 17) & 1, rows2=(word >> 16) & 1)
    if op in (CLD, CST):
        ins.rel = (word >> 6) & 1
        ins.addr = word & 63
    elif op in (MLD, MST, WB):
        ins.mu = word & 3
    elif op == LOOP:
        ins.target = word & 1023
    else:
        ins.z = (word >> 11) & 31
        ins.zi = (word >> 6) & 31
        if op == MUL:
            ins.bl = (word >> 5) & 1
        if op == ROW:
            ins.rd = (word >> 4) & 3
            ins.ra = (word >> 2) & 3
        if op == DOT:
            ins.ra = (word >> 4) & 3
            ins.rb = (word >> 2) & 3
    return ins


def strip(ins):
    return decode(ins.encode())


@dataclass(frozen=True)
class LinkRef:
    dir: int
    offsets: tuple = ()
    last: int = 0

    def encode(self):
        # [12] last, [11:10] dir, [9:8] d1, [7:5] n1, [4:3] d2, [2:0] n2 (n signed, -2..2)
        word = self.last << 12
        word |= self.dir << 10
        steps = list(self.offsets) + [(0, 0)] * (2 - len(self.offsets))
        d1, n1 = steps[0]
        d2, n2 = steps[1]
        word |= d1 << 8
        word |= (n1 & 7) << 5
        word |= d2 << 3
        word |= n2 & 7
        return word

    def vector(self):
        v = [0, 0, 0, 0]
        for d, n in self.offsets:
            v[d] += n
        return tuple(v)


def signed3(value):
    return value - 8 if value & 4 else value


def decode_link(word):
    offsets = []
    n1 = signed3((word >> 5) & 7)
    n2 = signed3(word & 7)
    if n1:
        offsets.append(((word >> 8) & 3, n1))
    if n2:
        offsets.append(((word >> 3) & 3, n2))
    return LinkRef(dir=(word >> 10) & 3, offsets=tuple(offsets), last=(word >> 12) & 1)


def make_link(direction, vector):
    steps = [(d, vector[d]) for d in range(4) if vector[d]]
    if len(steps) > 2 or any(abs(n) > 2 for _, n in steps):
        raise ValueError("link offset out of range")
    return LinkRef(dir=direction, offsets=tuple(steps))


def disassemble(ins):
    name = NAMES[ins.op]
    if ins.op == SMAC:
        text = f"{name} z{ins.dst} = {'-' if ins.neg1 else ''}s{ins.za}*s{ins.zb}>>{ins.s1}"
        if ins.two:
            text += f" {'-' if ins.neg2 else '+'} s{ins.zc}*s{ins.zd2}>>{ins.s2}"
        return text
    if ins.op == MUL:
        b = "L" if ins.bl else f"m{ins.b}"
        return (f"{name} m{ins.dst} {'=+'[ins.mode == ADD]} m{ins.a}{'+' if ins.dag_a else ''} x "
                f"{b}{'+' if ins.dag_b else ''} >>{ins.s}{' rows2' if ins.rows2 else ''}"
                f"{' neg' if ins.neg else ''}{' seti s' + str(ins.zi) if ins.mode == SETI else ''}")
    if ins.op == SCL:
        return (f"{name} m{ins.dst} {'=+'[ins.mode == ADD]} m{ins.a} x s{ins.z} >>{ins.s}"
                f"{' seti s' + str(ins.zi) if ins.mode == SETI else ''}{' rows2' if ins.rows2 else ''}")
    if ins.op in (CLD, CST):
        return f"{name} m{ins.dst} [{ins.addr}{'+4n' if ins.rel else ''}]"
    if ins.op in (MLD, MST, WB):
        return f"{name} m{ins.dst} mu{ins.mu}"
    if ins.op == LOOP:
        return f"{name} {ins.target}"
    if ins.op == ROW:
        return (f"{name} m{ins.dst}.r{ins.rd} {'=+'[ins.mode == ADD]} m{ins.a}.r{ins.ra} x s{ins.z} >>{ins.s}"
                f"{' neg' if ins.neg else ''}")
    if ins.op == DOT:
        return f"{name} z{ins.dst} = m{ins.a}.r{ins.ra} . m{ins.b}.r{ins.rb} >>{ins.s}"
    if ins.op == SEED:
        return f"{name} z{ins.dst} = seed(z{ins.a})"
    if ins.op == TAU:
        return f"{name} m{ins.dst} += tau(m{ins.a}) s{ins.z} s{ins.zi} >>{ins.s}"
    if ins.op == RB3:
        return f"{name} m{ins.dst} <- m{ins.a} >>{ins.s}"
    return f"{name} m{ins.dst}"
