#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gfi.rom import RomImage
from gfi.workload import run_case

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Luescher-Weisz tree-level coefficients at beta = 6, beta/3 folded in
C0 = 2.0 * 5.0 / 3.0
C1 = 2.0 * (-1.0 / 12.0)

CASES = {
    "smoke": dict(grid=0x45, eps=0.02, sweeps=[(0, 0), (1, 0)], spread=0.1, seed=11),
    "smoke_eco": dict(grid=0x45, eps=0.02, sweeps=[(0, 0), (1, 0)], spread=0.1, seed=11, eco=True),
    "workload": dict(grid=0x45, eps=0.05, sweeps=[(0, 0), (0, 1), (1, 0), (1, 1)], spread=None, seed=21),
    "halo_t": dict(grid=0xC0, eps=0.05, sweeps=[(0, 1), (1, 1)], spread=None, seed=31),
}


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, spec, rom, directory):
    result = run_case(rom, spec["grid"], spec["eps"], C0, C1, spec["sweeps"], spec["spread"], spec["seed"],
                      eco=spec.get("eco", False))
    os.makedirs(directory, exist_ok=True)
    grid, eps, c0, c1 = result["params"]
    params = [grid, eps & 0xFFFFFF, c0 & 0xFFFFFF, c1 & 0xFFFFFF, len(spec["sweeps"])]
    params += [(kind << 1) | par for kind, par in spec["sweeps"]]
    params += [0] * (16 - len(params))
    write_lines(os.path.join(directory, "params.hex"), params, 8)
    write_lines(os.path.join(directory, "links_in.hex"), result["links_in"], 32)
    write_lines(os.path.join(directory, "moms_in.hex"), [b for sweep in result["moms_in"] for b in sweep], 64)
    write_lines(os.path.join(directory, "stream_out.hex"), [b for sweep in result["stream_out"] for b in sweep], 64)
    write_lines(os.path.join(directory, "links_after.hex"), [w for sweep in result["links_after"] for w in sweep], 32)
    return result


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of tests/cases from the model")
    parser.add_argument("--rom", default=os.path.join(ROOT, "rtl", "microcode_rom.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    rom = RomImage(args.rom)
    for name in args.cases:
        result = write_case(name, CASES[name], rom, os.path.join(args.out, name))
        for errors in result["errors"]:
            kind, par = errors["sweep"]
            label = "force" if kind == 0 else "update"
            text = f"{name}: {label} parity {par}: max error {errors['max_error']:.3g}"
            if kind == 1:
                text += f", unitarity {errors['unitarity']:.3g}"
            print(text)


if __name__ == "__main__":
    main()
