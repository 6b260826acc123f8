#!/usr/bin/env python3
"""Write the read-back's reference parent of a LEF macro: every signal pin
brought out to a parent port of the same name, and flops of the parent's own
on clock branches that start at ports of their own.

  reference_parent.py MACRO.lef PARENT.v [--parent NAME] [--instance NAME]
"""

import argparse

from wrap_macro import ports, signal_pins

FLOP = "DFFHQNx1_ASAP7_75t_R"
BRANCH = "BUFx4_ASAP7_75t_R"
CLOCKS = {"clk": "core", "ring_clk": "ring"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("verilog")
    parser.add_argument("--parent", default="mrl_reference")
    parser.add_argument("--instance", default="u_engine")
    args = parser.parse_args()

    macro, signals = signal_pins(args.lef)
    buses = ports(signals)
    missing = [clock for clock in CLOCKS if buses.get(clock, ("",))[0] != "INPUT"]
    if missing:
        raise SystemExit(f"{args.lef}: no clock input {', '.join(missing)}")
    names = sorted(buses)
    branch_ports = [f"{domain}_branch_clk" for domain in CLOCKS.values()]
    lines = [f"module {args.parent} ({', '.join(names + branch_ports)});"]
    for name in names:
        direction, width = buses[name]
        if direction not in ("INPUT", "OUTPUT"):
            raise SystemExit(f"{args.lef}: pin {name} is neither input nor output")
        lines.append(f"  {direction.lower()} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    for port in branch_ports:
        lines.append(f"  input {port};")

    # The parent's own clock branches and flops. The budgets count from the
    # flops' clock pins, and the read-back sets each branch buffer's delay.
    for domain in CLOCKS.values():
        lines.append(f"  wire {domain}_branch;")
        lines.append(f"  {BRANCH} {domain}_branch_buffer (.A({domain}_branch_clk), .Y({domain}_branch));")
        for role in ("launch", "capture"):
            lines.append(f"  {FLOP} {domain}_{role} (.CLK({domain}_branch), .D(1'b0), .QN());")

    lines.append(f"  {macro} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.verilog, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{args.verilog}: {args.parent} with {macro} {args.instance}, {len(signals)} signal pins, "
          f"{len(CLOCKS) * 2} flops on {len(CLOCKS)} branches")


if __name__ == "__main__":
    main()
