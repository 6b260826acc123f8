#!/usr/bin/env python3
"""Registers whose fan-in cone reads other sources in a patched netlist."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Cells as {instance: (cell, {pin: [nets]})}, and the module's ports."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]*);", body, re.M):
        for name in names.split(","):
            ports.add((kind, name.strip()))
    cells = {}
    for cell, instance, pins in INSTANCE.findall(body):
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        connections = {}
        for pin, value in CONNECTION.findall(pins):
            value = value.strip()
            if value.startswith("{"):
                nets = [net_name(part) for part in value[1:-1].split(",")]
            else:
                nets = [net_name(value)]
            connections[pin] = nets
        cells[net_name(instance)] = (cell, connections)
    if not cells:
        sys.exit(f"{path}: no cells read")
    return cells, ports


def drivers(cells):
    """The source of each net: a cell's output, or a macro pin that no cell drives."""
    driver = {}
    for instance, (cell, pins) in cells.items():
        if cell[0].isupper() and "_ASAP7_" in cell:
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        driver[net] = (instance, pin)
    for instance, (cell, pins) in cells.items():
        if "_ASAP7_" not in cell:
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net not in driver:
                        index = len(nets) - 1 - bit
                        driver[net] = (instance, f"{pin}[{index}]" if len(nets) > 1 else pin)
    return driver


def support(cells, driver, start_nets):
    """Registers, macro pins, ports and constants that a set of nets reads."""
    sources = set()
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            sources.add(net)
            continue
        if net not in driver:
            sources.add(f"port {net}")
            continue
        instance, pin = driver[net]
        cell, pins = cells[instance]
        if "_ASAP7_" not in cell:
            sources.add(f"{instance}/{pin}")
        elif REGISTER_CELLS.match(cell):
            sources.add(f"register {instance}")
        elif cell.startswith("TIE"):
            sources.add(f"constant {cell}")
        else:
            for other, nets in pins.items():
                if other not in OUTPUT_PINS:
                    stack.extend(nets)
    return sources


def register_cones(path):
    cells, _ = read_netlist(path)
    driver = drivers(cells)
    cones = {}
    for instance, (cell, pins) in cells.items():
        if REGISTER_CELLS.match(cell) and "D" in pins:
            cones[instance] = support(cells, driver, pins["D"])
    return cones


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="netlist of the frozen RTL")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--expect", action="append", default=[],
                        help="REGISTER=SOURCE,... that the patch must add; every other register must keep its cone")
    args = parser.parse_args()

    frozen = register_cones(args.frozen)
    patched = register_cones(args.patched)
    changed = {}
    for name in sorted(set(frozen) | set(patched)):
        if name not in patched:
            print(f"removed register {name}")
            changed[name] = None
        elif name not in frozen:
            print(f"new register {name}")
            changed[name] = None
        elif frozen[name] != patched[name]:
            added = sorted(patched[name] - frozen[name])
            dropped = sorted(frozen[name] - patched[name])
            changed[name] = (added, dropped)
            print(f"changed cone {name}: {len(frozen[name])} -> {len(patched[name])} sources")
            for source in added:
                print(f"  + {source}")
            for source in dropped:
                print(f"  - {source}")
    print(f"{len(frozen)} registers in the frozen netlist, {len(patched)} in the patched one, {len(changed)} changed")

    expected = {}
    for item in args.expect:
        register, _, sources = item.partition("=")
        expected[register] = sorted(filter(None, sources.split(",")))
    if expected:
        failed = False
        for register, sources in expected.items():
            if register not in changed or changed[register] is None:
                print(f"FAIL: {register} is not a changed register")
                failed = True
            elif changed[register] != (sources, []):
                print(f"FAIL: {register} adds {changed[register][0]} and drops {changed[register][1]}, not {sources}")
                failed = True
        for register in changed:
            if register not in expected:
                print(f"FAIL: {register} changed, and the patch does not cover it")
                failed = True
        if failed:
            sys.exit(1)
        print("the changed cones are those that the patch covers")


if __name__ == "__main__":
    main()
