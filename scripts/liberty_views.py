#!/usr/bin/env python3
"""Edit a block's Liberty timing view written by the router's model writer.

  liberty_views.py shift --lib LIB --shifts FILE --out LIB
      move each named arc by a fixed time; FILE has lines
      'PIN KIND PS' with KIND one of setup, hold (input checks), max, min
      (clock-to-output arcs) and tree_min, tree_max (clock tree arcs);
      where an output's early arc would end later than its late one, both
      meet half way (--joined lists them with the gap); with --derate
      EARLY LATE, --slews and --load, each clock-to-output table is first
      scaled by the derate about its value at the clock pin's transition
      and the load
  liberty_views.py arcs --lib LIB
      list each pin's arcs, as the command above sees them
  liberty_views.py table --lib LIB [--transition PS] [--load FF]
      the worst arc of each port group, and the clock pins' capacitance and
      clock tree arcs, at one transition on clock and data and one load,
      as the run records give them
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


def shifted_group(text, timing, delta, scale=None):
    """The timing group's text with delta added to every delay or constraint
    value; transition tables stay as they are. With scale (factor, a table's
    value at the point to scale about), each value is first scaled about
    that point."""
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

        centre = scale[1](group) if scale else 0.0

        def move(number):
            value = float(number.group(0))
            if scale:
                value = centre + scale[0] * (value - centre)
            value += delta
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

    # The model writer leaves the clock-to-output arcs without the derate,
    # which the fitted shift adds only at the fitting point. Flat timing
    # derates the whole delay, so the tables' slopes by load and clock
    # transition take the derate too.
    slews = {}
    for path in args.slews or []:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] == "slew":
                    slews[words[2]] = float(words[4])
    found_templates = templates(text)

    def scaling(pin, kind, timing):
        if not args.derate or kind not in ("max", "min"):
            return None
        clock = attribute(text, timing, "related_pin")
        if clock not in slews:
            raise SystemExit(f"no transition of the clock pin {clock} in {' '.join(args.slews or [])}")
        # The output's own capacitance, its wire in the block, adds to the
        # parent's load.
        own = re.search(r"pin\(\"?%s\"?\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)" % re.escape(pin), text)
        load = args.load + (float(own.group(1)) if own else 0.0)
        factor = args.derate[1] if kind == "max" else args.derate[0]
        return factor, lambda group: table_at(text, group, found_templates, slews[clock], load)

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
            replacements.append((timing.start, timing.end, shifted_group(text, timing, delta, scaling(pin, kind, timing))))
    with open(args.out, "w") as stream:
        stream.write(apply(text, replacements))
    if args.joined:
        with open(args.joined, "w") as stream:
            stream.write("".join(f"{line}\n" for line in joined))
    print(f"{args.out}: {len(replacements)} arcs moved, {len(joined)} outputs' early and late arcs joined")


GROUPS = (("west inputs", r"w_req_(valid|data\[\d+\])$"), ("w_req_credit", r"w_req_credit$"),
          ("east outputs", r"e_res_"), ("s_ring_in", r"s_ring_in\["), ("s_ring_out", r"s_ring_out\["),
          ("scan_in", r"scan_in\["), ("scan_out", r"scan_out\["))


def templates(text):
    """{template: [index_1, index_2]} of the library's table templates."""
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        found[name] = [[float(number) for number in index.split(",")]
                       for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
    return found


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(1, len(axis)):
        if point <= axis[index] or index == len(axis) - 1:
            left, right = axis[index - 1], axis[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (point - left) / (right - left)


def table_at(text, group, found_templates, first, second):
    """A table's value at a point of its one or two indexes."""
    body = text[group.start:group.end]
    indexes = [[float(number) for number in index.split(",")]
               for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)] or found_templates[group.argument()]
    values = numbers_of(body)
    if len(indexes) == 1:
        return interpolate(indexes[0], values, first)
    rows = [values[row * len(indexes[1]):(row + 1) * len(indexes[1])] for row in range(len(indexes[0]))]
    column = [interpolate(indexes[1], row, second) for row in rows]
    return interpolate(indexes[0], column, first)


def table(args):
    text, found = read(args.lib)
    found_templates = templates(text)
    kinds = (("setup", "setup_rising", None, max), ("hold", "hold_rising", None, max),
             ("clock to output, late", "rising_edge", False, max), ("clock to output, early", "rising_edge", True, min))
    for label, pattern in GROUPS:
        for name, timing_type, early, pick in kinds:
            values = []
            for pin, pin_arcs in found.items():
                if not re.match(pattern, pin):
                    continue
                for _, kind, timing in pin_arcs:
                    if kind != timing_type:
                        continue
                    if early is not None and (attribute(text, timing, "sdf_cond") is not None) != early:
                        continue
                    second = args.load if timing_type == "rising_edge" else args.transition
                    for group in timing.children:
                        if group.name() in DELAY_TABLES:
                            values.append(table_at(text, group, found_templates, args.transition, second))
            if values:
                print(f"{label:14} {name:24} {pick(values):8.1f}")
    for clock in ("clk", "ring_clk"):
        cap = re.search(r"pin\(\"?%s\"?\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)" % clock, text)
        trees = {}
        for _, kind, timing in found[clock]:
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                rise = [group for group in timing.children if group.name() == "cell_rise"][0]
                trees[kind] = table_at(text, rise, found_templates, args.transition, None)
        print(f"{clock:14} {'pin capacitance':24} {float(cap.group(1)):8.1f}")
        print(f"{clock:14} {'clock tree, min to max':24} {trees['min_clock_tree_path']:8.1f} "
              f"{trees['max_clock_tree_path']:8.1f}")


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
    command.add_argument("--derate", type=float, nargs=2, metavar=("EARLY", "LATE"))
    command.add_argument("--slews", nargs="+", help="the fitting parent's .pins files, with the clock pins' transition")
    command.add_argument("--load", type=float, default=10.0, help="the fitting parent's output load (fF)")
    command = commands.add_parser("arcs")
    command.add_argument("--lib", required=True)
    command = commands.add_parser("table")
    command.add_argument("--lib", required=True)
    command.add_argument("--transition", type=float, default=20.0)
    command.add_argument("--load", type=float, default=10.0)
    args = parser.parse_args()
    {"shift": shift, "arcs": arcs, "table": table}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
