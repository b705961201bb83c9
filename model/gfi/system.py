from .engine import Engine, load_matrix
from .fixed import to_unsigned, wrap
from .isa import LOOP, END, FORCE_BASE, UPDATE_BASE, LINK_FORCE_BASE, LINK_UPDATE_BASE
from .lattice import Grid, PARTITIONS, SITES, group_sites, group_rank_coords
from .timing import Timer

KIND_MOMENTUM = 0
KIND_LINK = 1


def pack_row(row):
    word = 0
    for j, (re, im) in enumerate(row):
        word |= to_unsigned(re, 18) << (36 * j)
        word |= to_unsigned(im, 18) << (36 * j + 18)
    return word


def unpack_row(word):
    return tuple((wrap((word >> (36 * j)) & 0x3FFFF, 18), wrap((word >> (36 * j + 18)) & 0x3FFFF, 18))
                 for j in range(3))


def pack_momentum_payload(reals):
    word = 0
    for k, value in enumerate(reals):
        word |= to_unsigned(value, 24) << (24 * k)
    return word


def unpack_momentum_payload(word):
    return tuple(wrap((word >> (24 * k)) & 0xFFFFFF, 24) for k in range(8))


def header(kind, partition, mu, site):
    return (kind << 254) | (partition << 251) | (mu << 249) | (site << 242)


def momentum_beat(partition, mu, site, reals):
    return header(KIND_MOMENTUM, partition, mu, site) | pack_momentum_payload(reals)


def link_beat(partition, mu, site, row0, row1):
    return header(KIND_LINK, partition, mu, site) | pack_row(row0) | (pack_row(row1) << 108)


class GFI:
    def __init__(self, microcode, grid_byte=0x45, eps=0, c0=0, c1=0, eco=False):
        self.code = microcode
        self.grid = Grid(grid_byte)
        self.grid_byte = grid_byte
        self.eps = eps
        self.c0 = c0
        self.c1 = c1
        self.eco = eco
        self.banks = [[[None] * SITES for _ in range(4)] for _ in range(PARTITIONS)]
        self.memo = {}
        self.engines = [Engine(microcode, self, p) for p in range(PARTITIONS)]

    def loaded(self, owner, mu, s):
        key = (owner, mu, s)
        m = self.memo.get(key)
        if m is None:
            row0, row1 = self.banks[owner][mu][s]
            m = load_matrix(row0, row1)
            self.memo[key] = m
        return m

    def store(self, partition, mu, s, row0, row1):
        self.banks[partition][mu][s] = (row0, row1)
        self.memo.pop((partition, mu, s), None)

    def link_words(self):
        words = []
        for p in range(PARTITIONS):
            for mu in range(4):
                for s in range(SITES):
                    row0, row1 = self.banks[p][mu][s]
                    words.append(pack_row(row0))
                    words.append(pack_row(row1))
        return words

    def load_link_words(self, words):
        for p in range(PARTITIONS):
            for mu in range(4):
                for s in range(SITES):
                    base = (p * 4 + mu) * 256 + 2 * s
                    self.banks[p][mu][s] = (unpack_row(words[base]), unpack_row(words[base + 1]))
        self.memo = {}

    def sweep(self, kind, par, momenta):
        """momenta[g][p][n]: eight reals per slot. Returns out beats [g][p][n]."""
        out = []
        self.last_stage = {}
        for g in range(4):
            sites = group_sites(g, par)
            group_out = []
            for p in range(PARTITIONS):
                stage = list(momenta[g][p])
                self.engines[p].run(kind, par, g, stage)
                self.last_stage[(g, p)] = stage
                beats = []
                for n in range(64):
                    mu = n & 3
                    s = sites[n >> 2]
                    if kind == 0:
                        beats.append(momentum_beat(p, mu, s, stage[n]))
                    else:
                        row0, row1 = self.banks[p][mu][s]
                        beats.append(link_beat(p, mu, s, row0, row1))
                group_out.append(beats)
            out.append(group_out)
        return out

    def fetches(self, kind, par, group, partition):
        """(halo, bank) of every link the group consumes, in program order."""
        code = self.code
        base = LINK_UPDATE_BASE if kind else LINK_FORCE_BASE
        fetches = []
        for n in range(16):
            coords = group_rank_coords(code.order[(kind, n)], group, par)
            address = base
            while True:
                ref = code.links[address]
                owner, mu, _ = self.grid.resolve(partition, coords, ref)
                fetches.append((owner != partition, mu))
                if ref.last:
                    break
                address += 1
        return fetches

    def group_cycles(self, kind, par, group, partition, lanes, halo=True):
        code = self.code
        fetches = self.fetches(kind, par, group, partition)
        if not halo:
            fetches = [(False, mu) for _, mu in fetches]
        timer = Timer(lanes, start=0, fetches=fetches)
        pc = UPDATE_BASE if kind else FORCE_BASE
        n = 0
        while True:
            ins = code.instructions[pc]
            t = timer.issue(ins)
            pc += 1
            if ins.op == LOOP and n < 15:
                n += 1
                pc = ins.target
                timer.loop_taken()
            elif ins.op == END:
                return timer.done(t)

