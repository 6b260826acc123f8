#!/usr/bin/env python3
"""A bad engine view for the read-back: every port arc's table keeps only
its row at the fitting point's clock transition, so the view is exact at
the fitting point and ignores the clock driver everywhere else. With
--along data each table keeps its column at the fitting point's data pin
transition or load instead, and ignores the data driver and the load.

  flatten_view.py LIB OUT --transitions PINS [--along clock|data]

PINS is the fitting point's .pins file of the reference parent on the view,
with the pins' transitions.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import liberty_views  # noqa: E402

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
KINDS = ("setup_rising", "hold_rising", "rising_edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib")
    parser.add_argument("out")
    parser.add_argument("--transitions", required=True)
    parser.add_argument("--along", choices=("clock", "data"), default="clock")
    parser.add_argument("--load", type=float, default=10.0, help="the fitting point's load, fF")
    args = parser.parse_args()

    fitting, data = {}, {}
    with open(args.transitions) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "transition":
                slews = (float(words[3]), float(words[5]))
                if words[2] in ("clk", "ring_clk"):
                    fitting[words[2]] = slews
                else:
                    data[words[2]] = slews
    if set(fitting) != {"clk", "ring_clk"}:
        raise SystemExit(f"{args.transitions}: no transitions of both clock pins")

    text, pins = liberty_views.read(args.lib)
    replacements = []
    for pin, arcs in pins.items():
        for related, kind, timing in arcs:
            if kind not in KINDS or related not in fitting:
                continue
            for group in timing.children:
                if group.name() not in TABLES:
                    continue
                body = text[group.start:group.end]
                indexes = re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)
                if len(indexes) != 2:
                    # The resets' and scan_en's arcs keep the writer's tables.
                    continue
                first = [float(value) for value in indexes[0][1].split(",")]
                second = [float(value) for value in indexes[1][1].split(",")]
                values = liberty_views.numbers_of(body)
                if args.along == "clock":
                    row = min(range(len(first)),
                              key=lambda index: min(abs(first[index] - slew) for slew in fitting[related]))
                    keep = values[row * len(second):(row + 1) * len(second)]
                    table = [keep for _ in first]
                else:
                    if kind == "rising_edge":
                        # The load index holds the output's own capacitance too.
                        own = re.search(r"pin\(\"?%s\"?\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)" % re.escape(pin), text)
                        if not own:
                            raise SystemExit(f"{args.lib}: no capacitance of {pin}")
                        targets = (args.load + float(own.group(1)),)
                    elif pin in data:
                        targets = data[pin]
                    else:
                        raise SystemExit(f"{args.transitions}: no transition of {pin}")
                    column = min(range(len(second)),
                                 key=lambda index: min(abs(second[index] - target) for target in targets))
                    table = [[values[row * len(second) + column]] * len(second) for row in range(len(first))]
                rows = ", \\\n    ".join("\"" + ",".join(f"{value:g}" for value in keep) + "\"" for keep in table)
                match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
                replacements.append((group.start + match.start(1), group.start + match.end(1), rows))
    if not replacements:
        raise SystemExit(f"{args.lib}: no port arc tables")
    with open(args.out, "w") as stream:
        stream.write(liberty_views.apply(text, replacements))
    along = "the clock transition" if args.along == "clock" else "the data transition and the load"
    print(f"{args.out}: {len(replacements)} tables flattened along {along}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
