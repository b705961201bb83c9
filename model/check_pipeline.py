#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gfi.engine import expand_momentum, pack_momentum
from gfi.fixed import wrap, convert_18
from gfi.isa import (MUL, SCL, RB3, ROW, DOT, SMAC, TAU, LDL, CLD, CST, MLD, MST, WB, SEED, LOOP, END,
                     ADD, SETI, SEL_C0, SEL_C1, SEL_EPS, K_BASE, SCALAR_REGISTERS, FORCE_BASE, UPDATE_BASE,
                     LINK_FORCE_BASE, LINK_UPDATE_BASE)
from gfi.lattice import group_rank_coords, site_index
from gfi.rom import RomImage
from gfi.seed import seed_value
from gfi.system import GFI
from gfi.timing import Timer, WRITE_LATENCY
from gfi.workload import initial_links, random_momentum

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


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


class Pipeline:
    """Executes one group with every read and write at its cycle, using the issue cycles of the timing rules."""

    def __init__(self, rom, gfi, partition, lanes):
        self.rom = rom
        self.gfi = gfi
        self.partition = partition
        self.lanes = lanes

    def run(self, kind, par, group, momenta, cache):
        rom = self.rom
        gfi = self.gfi
        m = [[(0, 0)] * 9 for _ in range(8)]
        z = [(0, 0)] * SCALAR_REGISTERS
        events = defaultdict(list)
        timer = Timer(self.lanes, start=0, halo_flags=gfi.halo_flags(kind, par, group, self.partition))
        pc = UPDATE_BASE if kind else FORCE_BASE
        link_pointer = LINK_UPDATE_BASE if kind else LINK_FORCE_BASE
        link_base = link_pointer
        n = 0
        last = 0

        def konst(code):
            if code == SEL_C0:
                return (gfi.c0, 0)
            if code == SEL_C1:
                return (gfi.c1, 0)
            if code == SEL_EPS:
                return (gfi.eps, 0)
            if code >= K_BASE:
                return (rom.constants[code - K_BASE], 0)
            return (0, 0)

        def read(source, link):
            kind_ = source[0]
            if kind_ == "m":
                return m[source[1]][source[2]]
            if kind_ == "z":
                return z[source[1]]
            if kind_ == "l":
                return link[source[1]]
            return konst(source[1])

        # a cycle's reads happen before the writes at its end
        def at(cycle, phase, action):
            events[cycle].append((phase, action))

        while True:
            ins = rom.instructions[pc]
            t = timer.issue(ins)
            pc += 1
            rank = rom.order[(kind, n)]
            coords = group_rank_coords(rank, group, par)
            site = site_index(coords)
            link = None
            if ins.op == LDL or (ins.op == MUL and ins.bl):
                ref = rom.links[link_pointer]
                link_pointer = link_base if ref.last else link_pointer + 1
                owner, mu, s = gfi.grid.resolve(self.partition, coords, ref)
                link = gfi.loaded(owner, mu, s)
            if ins.op in (MUL, SCL, RB3, ROW, DOT, SMAC, TAU):
                busy = [t] * self.lanes
                for index, (dest, mode, terms) in enumerate(elements(ins)):
                    lane = 0 if ins.op in (DOT, SMAC) else index % self.lanes
                    captured = []
                    for k, term in enumerate(terms):
                        cycle = busy[lane] + k

                        def grab(term=term, captured=captured, link=link):
                            captured.append((read(term[0], link), read(term[1], link)) + term[2:])
                        at(cycle, 0, grab)
                    busy[lane] += len(terms)
                    zi = ins.zi if ins.mode == SETI else None

                    def put(dest=dest, mode=mode, captured=captured, zi=zi):
                        acc_r = 0
                        acc_i = 0
                        for a, b, ca, cb, neg, shift in captured:
                            ar, ai = a
                            br, bi = b
                            if ca:
                                ai = -ai
                            if cb:
                                bi = -bi
                            tr = wrap((ar * br - ai * bi) >> shift)
                            ti = wrap((ar * bi + ai * br) >> shift)
                            acc_r += -tr if neg else tr
                            acc_i += -ti if neg else ti
                        acc = (wrap(acc_r), wrap(acc_i))
                        if dest[0] == "z":
                            z[dest[1]] = acc
                            return
                        old = m[dest[1]][dest[2]]
                        if mode == ADD:
                            acc = (wrap(old[0] + acc[0]), wrap(old[1] + acc[1]))
                        elif mode == SETI and dest[2] in (0, 4, 8):
                            zv = read(("z", zi) if zi < SCALAR_REGISTERS else ("k", zi), None)
                            acc = (wrap(acc[0] + zv[0]), wrap(acc[1] + zv[1]))
                        row = list(m[dest[1]])
                        row[dest[2]] = acc
                        m[dest[1]] = row
                    at(busy[lane] - 1 + WRITE_LATENCY, 1, put)
                    last = max(last, busy[lane] - 1 + WRITE_LATENCY)
            elif ins.op == LDL:
                at(t, 1, lambda d=ins.dst, v=link: m.__setitem__(d, list(v)))
            elif ins.op == CLD:
                address = (ins.addr + 4 * n) % 64 if ins.rel else ins.addr
                at(t + 1, 1, lambda d=ins.dst, a=address: m.__setitem__(d, list(cache[a])))
            elif ins.op == CST:
                address = (ins.addr + 4 * n) % 64 if ins.rel else ins.addr
                at(t, 0, lambda s=ins.dst, a=address: cache.__setitem__(a, list(m[s])))
            elif ins.op == MLD:
                slot = 4 * rank + ins.mu
                at(t + 1, 1, lambda d=ins.dst, slot=slot: m.__setitem__(d, expand_momentum(momenta[slot])))
            elif ins.op == MST:
                slot = 4 * rank + ins.mu
                at(t, 0, lambda s=ins.dst, slot=slot: momenta.__setitem__(slot, pack_momentum(m[s])))
            elif ins.op == WB:
                captured = []
                for step, picks in enumerate(((0, 1), (2, 3), (4, 5))):
                    at(t + step, 0, lambda s=ins.dst, picks=picks, captured=captured: captured.extend(m[s][e] for e in picks))

                def store(mu=ins.mu, site=site, captured=captured):
                    rows = [tuple((convert_18(re, gfi.eco), convert_18(im, gfi.eco)) for re, im in captured[3 * r:3 * r + 3])
                            for r in range(2)]
                    gfi.store(self.partition, mu, site, rows[0], rows[1])
                at(t + 4, 1, store)
            elif ins.op == SEED:
                at(t, 1, lambda d=ins.dst, a=ins.a: z.__setitem__(d, (seed_value(z[a][0]), 0)))
            elif ins.op == LOOP:
                if n < 15:
                    n += 1
                    pc = ins.target
                    timer.loop_taken()
            elif ins.op == END:
                break
        for cycle in sorted(events):
            for phase, action in sorted(events[cycle], key=lambda item: item[0]):
                action()
        return timer.done(t)


def main():
    parser = argparse.ArgumentParser(description="check that the issue rules give the sequential result")
    parser.add_argument("--rom", default=os.path.join(ROOT, "rtl", "microcode_rom.v"))
    parser.add_argument("--partition", type=int, default=3)
    args = parser.parse_args()
    rom = RomImage(args.rom)
    failures = 0
    for lanes in (1, 2):
        rng = np.random.default_rng(7)
        reference = GFI(rom, 0x45, 209715, 3495253, -174763)
        initial_links(reference, rng, None)
        pipelined = GFI(rom, 0x45, 209715, 3495253, -174763)
        pipelined.banks = [[list(bank) for bank in p] for p in reference.banks]
        for kind, par in ((0, 1), (1, 1)):
            momenta = [[random_momentum(rng) for n in range(64)] for g in range(2)]
            cache = [None] * 64
            for group in range(2):
                expected = list(momenta[group])
                reference.engines[args.partition].run(kind, par, group, expected)
                got = list(momenta[group])
                cycles = Pipeline(rom, pipelined, args.partition, lanes).run(kind, par, group, got, cache)
                same = expected == got and reference.banks[args.partition] == pipelined.banks[args.partition]
                failures += 0 if same else 1
                print(f"lanes {lanes} kind {kind} parity {par} group {group}: {cycles} cycles, "
                      f"{'same as sequential' if same else 'MISMATCH'}")
    print("PASS" if failures == 0 else f"FAIL ({failures})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
