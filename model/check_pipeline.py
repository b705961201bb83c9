#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gfi.dataflow import elements, program_pcs, undefined_reads, cache_reads_before_write, seti_scalar_rewrites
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
        timer = Timer(self.lanes, start=0, fetches=gfi.fetches(kind, par, group, self.partition))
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

                        # operands are read in the cycle after the term
                        def grab(term=term, captured=captured, link=link):
                            values = [read(term[side], link) for side in (0, 1)]
                            captured.append(tuple(values) + term[2:])
                        at(cycle + 1, 0, grab)
                    busy[lane] += len(terms)
                    zi = ins.zi if ins.mode == SETI else None
                    addend = []

                    # ADD destination and SETI scalar, read after the writes of the cycle two before the write stage
                    def fetch(dest=dest, mode=mode, zi=zi, addend=addend):
                        if dest[0] == "z":
                            return
                        if mode == ADD:
                            addend.append(m[dest[1]][dest[2]])
                        elif mode == SETI and dest[2] in (0, 4, 8):
                            addend.append(read(("z", zi) if zi < SCALAR_REGISTERS else ("k", zi), None))
                    at(busy[lane] - 1 + WRITE_LATENCY - 2, 2, fetch)

                    def put(dest=dest, captured=captured, addend=addend):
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
                        for value in addend:
                            acc = (wrap(acc[0] + value[0]), wrap(acc[1] + value[1]))
                        row = list(m[dest[1]])
                        row[dest[2]] = acc
                        m[dest[1]] = row
                    at(busy[lane] - 1 + WRITE_LATENCY, 1, put)
                    last = max(last, busy[lane] - 1 + WRITE_LATENCY)
            elif ins.op == LDL:
                at(t + 1, 1, lambda d=ins.dst, v=link: m.__setitem__(d, list(v)))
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
                at(t + 3, 1, store)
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


def program_failures(rom):
    """Register and cache use the hazard logic does not cover: reads before the group or the site iteration wrote,
    SETI scalar rewrites."""
    failures = 0
    for kind, name in ((0, "force"), (1, "update")):
        undefined = undefined_reads(rom.instructions, kind)
        for pc, register in undefined[:5]:
            print(f"{name} pc {pc}: reads {register} before the group wrote it")
        print(f"{name} program: {len(undefined)} reads before write")
        failures += len(undefined)
        stale = cache_reads_before_write(rom.instructions, kind)
        for pc, n, address in stale[:5]:
            print(f"{name} pc {pc}: reads cache word {address} in site iteration {n} before the iteration wrote it")
        print(f"{name} program: {len(stale)} cache reads before write")
        failures += len(stale)
        setis = [pc for pc in program_pcs(rom.instructions, kind)
                 if rom.instructions[pc].op in (MUL, SCL) and rom.instructions[pc].mode == SETI
                 and rom.instructions[pc].zi < SCALAR_REGISTERS]
        rewrites = 0
        schedules = 0
        if setis:
            gfi = GFI(rom, 0x45)
            for lanes in (1, 2):
                for par in (0, 1):
                    for group in range(4):
                        for partition in range(8):
                            timer = Timer(lanes, fetches=gfi.fetches(kind, par, group, partition))
                            found = seti_scalar_rewrites(rom.instructions, kind, timer)
                            for seti_pc, pc, n in found[:5]:
                                print(f"{name} pc {seti_pc}: SETI scalar rewritten by pc {pc} in iteration {n} "
                                      f"(lanes {lanes}, parity {par}, group {group}, partition {partition})")
                            rewrites += len(found)
                            schedules += 1
        print(f"{name} program: {len(setis)} SETI with a scalar register, {rewrites} rewrites before the last "
              f"write stage in {schedules} group schedules")
        failures += rewrites
    return failures


def main():
    parser = argparse.ArgumentParser(description="check the register use of the ROM and that the issue rules give the "
                                                 "sequential result")
    parser.add_argument("--rom", default=os.path.join(ROOT, "rtl", "microcode_rom.v"))
    parser.add_argument("--partition", type=int, default=3)
    parser.add_argument("--program-only", action="store_true", help="only the register-use checks")
    args = parser.parse_args()
    rom = RomImage(args.rom)
    failures = program_failures(rom)
    if args.program_only:
        print("PASS" if failures == 0 else f"FAIL ({failures})")
        sys.exit(1 if failures else 0)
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
