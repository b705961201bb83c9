#!/usr/bin/env python3
import re
import sys
from pathlib import Path

INSERTION_MAX_PS = 595.0
SKEW_MAX_PS = 100.0
PARTITIONS = 8
WORST = 5


def fail(message):
    print(f"insertion_skew: FAIL: {message}")
    sys.exit(1)


def read_sinks(path):
    if not path.is_file():
        fail(f"{path} not found")
    sinks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path} line {number} is not 'pin early late'")
        try:
            early, late = float(fields[1]), float(fields[2])
        except ValueError:
            fail(f"{path} line {number} has no arrival times")
        # midway between early and late, so that the on-chip variation derate cancels
        sinks.append((fields[0], (early + late) / 2))
    if not sinks:
        fail(f"{path} lists no clock sinks")
    return sinks


def level_of(pin):
    found = re.match(r"u_partition_(\d+)/", pin)
    return f"u_partition_{found.group(1)}" if found else "gfi_top"


def judge(corner, sinks):
    failures = []
    if all(abs(time) < 1e-6 for _, time in sinks):
        fail(f"{corner}: every clock arrival is zero, so the clock was not propagated")
    levels = {}
    for pin, time in sinks:
        levels.setdefault(level_of(pin), []).append(time)
    partitions = [f"u_partition_{index}" for index in range(PARTITIONS)]
    for name in partitions:
        if name not in levels:
            fail(f"{corner}: no core_clk sink in {name}")

    print(f"{corner}: {len(sinks)} core_clk sinks")
    print(f"  {'level':<14} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8}")
    for name in partitions + (["gfi_top"] if "gfi_top" in levels else []):
        times = levels[name]
        print(f"  {name:<14} {len(times):>6} {min(times):>8.1f} {sum(times) / len(times):>8.1f} {max(times):>8.1f}")

    ordered = sorted(sinks, key=lambda sink: sink[1])
    print(f"  latest sinks:")
    for pin, time in reversed(ordered[-WORST:]):
        print(f"    {time:7.1f} ps  {pin}")
    print(f"  earliest sinks:")
    for pin, time in ordered[:WORST]:
        print(f"    {time:7.1f} ps  {pin}")

    insertion = ordered[-1][1]
    if insertion > INSERTION_MAX_PS:
        late = sum(1 for _, time in sinks if time > INSERTION_MAX_PS)
        failures.append(f"{corner}: insertion {insertion:.1f} ps at {ordered[-1][0]}, "
                        f"{late} sinks over {INSERTION_MAX_PS:.0f} ps")
    inside = [time for name in partitions for time in levels[name]]
    skew = max(inside) - min(inside)
    print(f"{corner}: insertion up to {insertion:.1f} ps (at most {INSERTION_MAX_PS:.0f}), "
          f"skew across the partitions {skew:.1f} ps (at most {SKEW_MAX_PS:.0f})")
    if skew > SKEW_MAX_PS:
        failures.append(f"{corner}: skew across the partitions {skew:.1f} ps")
    return failures


def main():
    if len(sys.argv) != 2:
        fail("usage: insertion_skew.py FLAT_TIMING_DIR")
    folder = Path(sys.argv[1])
    failures = []
    for corner in ("slow", "fast"):
        failures += judge(corner, read_sinks(folder / f"{corner}_func" / "clock_sinks.txt"))
    for failure in failures:
        print(f"insertion_skew: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("insertion_skew: passed")


if __name__ == "__main__":
    main()
