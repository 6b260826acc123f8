#!/usr/bin/env python3
"""Check that every instance of a Verilog netlist has its supply pins joined
to the module's own supply nets.

  check_supply_netlist.py NETLIST.v [--power VDD] [--ground VSS]
"""

import argparse
import re

from layout_files import report, run

DECLARATIONS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def statements(text):
    """(module, statement) for every statement of every module, comments dropped."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            module = None
            words = words[1:]
            if not words:
                continue
            statement = " ".join(words)
        if words[0] == "module":
            module = words[1].split("(")[0]
            continue
        if module is not None:
            yield module, statement.strip()


def connection(statement, pin):
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()\s]*)\s*\)", statement)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    instances = 0
    faults = []
    for module, statement in statements(text):
        first = statement.split()[0]
        if first in DECLARATIONS:
            continue
        head = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\(", statement)
        if head is None:
            faults.append(f"{module}: statement not read: {statement[:60]}")
            continue
        instances += 1
        cell, name = head.groups()
        for pin in (args.power, args.ground):
            net = connection(statement, pin)
            if net != pin:
                found = "no connection" if net is None else f"net '{net}'"
                faults.append(f"{module}/{name} ({cell}): {pin} has {found}")
    if instances == 0:
        faults.append("no instances")
    return report([f"{args.netlist}: {instances} instances checked for {args.power} and {args.ground} joined to "
                   f"the module's own"], faults)


if __name__ == "__main__":
    run(main)
