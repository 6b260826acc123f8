#!/usr/bin/env python3
"""Port arcs of the engine's timing view, from flat timing of the engine.

Flat timing (the engine with its partitions in place, its mode constraints,
the sign-off parasitics, budgets counted from the reference register, no
common clock path credit) gives each port's worst setup and hold slack
(--target). The base view in the fitting parent, with the parent's budgets
and the clock arrival table, gives its own (--view). Each arc is moved by the difference, so that the
view reads in a parent what flat timing reads. The clock tree arcs are moved
so that a parent's driver at the clock pin, seen through the pin's lumped
capacitance, plus the arc at the parent's transition gives the block's
arrival at a register with its own driver and pin wire (--block-table, the
top's reference register and its arrival, and --base, that register's
arrival in the base view's session, which has no driver).

  view_shifts.py --corner C --target FILE... --view FILE... --lib BASE_LIB
                 --table FILE --block-table FILE --base FILE --out SHIFTS
  view_shifts.py --corner C --target FILE... --view FILE... --lib LIB
                 --table FILE --check
      the view's slacks must equal flat timing's within 0.5 ps, and the
      clock pins' arrival and clock tree arcs in the parent must span the
      table's mean arrival
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_views  # noqa: E402

TOLERANCE = 0.5
OUTPUTS = ("w_req_credit", "e_res_", "s_ring_out", "scan_out")


def read(paths, corner, slews=None):
    """{(mode, port): (setup, hold)} and {clock: (pin, early, late)} at one
    corner, and each clock pin's slew into slews"""
    slacks, arrivals = {}, {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "pin" and len(words) == 6:
                    if words[2] == corner:
                        slacks[(words[1], words[3])] = tuple(None if word == "-" else float(word) for word in words[4:])
                elif words[0] == "arrival" and len(words) == 6:
                    if words[1] == corner:
                        arrivals[words[2]] = (words[3], float(words[4]), float(words[5]))
                elif words[0] == "slew" and len(words) == 5:
                    if words[1] == corner and slews is not None:
                        slews[words[2]] = float(words[4])
                else:
                    raise SystemExit(f"{path}: line not read: {line.strip()}")
    if not slacks and not arrivals:
        raise SystemExit(f"{' '.join(paths)}: nothing at {corner}")
    return slacks, arrivals


def read_table(path, corner):
    """{clock: (reference pin, early, late, mean)} of a clock arrival table."""
    found = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            clock, table_corner, early, late, mean, pin = line.split()
            if table_corner == corner:
                found[clock] = (pin, float(early), float(late), float(mean))
    if set(found) != {"clk", "ring_clk"}:
        raise SystemExit(f"{path}: the table gives {sorted(found)} at {corner}")
    return found


def tree_arcs(path):
    """{clock: (index, min table, max table)} of the clock tree arcs' rising
    tables, by the transition at the clock pin."""
    text, found = liberty_views.read(path)
    templates = dict(re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\s*\(\s*\"([^\"]*)\"", text))
    arcs = {}
    for clock in ("clk", "ring_clk"):
        tables = {}
        for _, kind, timing in found.get(clock, []):
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            rise = [group for group in timing.children if group.name() == "cell_rise"]
            if len(rise) != 1:
                raise SystemExit(f"{path}: {clock} {kind} has no single rising table")
            body = text[rise[0].start:rise[0].end]
            own = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
            index = own.group(1) if own else templates.get(rise[0].argument())
            if index is None:
                raise SystemExit(f"{path}: no index for {clock} {kind}")
            values = liberty_views.numbers_of(body)
            axis = [float(number) for number in index.split(",")]
            if len(values) != len(axis):
                raise SystemExit(f"{path}: {clock} {kind} is not a table by transition alone")
            tables[kind] = (axis, values)
        if set(tables) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise SystemExit(f"{path}: {clock} lacks a clock tree arc")
        arcs[clock] = (tables["min_clock_tree_path"], tables["max_clock_tree_path"])
    return arcs


def at(table, slew):
    """The table's value at a transition, linear between its points."""
    axis, values = table
    if slew <= axis[0]:
        return values[0]
    for index in range(1, len(axis)):
        if slew <= axis[index] or index == len(axis) - 1:
            left, right = axis[index - 1], axis[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (slew - left) / (right - left)
    return values[-1]


def compare(target, view):
    """(mode, port, index, target, view) for every slack that both time;
    faults where one side alone times a path."""
    pairs, faults = [], []
    if set(target) != set(view):
        faults.append(f"ports differ: {sorted(set(target) ^ set(view))[:5]}")
    for key in sorted(set(target) & set(view)):
        for index in (0, 1):
            ours, theirs = target[key][index], view[key][index]
            if (ours is None) != (theirs is None):
                faults.append(f"{key[0]} {key[1]} {'setup' if index == 0 else 'hold'}: timed by "
                              f"{'the view' if ours is None else 'flat timing'} alone")
            elif ours is not None:
                pairs.append((key[0], key[1], index, ours, theirs))
    return pairs, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--target", nargs="+", required=True)
    parser.add_argument("--view", nargs="+", required=True)
    parser.add_argument("--table", help="the hand-off's clock arrival table")
    parser.add_argument("--block-table", help="the top's own clock arrival table, of its reference registers")
    parser.add_argument("--base")
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--joined", help="outputs whose arcs were joined, and the gap (ps)")
    parser.add_argument("--lib", help="the view, whose clock tree arcs are read or checked")
    args = parser.parse_args()

    target, _ = read(args.target, args.corner)
    slews = {}
    view, parent = read(args.view, args.corner, slews)
    pairs, faults = compare(target, view)
    if not args.lib or not args.table:
        parser.error("--lib and --table are needed")
    arcs = tree_arcs(args.lib)
    table = read_table(args.table, args.corner)
    for clock in table:
        if clock not in parent or clock not in slews:
            raise SystemExit(f"no arrival or slew of {clock} at the engine's pin in the view's parent")

    if args.check:
        joined = {}
        if args.joined:
            with open(args.joined) as stream:
                joined = {line.split()[0]: float(line.split()[1]) for line in stream if line.strip()}
        worst = max((abs(theirs - ours) for _, port, _, ours, theirs in pairs if port not in joined), default=0.0)
        for mode, port, index, ours, theirs in pairs:
            if port in joined:
                # Setup and hold each lose half the gap, to within the
                # difference between the arcs' shapes and their means.
                if not -joined[port] / 2 - 2.0 <= theirs - ours <= TOLERANCE:
                    faults.append(f"{mode} {port} {'setup' if index == 0 else 'hold'}: view {theirs:.2f} ps, "
                                  f"flat {ours:.2f} ps, arcs joined over a gap of {joined[port]:.2f} ps")
            elif abs(theirs - ours) > TOLERANCE:
                faults.append(f"{mode} {port} {'setup' if index == 0 else 'hold'}: view {theirs:.2f} ps, "
                              f"flat {ours:.2f} ps")
        # Pin arrival and the clock tree arcs must span the mean arrival of
        # the clock arrival table.
        for clock, (pin, early, late, mean) in table.items():
            low = parent[clock][1] + at(arcs[clock][0], slews[clock])
            high = parent[clock][2] + at(arcs[clock][1], slews[clock])
            print(f"{args.corner} {clock}: pin and clock tree arcs give {low:.1f} to {high:.1f} ps, "
                  f"mean arrival {mean:.1f} ps")
            if not low <= mean <= high:
                faults.append(f"{clock}: the clock tree arcs give {low:.1f} to {high:.1f} ps, "
                              f"outside the mean arrival {mean:.1f} ps")
        for fault in faults:
            print(f"FAULT {args.corner} {fault}")
        print(f"{args.corner}: {len(pairs)} port slacks, the view within {worst:.2f} ps of flat timing; "
              f"{len(joined)} outputs with joined arcs, gaps up to {max(joined.values(), default=0.0):.2f} ps")
        return 1 if faults else 0

    if not (args.base and args.out):
        parser.error("--base and --out are needed without --check")
    if faults:
        for fault in faults:
            print(f"FAULT {args.corner} {fault}")
        return 1

    lines = [f"# Arc shifts (ps) of the engine's view at {args.corner}, written by scripts/view_shifts.py"]
    for mode, port, index, ours, theirs in pairs:
        delta = theirs - ours
        if not port.startswith(OUTPUTS):
            kind = "setup" if index == 0 else "hold"
        else:
            kind = "max" if index == 0 else "min"
            delta = delta if index == 0 else -delta
        lines.append(f"{port} {kind} {delta:.3f}")

    # The base session has no driver at the clock pin, so its arrival at the
    # block's reference register is that at a transition of zero; the arcs
    # give how much more the parent's transition adds.
    block = read_table(args.block_table, args.corner)
    _, base = read([args.base], args.corner)
    for clock, (pin, early, late, _) in block.items():
        if clock not in base or base[clock][0] != pin:
            raise SystemExit(f"no arrival of {clock} at {pin} in {args.base}")
        _, base_early, base_late = base[clock]
        _, pin_early, pin_late = parent[clock]
        low, high = arcs[clock]
        slope = (at(low, slews[clock]) + at(high, slews[clock]) - at(low, 0.0) - at(high, 0.0)) / 2
        delta = (early + late) / 2 - (base_early + base_late) / 2 - (pin_early + pin_late) / 2 - slope
        lines.append(f"{clock} tree_min {delta:.3f}")
        lines.append(f"{clock} tree_max {delta:.3f}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(lines) - 1} shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
