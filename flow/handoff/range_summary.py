#!/usr/bin/env python3
"""The views' worst error of each port group over the read-back's points,
from the port comparisons of compare_ports.py, one file per point (named
POINT.txt). Fails where a file lacks a mode or corner, or a line is not
read.

  range_summary.py --expect MODES CORNERS FILE...
"""

import argparse
import os
import sys

GROUPS = ("west_in", "credit_out", "east_out", "ring_in", "ring_out", "scan_in", "scan_en", "scan_out")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--expect", nargs=2, required=True, metavar=("MODES", "CORNERS"))
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    modes, corners = args.expect[0].split(), args.expect[1].split()

    errors = {}
    faults = []
    for path in args.files:
        point = os.path.basename(path)[:-len(".txt")] if path.endswith(".txt") else None
        if point is None or not os.path.exists(path):
            raise SystemExit(f"{path}: missing or not named POINT.txt")
        seen = set()
        with open(path) as stream:
            lines = stream.read().splitlines()
        table = [line for line in lines if line.split() and line.split()[0] in ("func", "bist", "shift")]
        for line in table:
            words = line.split()
            if len(words) != 9:
                raise SystemExit(f"{path}: line not read: {line}")
            mode, corner, group = words[:3]
            if group not in GROUPS:
                raise SystemExit(f"{path}: unknown group {group}")
            seen.add((mode, corner))
            for check, error in (("setup", words[5]), ("hold", words[8])):
                if error == "-":
                    continue
                errors.setdefault(group, []).append((float(error), point, mode, corner, check))
        for mode in modes:
            for corner in corners:
                if (mode, corner) not in seen:
                    faults.append(f"{path}: no figures for {mode} at {corner}")
        faults += [f"{point}: {line[6:]}" for line in lines if line.startswith("FAULT ")]

    print(f"Views' error (view - flat, ps) over {len(args.files)} points, modes {' '.join(modes)}, "
          f"corners {' '.join(corners)}")
    print(f"{'group':12} {'lowest':>7}  {'at':34} {'highest':>7}  {'at'}")
    for group in GROUPS:
        if group not in errors:
            faults.append(f"group {group}: no figures")
            continue
        low = min(errors[group])
        high = max(errors[group])
        print(f"{group:12} {low[0]:+7.1f}  {' '.join(low[1:]):34} {high[0]:+7.1f}  {' '.join(high[1:])}")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
