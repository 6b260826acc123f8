#!/usr/bin/env python3
"""Clock arrival table of the engine from flat timing: each clock's
reference register (nearest the mean arrival over all registers, the
partitions' included), its early and late arrival, and the mean.

  flat_arrival_table.py --out FILE PORTS...
"""

import argparse
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "ring_clk")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    rows = {}
    for path in args.ports:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] == "arrival":
                    if len(words) != 8:
                        raise SystemExit(f"{path}: line not read: {line.strip()}")
                    _, mode, corner, clock, early, late, mean, reference = words
                    rows[(clock, corner)] = f"{clock} {corner} {early} {late} {mean} {reference}"
    missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in rows]
    if missing:
        raise SystemExit(f"no flat arrival of {', '.join(missing)}")
    with open(args.out, "w") as stream:
        stream.write("# clock corner early_ps late_ps mean_ps reference (flat timing)\n")
        for clock in CLOCKS:
            for corner in CORNERS:
                stream.write(rows[(clock, corner)] + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
