#!/usr/bin/env python3
"""Clock arrival from each clock pin of the engine to its reference register, by clock driver.

  driver_arrival.py --engine NAME=DIR [--engine NAME=DIR ...] --points POINT...
                    [--corners SS TT FF] [--clocks clk ring_clk] [--mode func]
                    [--out FILE] [--rst] [--max-spread PS]

Reads DIR/POINT/MODE_CORNER.drivers of the reference parent's sessions.
"""

import argparse
import os
import sys


def point_driver(point):
    words = point.split("_")
    if len(words) != 3:
        raise SystemExit(f"point {point} is not DATA_CLOCK_LOAD")
    return words[1]


def read_drivers(path, corner, point, clocks):
    if not os.path.exists(path):
        raise SystemExit(f"{path}: missing")
    arrivals = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if len(words) != 8 or words[0] != "driver":
                raise SystemExit(f"{where}: line not read: {line.strip()}")
            _, line_corner, clock, line_point = words[:4]
            try:
                port_early, port_late, register_early, register_late = map(float, words[4:])
            except ValueError:
                raise SystemExit(f"{where}: line not read: {line.strip()}")
            if (line_corner, line_point) != (corner, point):
                raise SystemExit(f"{where}: {line_corner} {line_point} in the file of {corner} {point}")
            if clock not in clocks:
                raise SystemExit(f"{where}: unexpected clock {clock}")
            if clock in arrivals:
                raise SystemExit(f"{where}: {clock} given twice")
            arrivals[clock] = (register_early - port_early, register_late - port_late)
    missing = [clock for clock in clocks if clock not in arrivals]
    if missing:
        raise SystemExit(f"{path}: no arrival of {', '.join(missing)}")
    return arrivals


def text_table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = [f"# {title}"]
    for row in [header] + rows:
        cells = [cell.ljust(width) if column < 3 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine", action="append", required=True, metavar="NAME=DIR")
    parser.add_argument("--points", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out")
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("--max-spread", type=float)
    args = parser.parse_args()

    engines = []
    for entry in args.engine:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            raise SystemExit(f"--engine {entry} is not NAME=DIR")
        engines.append((name, folder))
    drivers = [point_driver(point) for point in args.points]
    if len(set(drivers)) != len(drivers):
        raise SystemExit(f"points {' '.join(args.points)} repeat a clock driver")

    header = ["engine", "clock", "corner"]
    for driver in drivers:
        header += [f"{driver}_early", f"{driver}_late"]
    header += ["spread_early", "spread_late"]
    rows = []
    spreads = []
    for name, folder in engines:
        arrivals = {}
        for point in args.points:
            for corner in args.corners:
                path = os.path.join(folder, point, f"{args.mode}_{corner}.drivers")
                arrivals[(point, corner)] = read_drivers(path, corner, point, args.clocks)
        for clock in args.clocks:
            for corner in args.corners:
                row = [name, clock, corner]
                by_point = [arrivals[(point, corner)][clock] for point in args.points]
                for early, late in by_point:
                    row += [f"{early:.1f}", f"{late:.1f}"]
                for edge, values in (("early", [pair[0] for pair in by_point]), ("late", [pair[1] for pair in by_point])):
                    spread = max(values) - min(values)
                    row.append(f"{spread:.1f}")
                    spreads.append((spread, f"{name} {clock} {corner} {edge}"))
                rows.append(row)

    title = (f"Clock arrival (ps) from the clock pin to the reference register, {args.mode} mode, "
             f"by the driver on the clock pins ({' '.join(args.points)}); spread = max - min over the drivers")
    table = rst_table(header, rows) if args.rst else text_table(title, header, rows)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(table)
    sys.stdout.write(table)

    if args.max_spread is not None:
        over = [(spread, what) for spread, what in spreads if spread > args.max_spread]
        for spread, what in over:
            print(f"SPREAD {what}: {spread:.2f} ps, above {args.max_spread:g} ps")
        if over:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
