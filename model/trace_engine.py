#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gfi.engine import pack_momentum
from gfi.fixed import convert_18
from gfi.isa import LANE_OPS, LOOP, END, MST, CST, WB, SMAC, DOT, SEED, disassemble
from gfi.lattice import PARTITIONS
from gfi.rom import RomImage
from gfi.system import GFI, pack_momentum_payload, pack_row, unpack_momentum_payload
from gfi.timing import Timer

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def hex_matrix(m):
    return " ".join(f"{re & 0xFFFFFF:06x}:{im & 0xFFFFFF:06x}" for re, im in m)


def main():
    parser = argparse.ArgumentParser(description="per-instruction trace of one engine group of a test case")
    parser.add_argument("case")
    parser.add_argument("--sweep", type=int, default=0)
    parser.add_argument("--group", type=int, default=0)
    parser.add_argument("--partition", type=int, default=0)
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--eco", action="store_true", help="round to nearest even in writeback")
    parser.add_argument("--limit", type=int, default=0, help="stop after this many instructions (0: all)")
    parser.add_argument("--rom", default=os.path.join(ROOT, "rtl", "microcode_rom.v"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directory = os.path.join(ROOT, "tests", "cases", args.case)
    params = read_hex(os.path.join(directory, "params.hex"))
    rom = RomImage(args.rom)

    def signed(v):
        return v - (1 << 24) if v >> 23 else v

    gfi = GFI(rom, params[0], signed(params[1]), signed(params[2]), signed(params[3]), eco=args.eco)
    gfi.load_link_words(read_hex(os.path.join(directory, "links_in.hex")))
    moms = read_hex(os.path.join(directory, "moms_in.hex"))
    for k in range(args.sweep + 1):
        kind = params[5 + k] >> 1
        par = params[5 + k] & 1
        momenta = [[[unpack_momentum_payload(moms[((k * 4 + g) * 8 + p) * 64 + n]) for n in range(64)]
                    for p in range(PARTITIONS)] for g in range(4)]
        if k < args.sweep:
            gfi.sweep(kind, par, momenta)
            continue
        for g in range(args.group):
            for p in range(PARTITIONS):
                gfi.engines[p].run(kind, par, g, list(momenta[g][p]))

        timer = Timer(args.lanes, start=0, fetches=gfi.fetches(kind, par, args.group, args.partition))
        lines = [f"case {args.case} sweep {args.sweep} kind {kind} parity {par} group {args.group} "
                 f"partition {args.partition} lanes {args.lanes}; cycle is the issue cycle after the start pulse at 0"]
        count = [0]
        last_pc = [0]

        def observe(pc, n, engine):
            ins = rom.instructions[pc]
            last_pc[0] = pc
            t = timer.issue(ins)
            if ins.op == LOOP and n < 15:
                timer.loop_taken()
            if args.limit and count[0] >= args.limit:
                return
            count[0] += 1
            text = f"{t:7d} n{n:<2d} {pc:4d} {disassemble(ins)}"
            if ins.op in LANE_OPS and ins.op not in (SMAC, DOT):
                text += " -> " + hex_matrix(engine.m[ins.dst])
            elif ins.op in (SMAC, DOT, SEED):
                z = engine.z[ins.dst]
                text += f" -> {z[0] & 0xFFFFFF:06x}:{z[1] & 0xFFFFFF:06x}"
            elif ins.op == MST:
                text += f" -> {pack_momentum_payload(pack_momentum(engine.m[ins.dst])):048x}"
            elif ins.op == WB:
                rows = [[(convert_18(re, gfi.eco), convert_18(im, gfi.eco)) for re, im in engine.m[ins.dst][3 * r:3 * r + 3]]
                        for r in range(2)]
                text += f" -> {pack_row(rows[0]):027x} {pack_row(rows[1]):027x}"
            elif ins.op not in (CST, LOOP, END):
                text += " -> " + hex_matrix(engine.m[ins.dst])
            lines.append(text)

        stage = list(momenta[args.group][args.partition])
        gfi.engines[args.partition].run(kind, par, args.group, stage, observe=observe)
        end_pc = last_pc[0] + 1
        end = timer.issue(rom.instructions[end_pc])
        lines.append(f"{end:7d} n15 {end_pc:4d} {disassemble(rom.instructions[end_pc])}")
        done = timer.done(end)
        lines.append(f"done {done}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{count[0] + 1} instructions, done at cycle {done}")
        return


if __name__ == "__main__":
    main()
