#!/usr/bin/env python3
"""Write a parent module with one instance of a LEF macro, every signal pin
brought out to a parent port of the same name.

  wrap_macro.py MACRO.lef PARENT.v [--parent NAME] [--instance NAME]
"""

import argparse
import re

from layout_files import Library


def signal_pins(path):
    blocks = [master for master in Library([path]).masters.values() if master.is_block]
    if len(blocks) != 1:
        raise SystemExit(f"{path}: {len(blocks)} block macros, expected one")
    signals = {name: pin.direction for name, pin in blocks[0].pins.items() if pin.use not in ("POWER", "GROUND")}
    return blocks[0].name, signals


def ports(signals):
    """{port: (direction, (high, low) or None)}, bus bits gathered."""
    found = {}
    for name, direction in signals.items():
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = found.setdefault(base, {"direction": direction, "indices": []})
        if entry["direction"] != direction:
            raise SystemExit(f"bus {base} mixes directions")
        if index is not None:
            entry["indices"].append(index)
    result = {}
    for base, entry in found.items():
        indices = sorted(entry["indices"])
        if indices and indices != list(range(indices[0], indices[-1] + 1)):
            raise SystemExit(f"bus {base} has gaps")
        result[base] = (entry["direction"], (indices[-1], indices[0]) if indices else None)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("verilog")
    parser.add_argument("--parent", default="parent")
    parser.add_argument("--instance", default="u_engine")
    args = parser.parse_args()

    macro, signals = signal_pins(args.lef)
    buses = ports(signals)
    keywords = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    names = sorted(buses)
    lines = [f"module {args.parent} ({', '.join(names)});"]
    for name in names:
        direction, width = buses[name]
        if direction not in keywords:
            raise SystemExit(f"{args.lef}: pin {name} has no direction")
        lines.append(f"  {keywords[direction]} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines.append(f"  {macro} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.verilog, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{args.verilog}: {args.parent} with {macro} {args.instance}, {len(signals)} signal pins")


if __name__ == "__main__":
    main()
