#!/usr/bin/env python3
"""Edit a block's Liberty timing view written by the router's model writer.

  liberty_views.py shift --lib LIB --shifts FILE --out LIB
      move each named arc by a fixed time; FILE has lines
      'PIN KIND PS' with KIND one of setup, hold (input checks), max, min
      (clock-to-output arcs) and tree_min, tree_max (clock tree arcs);
      where an output's early arc would end later than its late one, both
      meet half way (--joined lists them with the gap)
  liberty_views.py arcs --lib LIB
      list each pin's arcs, as the two commands above see them
"""

import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
KINDS = {"setup": ("setup_rising",), "hold": ("hold_rising",),
         "max": ("rising_edge",), "min": ("rising_edge",),
         "tree_min": ("min_clock_tree_path",), "tree_max": ("max_clock_tree_path",)}


class Group:
    """A Liberty group: its header and the span of its text."""

    def __init__(self, header, start, end, children):
        self.header, self.start, self.end, self.children = header, start, end, children

    def name(self):
        return self.header.split("(", 1)[0].strip()

    def argument(self):
        match = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", self.header)
        return match.group(1) if match else ""


def parse(text, path):
    """Tree of groups; braces inside strings and comments do not count."""
    stack = [Group("", 0, len(text), [])]
    header_start = 0
    index = 0
    in_string = False
    while index < len(text):
        char = text[index]
        if in_string:
            in_string = char != '"'
        elif char == '"':
            in_string = True
        elif text.startswith("/*", index):
            close = text.find("*/", index + 2)
            if close < 0:
                raise SystemExit(f"{path}: unclosed comment at offset {index}")
            index = close + 2
            if text[header_start:index].strip().endswith("*/"):
                header_start = index
            continue
        elif char == "{":
            raw = text[header_start:index]
            group = Group(raw.strip(), header_start + len(raw) - len(raw.lstrip()), None, [])
            stack[-1].children.append(group)
            stack.append(group)
            header_start = index + 1
        elif char == "}":
            if len(stack) == 1:
                raise SystemExit(f"{path}: unbalanced closing brace at offset {index}")
            group = stack.pop()
            group.end = index + 1
            header_start = index + 1
        elif char == ";":
            header_start = index + 1
        index += 1
    if len(stack) != 1 or in_string:
        raise SystemExit(f"{path}: unbalanced braces or quotes")
    return stack[0]


def attribute(text, group, name):
    """A simple attribute of the group's own text, not of its subgroups."""
    body = text[group.start:group.end]
    cut = body
    for child in sorted(group.children, key=lambda child: child.start, reverse=True):
        cut = cut[:child.start - group.start] + cut[child.end - group.start:]
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", cut)
    return match.group(1).strip() if match else None


def pins(text, root, path):
    """{pin name: [(related pin, timing type, group), ...]} of the one cell."""
    libraries = [group for group in root.children if group.name() == "library"]
    if len(libraries) != 1:
        raise SystemExit(f"{path}: expected one library group")
    cells = [group for group in libraries[0].children if group.name() == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: expected one cell, found {len(cells)}")
    found = {}
    members = []
    for group in cells[0].children:
        if group.name() == "bus":
            members += [pin for pin in group.children if pin.name() == "pin"]
        elif group.name() == "pin":
            members.append(group)
    for pin in members:
        arcs = []
        for timing in pin.children:
            if timing.name() != "timing":
                continue
            arcs.append((attribute(text, timing, "related_pin"), attribute(text, timing, "timing_type"), timing))
        found[pin.argument()] = arcs
    if not found:
        raise SystemExit(f"{path}: no pins")
    return found


def table_mean(text, timing, table):
    numbers = []
    for group in timing.children:
        if group.name() == table:
            numbers += numbers_of(text[group.start:group.end])
    return sum(numbers) / len(numbers) if numbers else None


def numbers_of(body):
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        return []
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))]


def shifted_group(text, timing, delta):
    """The timing group's text with delta added to every delay or constraint
    value; transition tables stay as they are."""
    body = text[timing.start:timing.end]
    pieces = []
    last = 0
    for group in timing.children:
        if group.name() not in DELAY_TABLES:
            continue
        start, end = group.start - timing.start, group.end - timing.start
        table = body[start:end]
        match = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not match:
            raise SystemExit(f"table {group.header} has no values")

        def move(number):
            value = float(number.group(0)) + delta
            return f"{value:.4f}".rstrip("0").rstrip(".")
        moved = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", move, match.group(1))
        table = table[:match.start(1)] + moved + table[match.end(1):]
        pieces.append(body[last:start])
        pieces.append(table)
        last = end
    pieces.append(body[last:])
    return "".join(pieces)


def apply(text, replacements):
    for start, end, new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def read(path):
    with open(path) as stream:
        text = stream.read()
    return text, pins(text, parse(text, path), path)


def shift(args):
    text, found = read(args.lib)
    deltas = {}
    with open(args.shifts) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[1] not in KINDS:
                raise SystemExit(f"{args.shifts}:{number}: line not read: {line.strip()}")
            pin, kind, delta = words[0], words[1], float(words[2])
            if (pin, kind) in deltas:
                raise SystemExit(f"{args.shifts}:{number}: {pin} {kind} given twice")
            if pin not in found:
                raise SystemExit(f"{args.shifts}:{number}: no pin {pin}")
            deltas[(pin, kind)] = delta

    replacements = []
    joined = []
    for (pin, kind), delta in sorted(deltas.items()):
        arcs = [timing for _, timing_type, timing in found[pin] if timing_type in KINDS[kind]]
        if kind in ("max", "min"):
            # The model writer gives each output an early and a late
            # clock-to-output arc, and marks the early one by an sdf_cond.
            early = [timing for timing in arcs if attribute(text, timing, "sdf_cond") is not None]
            late = [timing for timing in arcs if attribute(text, timing, "sdf_cond") is None]
            if len(early) != 1 or len(late) != 1:
                raise SystemExit(f"{pin} has {len(early)} early and {len(late)} late clock-to-output arcs")
            # Where the block's common clock path credit makes the early
            # arrival later than the late one, no view can give both, since
            # a parent takes the later arc for setup and the earlier for
            # hold. The two arcs then meet half way, and setup and hold
            # each lose half the gap.
            if (pin, "max") in deltas and (pin, "min") in deltas:
                late_mean = table_mean(text, late[0], "cell_rise") + deltas[(pin, "max")]
                early_mean = table_mean(text, early[0], "cell_rise") + deltas[(pin, "min")]
                gap = early_mean - late_mean
                if gap > 0:
                    delta += gap / 2 if kind == "max" else -gap / 2
                    if kind == "max":
                        joined.append(f"{pin} {gap:.3f}")
            arcs = early if kind == "min" else late
        if not arcs:
            raise SystemExit(f"{pin} has no {kind} arc")
        for timing in arcs:
            replacements.append((timing.start, timing.end, shifted_group(text, timing, delta)))
    with open(args.out, "w") as stream:
        stream.write(apply(text, replacements))
    if args.joined:
        with open(args.joined, "w") as stream:
            stream.write("".join(f"{line}\n" for line in joined))
    print(f"{args.out}: {len(replacements)} arcs moved, {len(joined)} outputs' early and late arcs joined")


def arcs(args):
    text, found = read(args.lib)
    for pin, pin_arcs in found.items():
        for related, kind, timing in pin_arcs:
            mean = table_mean(text, timing, "cell_rise")
            if mean is None:
                mean = table_mean(text, timing, "rise_constraint")
            early = " early" if attribute(text, timing, "sdf_cond") is not None else ""
            print(f"{pin} {related} {kind}{early} {'-' if mean is None else f'{mean:.2f}'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("shift")
    command.add_argument("--lib", required=True)
    command.add_argument("--shifts", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--joined", help="list of outputs whose early and late arcs were joined, with the gap")
    command = commands.add_parser("arcs")
    command.add_argument("--lib", required=True)
    args = parser.parse_args()
    {"shift": shift, "arcs": arcs}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
