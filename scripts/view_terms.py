#!/usr/bin/env python3
"""Account for the difference between a Liberty view of the engine, timed in
the fitting parent, and flat timing, term by term, for one west input and
one east output in setup and hold at one corner.

  view_terms.py --dir DIR --corner C [--parent-derates]

DIR holds the path reports of flow/handoff/view_terms.tcl: flat_C_*.rpt
(flat timing), parent_C_*.rpt (the parent on the view) and alone_C_*.rpt
(the top alone as the view writer times it) with the flow's parasitics and
no derate (flow), sign-off's and no derate (signoff), and sign-off's with the
derate (derated). With --parent-derates the parent derates the view's
clock-to-output arcs, as release 1.0's integration notes asked; without, it
leaves them as the views give them. Each term is what it adds to the view's
slack against flat timing's, and the terms add up to the whole difference.
"""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(?P<cap>-?\d+\.\d+)\s+)?(?:(?P<slew>-?\d+\.\d+)\s+)?(?P<delay>-?\d+\.\d+)\s+"
                 r"(?P<time>-?\d+\.\d+)\s+(?:[\^v]\s+)?(?P<text>\S.*)$")
TOTAL = re.compile(r"^\s*(?P<time>-?\d+\.\d+)\s+(?P<text>data (?:arrival|required) time|slack.*)$")


class Path:
    """The launch and capture rows of a full_clock_expanded path report."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            lines = stream.read().splitlines()
        if not any(line.startswith("Startpoint") for line in lines):
            raise SystemExit(f"{path}: no path")
        self.startpoint = next(line.split()[1] for line in lines if line.startswith("Startpoint"))
        start = next(index for index, line in enumerate(lines) if line.startswith("----"))
        self.launch, self.capture, self.slack = [], [], None
        part = self.launch
        for line in lines[start + 1:]:
            if line.startswith("----"):
                part = None
                continue
            total = TOTAL.match(line)
            if total:
                if total["text"] == "data arrival time" and part is self.launch:
                    part = self.capture
                elif total["text"].startswith("slack"):
                    self.slack = float(total["time"])
                continue
            row = ROW.match(line)
            if row and part is not None:
                part.append((float(row["delay"]), float(row["time"]), row["text"].strip()))
            elif line.strip() and part is not None:
                raise SystemExit(f"{path}: line not read: {line}")
        if self.slack is None:
            raise SystemExit(f"{path}: no slack")

    def row(self, rows, pattern):
        hits = [row for row in rows if re.search(pattern, row[2])]
        if len(hits) != 1:
            raise SystemExit(f"{self.path}: {len(hits)} rows match {pattern}")
        return hits[0]

    def delay(self, rows, pattern):
        return self.row(rows, pattern)[0]

    def time(self, rows, pattern):
        return self.row(rows, pattern)[1]

    def last_clock_pin(self, rows):
        hits = [row for row in rows if re.search(r"/CLK \(", row[2])]
        if not hits:
            raise SystemExit(f"{self.path}: no register clock pin")
        return hits[-1][1]

    def arrival(self):
        return self.launch[-1][1]


def west(paths, corner, check):
    """Terms of an input: the capture register's clock and check against the
    reference register's arrival, the port's driver and the data delay."""
    flat, parent = paths["flat"], paths["parent"]
    period = 800.0 if check == "max" else 0.0
    sign = 1.0 if check == "max" else -1.0
    port = r"^w_req\S* \(in\)$"

    reference_flat = flat.time(flat.launch, "input external delay") - flat.delay(flat.launch, "input external delay")
    reference_view = parent.delay(parent.launch, "clock network delay")
    driver_flat = flat.delay(flat.launch, port)
    driver_view = parent.delay(parent.launch, port)
    pin_flat = flat.delay(flat.capture, r"^clk \(in\)")
    pin_view = parent.delay(parent.capture, r"^clk \(in\)")
    crpr_flat = flat.delay(flat.capture, "reconvergence")
    crpr_view = parent.delay(parent.capture, "reconvergence")

    def margin(path):
        # What the check asks of the data, from the clock pin: clock, check,
        # less the data delay from the port
        data = path.arrival() - (path.time(path.launch, port) if path is flat else 0.0)
        clock = path.last_clock_pin(path.capture) - period - (pin_flat if path is flat else 0.0)
        check_time = path.delay(path.capture, r"library (setup|hold) time")
        return sign * (clock + check_time - data)

    terms = {
        "reference register arrival": sign * (reference_flat - reference_view),
        "input driver": sign * (driver_flat - driver_view),
        "clock pin driver": sign * (pin_view - pin_flat),
        "extraction (flow against sign-off)": margin(paths["flow"]) - margin(paths["signoff"]),
        "derate on data and clock": margin(paths["signoff"]) - margin(paths["derated"]),
        "common clock path credit": sign * (crpr_view - crpr_flat),
    }
    return terms


def east(paths, corner, check, parent_derates):
    """Terms of an output: the launch clock and data to the port against the
    reference register's arrival."""
    flat, parent = paths["flat"], paths["parent"]
    period = 800.0 if check == "max" else 0.0
    sign = 1.0 if check == "max" else -1.0
    derate = (1.05 if check == "max" else 0.95) if parent_derates else 1.0

    reference_flat = flat.last_clock_pin(flat.capture) - period
    reference_view = parent.delay(parent.capture, "clock network delay")
    crpr_flat = flat.delay(flat.capture, "reconvergence")
    crpr_view = parent.delay(parent.capture, "reconvergence")
    pin_flat = flat.delay(flat.launch, r"^clk \(in\)")
    pin_view = parent.delay(parent.launch, r"^clk \(in\)")
    arc = parent.delay(parent.launch, r"^u_engine/e_res")
    arc_undrated = arc / derate

    flow, signoff, derated = (paths[name].arrival() for name in ("flow", "signoff", "derated"))
    terms = {
        "reference register arrival": sign * (reference_view - reference_flat),
        "clock pin driver": -sign * (pin_view - pin_flat),
        "extraction (flow against sign-off)": -sign * (flow - signoff),
        "derate on data and clock": -sign * ((arc - arc_undrated) - (derated - signoff)),
        "common clock path credit": sign * (crpr_view - crpr_flat),
    }
    return terms


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--parent-derates", action="store_true")
    args = parser.parse_args()
    lines = []
    for side, check in (("west", "max"), ("west", "min"), ("east", "max"), ("east", "min")):
        paths = {name: Path(f"{args.dir}/{prefix}_{args.corner}_{side}_{check}.rpt")
                 for name, prefix in (("flat", "flat"), ("parent", "parent"), ("flow", "alone_flow"),
                                      ("signoff", "alone_signoff"), ("derated", "alone_derated"))}
        if side == "west":
            terms = west(paths, args.corner, check)
        else:
            terms = east(paths, args.corner, check, args.parent_derates)
        difference = paths["parent"].slack - paths["flat"].slack
        terms["model tables at the parent's slews and load, and the rest"] = difference - sum(terms.values())
        port = paths["flat"].startpoint if side == "west" else \
            next(line.split()[1] for line in open(paths["flat"].path) if line.startswith("Endpoint"))
        lines.append(f"{args.corner} {'setup' if check == 'max' else 'hold'} {port}: view {paths['parent'].slack:.1f} ps, "
                     f"flat {paths['flat'].slack:.1f} ps, difference {difference:+.1f} ps")
        for name, value in terms.items():
            lines.append(f"    {name:58} {value:+6.1f}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
