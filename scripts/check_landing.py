#!/usr/bin/env python3
"""Checks that every slice's registers land within the window of the top's mean clock arrival."""
import argparse
import pathlib
import re
import sys

RUNS = ["ss.func", "ss.shift", "ff.func", "ff.shift"]
SLICES = [f"u_slice{index}" for index in range(8)]
HEADER = re.compile(r"^(ss|ff) (func|shift): top registers (\d+), mean arrival (-?\d+\.\d) ps$")
LINE = re.compile(
    r"^(u_slice\d)\s+(\d+) registers, from the top's mean: "
    r"earliest\s+([+-]\d+\.\d) latest\s+([+-]\d+\.\d) mean\s+([+-]\d+\.\d) ps$"
)


def read_run(path):
    lines = path.read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no header line")
    slices = {}
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        slices[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    if sorted(slices) != SLICES:
        raise ValueError(f"{path}: slices {sorted(slices)}, expected {SLICES}")
    return slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--limit", type=float, default=55.0)
    args = parser.parse_args()

    misses = []
    for run in RUNS:
        path = args.folder / f"{run}.landing.txt"
        try:
            slices = read_run(path)
        except (OSError, ValueError) as error:
            print(f"landing: {error}")
            return 2
        earliest = min(low for low, _ in slices.values())
        latest = max(high for _, high in slices.values())
        print(f"landing {run}: {earliest:+.1f} to {latest:+.1f} ps from the top's mean (limit {args.limit:.1f} ps)")
        for name, (low, high) in slices.items():
            if low < -args.limit or high > args.limit:
                misses.append(f"{run} {name} {low:+.1f} to {high:+.1f} ps")
    if misses:
        print(f"landing: MISS, {len(misses)} outside the window: " + ", ".join(misses))
        return 1
    print("landing: MET")
    return 0


if __name__ == "__main__":
    sys.exit(main())
