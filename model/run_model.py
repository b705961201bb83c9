#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gfi.rom import RomImage
from gfi.system import GFI
from gfi.timing import duration, HALO_LATENCY
from gfi.isa import LANE_OPS, FORCE_BASE, UPDATE_BASE, LOOP
from gfi.workload import run_case

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GRIDS = {"default (0x45)": 0x45, "t only (0xc0)": 0xC0, "x only (0x03)": 0x03}


def worst_group(gfi, kind, lanes, halo):
    return max(gfi.group_cycles(kind, par, group, p, lanes, halo)
               for par in (0, 1) for group in range(4) for p in range(8))


def lane_busy(rom, base, lanes):
    total = 0
    pc = base
    while rom.instructions[pc].op != LOOP:
        ins = rom.instructions[pc]
        if ins.op in LANE_OPS:
            total += duration(ins, lanes)
        pc += 1
    return total


def main():
    parser = argparse.ArgumentParser(description="fixed-point error against double precision, and cycle counts")
    parser.add_argument("--rom", default=os.path.join(ROOT, "rtl", "microcode_rom.v"))
    parser.add_argument("--skip-errors", action="store_true")
    args = parser.parse_args()
    rom = RomImage(args.rom)

    if not args.skip_errors:
        result = run_case(rom, 0x45, 0.05, 10.0 / 3.0, -1.0 / 6.0, [(0, 0), (0, 1), (1, 0)], None, 5)
        for errors in result["errors"]:
            kind, par = errors["sweep"]
            if kind == 0:
                print(f"force parity {par}: max abs error of P' reals {errors['max_error']:.3g}")
            else:
                print(f"update parity {par}: max abs error of U' reals {errors['max_error']:.3g}, "
                      f"max |U U^dag - I| {errors['unitarity']:.3g} "
                      f"(double result rounded to 18 bits: {errors['rounded_reference_unitarity']:.3g})")

    for lanes in (1, 2):
        force_busy = lane_busy(rom, FORCE_BASE, lanes)
        update_busy = lane_busy(rom, UPDATE_BASE, lanes)
        print(f"lanes {lanes}: lane busy per site, force {force_busy}, update {update_busy}, "
              f"per link {(force_busy + update_busy) / 4:.1f}")
        for name, grid in GRIDS.items():
            gfi = GFI(rom, grid)
            for halo in (False, True):
                force = worst_group(gfi, 0, lanes, halo)
                update = worst_group(gfi, 1, lanes, halo)
                link_cycles = (force + update) / 64
                label = f"{HALO_LATENCY}-cycle halo" if halo else "no halo wait"
                print(f"  grid {name}, {label}: force group {force}, update group {update}, "
                      f"link_cycles {link_cycles:.1f}, x lanes {link_cycles * lanes:.1f}")


if __name__ == "__main__":
    main()
