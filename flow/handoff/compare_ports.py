#!/usr/bin/env python3
"""Set the port slacks of the engine's Liberty view in a parent beside those
of flat timing, by port group, mode and corner, and fail where the view
misses a budget, times a group that flat timing does not, or reads a slack
more than 3 ps above flat timing's or more than 10 ps below it.

  compare_ports.py --view DIR --flat DIR --flat-summary DIR --out FILE

With --off-budget, for a parent whose drivers and loads are not those that
the budgets assume, a slack below zero is noted and not a fault.
"""

import argparse
import glob
import os
import sys

# A view may read at most this much more slack than flat timing, and at
# most this much less (ps)
ABOVE = 3.0
BELOW = 10.0


def read_ports(folder):
    """{(mode, corner, group): (setup, hold)} and {(mode, corner, clock): words}."""
    slacks, arrivals = {}, {}
    files = sorted(glob.glob(os.path.join(folder, "*.ports")))
    if not files:
        raise SystemExit(f"{folder}: no .ports files")
    for path in files:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] == "ports" and len(words) == 6:
                    slacks[tuple(words[1:4])] = tuple(words[4:6])
                elif words and words[0] == "arrival":
                    arrivals[tuple(words[1:4])] = words[4:]
                elif words:
                    raise SystemExit(f"{path}: line not read: {line.strip()}")
    return slacks, arrivals


def value(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--flat-summary", help="the flat timing step's folder, whose summaries the flat runs must repeat")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Port slack (ps) of the Liberty view in a parent against flat timing")
    parser.add_argument("--off-budget", action="store_true")
    args = parser.parse_args()

    view, _ = read_ports(args.view)
    flat, arrivals = read_ports(args.flat)
    faults, notes = [], []

    # The flat runs here must be those of the flat timing step.
    for key in sorted({key[:2] for key in view}) if args.flat_summary else []:
        name = f"{key[0]}_{key[1]}.txt"
        ours, step = os.path.join(args.flat, name), os.path.join(args.flat_summary, name)
        if not os.path.exists(step):
            faults.append(f"{step}: missing, so the flat figures cannot be tied to the flat timing step")
        elif open(ours).read() != open(step).read():
            faults.append(f"{ours} differs from {step}: the flat timing step ran on other inputs")

    lines = [f"{args.title}; error = view - flat,",
             f"which must lie between -{BELOW:.0f} and +{ABOVE:.0f} ps",
             "",
             f"{'mode':6} {'corner':6} {'group':16} {'setup view':>10} {'flat':>8} {'error':>7}"
             f" {'hold view':>10} {'flat':>8} {'error':>7}"]
    for key in sorted(view, key=lambda key: (key[0], key[1], key[2])):
        if key not in flat:
            faults.append(f"{' '.join(key)}: no flat figure")
            continue
        row = [f"{key[0]:6} {key[1]:6} {key[2]:16}"]
        for index in (0, 1):
            ours, theirs = value(view[key][index]), value(flat[key][index])
            if (ours is None) != (theirs is None):
                faults.append(f"{' '.join(key)}: timed by {'flat timing' if ours is None else 'the view'} alone")
            if ours is not None and ours < 0:
                (notes if args.off_budget else faults).append(
                    f"{' '.join(key)}: the view misses the budget by {-ours:.1f} ps")
            check = "setup" if index == 0 else "hold"
            if ours is not None and theirs is not None:
                if ours - theirs > ABOVE:
                    faults.append(f"{' '.join(key)} {check}: the view reads {ours - theirs:.1f} ps above flat timing")
                elif theirs - ours > BELOW:
                    faults.append(f"{' '.join(key)} {check}: the view reads {theirs - ours:.1f} ps below flat timing")
            error = "-" if ours is None or theirs is None else f"{ours - theirs:+.1f}"
            row.append(f"{view[key][index]:>10} {flat[key][index]:>8} {error:>7}")
        lines.append(" ".join(row))
    lines += ["", "Reference register of flat timing (early, late, mean arrival in ps)"]
    for key in sorted(arrivals):
        lines.append(f"{' '.join(key):20} {' '.join(arrivals[key])}")
    if notes:
        lines += [""] + [f"NOTE {note}, off the budgets' driver and load" for note in notes]
    if faults:
        lines += [""] + [f"FAULT {fault}" for fault in faults]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
