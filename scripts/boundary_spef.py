#!/usr/bin/env python3
"""Parasitics of a block's port nets, renamed for a parent that instantiates
the block and brings each pin out to a port of the same name.

A net that crosses the instance's boundary is a net of the parent, so a
timer that reads the block's SPEF under the instance path leaves its RC
network unused and sees its capacitance lumped. This file gives the parent
the same networks: instance pins and other nets of the block take the
instance path, port nets and ports keep their names.

  boundary_spef.py BLOCK.spef PARENT.spef --instance NAME --design NAME
"""

import argparse
import re

TOKEN = re.compile(r"\*(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    with open(args.spef) as stream:
        lines = stream.read().split("\n")

    header, names, ports, nets = [], {}, {}, []
    section = "header"
    net = None
    for line in lines:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*PORTS"):
            section = "ports"
            continue
        if line.startswith("*D_NET"):
            section = "net"
            net = [line]
            continue
        if section == "header":
            if line.startswith("*DESIGN "):
                line = f'*DESIGN "{args.design}"'
            header.append(line)
        elif section == "map" and line.strip():
            index, name = line.split(None, 1)
            names[index[1:]] = name.strip()
        elif section == "ports" and line.strip():
            port, direction = line.split()[:2]
            ports[port] = direction
        elif section == "net":
            net.append(line)
            if line.startswith("*END"):
                nets.append(net)
                section = "between"
    if not ports:
        raise SystemExit(f"{args.spef}: no *PORTS section")

    # Each port net takes the name of its port in the parent.
    boundary = {}
    for net in nets:
        found = [line.split()[1] for line in net[1:] if line.startswith("*P ")]
        if len(found) > 1:
            raise SystemExit(f"{args.spef}: {net[0].split()[1]} reaches the ports {', '.join(found)}")
        if found:
            boundary[net[0].split()[1]] = found[0]
    missing = sorted(set(ports) - set(boundary.values()))
    if missing:
        raise SystemExit(f"{args.spef}: no net for the ports {', '.join(missing[:5])}")

    def rename(word):
        """A node, pin or net name in the parent's scope."""
        head, colon, tail = word.partition(":")
        if head in boundary:
            return boundary[head] + colon + tail
        match = TOKEN.fullmatch(head)
        name = names.get(match.group(1)) if match else head
        if name is None:
            raise SystemExit(f"{args.spef}: {head} is not in the name map")
        if name not in ports:
            name = f"{args.instance}/{name}"
        return name + colon + tail

    out = [line for line in header if line.strip()] + ["", "*PORTS"]
    out += [f"{port} {direction}" for port, direction in ports.items()]
    for net in nets:
        words = net[0].split()
        if words[1] not in boundary:
            continue
        out.append("")
        out.append(f"*D_NET {boundary[words[1]]} {words[2]}")
        for line in net[1:]:
            fields = line.split()
            if not fields or fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                out.append(line)
            elif fields[0] in ("*P", "*I"):
                out.append(" ".join([fields[0], rename(fields[1])] + fields[2:]))
            else:
                nodes = 2 if len(fields) == 4 else 1
                out.append(" ".join([fields[0]] + [rename(field) for field in fields[1:1 + nodes]]
                                    + fields[1 + nodes:]))
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"{args.out}: {len(boundary)} port nets of {args.spef}")


if __name__ == "__main__":
    main()
