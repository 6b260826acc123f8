#!/usr/bin/env python3
"""Check that every pin of a LEF abstract lies on the edge, layers and span
that a pin table gives for its port group.

  check_lef_pins.py ABSTRACT.lef TABLE

Each line of the table names a port pattern (only '*' is a wildcard, so bus
brackets stand for themselves), an edge (west, east, south, north, or 'over'
for a supply pin with straps across the block), the layers it may use, and
for an edge the span along that edge in um, measured from the block's lower
left corner. Signal pins are matched with edge lines and supply pins with
'over' lines. Every pin must match exactly one line, and every line at least
one pin.
"""

import argparse
import re

from layout_files import CheckError, Library, report, run

EDGES = ("west", "east", "south", "north")


def read_table(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[1] == "over" and len(words) == 3:
                low = high = None
            elif words[1] in EDGES and len(words) == 5:
                low, high = float(words[3]), float(words[4])
            else:
                raise CheckError(f"{path}:{number}: expected 'PORTS EDGE LAYERS FROM TO' or 'PORTS over LAYERS'")
            pattern = re.compile("^" + ".*".join(re.escape(part) for part in words[0].split("*")) + "$")
            rows.append({"text": words[0], "pattern": pattern, "edge": words[1],
                         "layers": set(words[2].split(",")), "span": (low, high), "line": number})
    return rows


def edge_of(shape, size, tolerance=1e-4):
    """Edges that a shape touches."""
    _, x1, y1, x2, y2 = shape
    width, height = size
    touched = []
    if x1 <= tolerance:
        touched.append("west")
    if x2 >= width - tolerance:
        touched.append("east")
    if y1 <= tolerance:
        touched.append("south")
    if y2 >= height - tolerance:
        touched.append("north")
    return touched


def check(master, rows):
    faults = []
    size = (master.width, master.height)
    matched = {id(row): 0 for row in rows}
    for name in sorted(master.pins):
        pin = master.pins[name]
        supply = pin.use in ("POWER", "GROUND")
        owners = [row for row in rows if row["pattern"].match(name) and (row["edge"] == "over") == supply]
        if len(owners) != 1:
            faults.append(f"{name}: matches {len(owners)} table lines")
            continue
        row = owners[0]
        matched[id(row)] += 1
        if not pin.shapes:
            faults.append(f"{name}: no shapes")
            continue
        layers = {shape[0] for shape in pin.shapes}
        if row["edge"] == "over":
            if not layers & row["layers"]:
                faults.append(f"{name}: on {','.join(sorted(layers))}, none of them {','.join(sorted(row['layers']))}")
            continue
        for shape in pin.shapes:
            layer = shape[0]
            edges = edge_of(shape, size)
            if layer not in row["layers"]:
                faults.append(f"{name}: on {layer}, expected {','.join(sorted(row['layers']))}")
            if edges != [row["edge"]]:
                found = ",".join(edges) if edges else "no edge"
                faults.append(f"{name}: on the {found} edge, expected {row['edge']}")
                continue
            along = (shape[2] + shape[4]) / 2 if row["edge"] in ("west", "east") else (shape[1] + shape[3]) / 2
            low, high = row["span"]
            if not low <= along <= high:
                faults.append(f"{name}: at {along:.3f} um along the {row['edge']} edge, outside {low}-{high}")
    for row in rows:
        if matched[id(row)] == 0:
            faults.append(f"table line {row['line']} ({row['text']}): no pin")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("table")
    args = parser.parse_args()

    rows = read_table(args.table)
    blocks = [master for master in Library([args.lef]).masters.values() if master.is_block]
    if len(blocks) != 1:
        raise CheckError(f"{args.lef}: {len(blocks)} block macros, expected one")
    master = blocks[0]
    signals = sum(1 for pin in master.pins.values() if pin.use not in ("POWER", "GROUND"))
    return report([f"{master.name}: {signals} signal pins and {len(master.pins) - signals} supply pins "
                   f"against {args.table}"], check(master, rows))


if __name__ == "__main__":
    run(main)
