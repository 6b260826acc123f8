#!/usr/bin/env python3
"""Port arcs of the engine's timing view as tables over a range of drivers
and loads, from the reference parent timed flat and on the base view.

  range_views.py --lib BASE_LIB --corner C --flat DIR --view DIR
                 --points POINT... --out LIB [--report FILE]
  range_views.py --lib LIB --corner C --flat DIR --view DIR --points POINT... --check

A point DATA_CLOCK_LOAD names the driver on every data input, the driver on
both clock pins and the load on every output. DIR/POINT/MODE_C.pins hold
each port's slacks, and on the view the transitions at the engine's pins and
the clocks' arrival there; the flat files give the clocks' arrival at the
engine's reference registers.

Each setup and hold arc becomes a table over the clock pin's transition and
the data pin's transition, one entry for each clock and data driver of the
points, or for each group of drivers that give a pin nearly the same
transition. Each clock-to-output arc becomes a table over the clock pin's
transition and the load. An entry is the base view's value at that
transition and load, moved by the port's slack on the base view less its
flat slack at the point, so that the view reads flat timing exactly there.
The clock tree arcs become tables over the clock pin's transition that take
the parent from its pin arrival to flat timing's arrival at the reference
register. With --check, the view's slacks must equal the flat ones at every
point.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_views  # noqa: E402

MODES = ("func", "shift")
CLOCKS = ("clk", "ring_clk")
OUTPUTS = ("w_req_credit", "e_res_", "s_ring_out", "scan_out")
# Slacks at one point that must agree between points sharing a driver (ps)
AGREE = 0.05
# Exactness of the written view at the points (ps)
EXACT = 0.1
# Data transitions closer than this make one index point (ps)
MERGE = 0.5
# Clock drivers whose transitions at a clock pin lie within CLOCK_MERGE of
# their neighbour make one index point (ps), and no table may change faster
# than CLOCK_SLOPE (ps a ps) between two index points. Behind the clock
# entry buffers every driver gives the pins 6 to 15 ps, some of them within
# 0.2 ps, and the arrival moves with that transition alone.
CLOCK_MERGE = 0.5
CLOCK_SLOPE = 1.0


def parse_point(point):
    match = re.fullmatch(r"(BUF\w+?)_(BUF\w+?)_([0-9.]+)", point)
    if not match:
        raise SystemExit(f"point {point} is not DATA_CLOCK_LOAD")
    return match.group(1), match.group(2), float(match.group(3))


def read_pins(folder, point, corner):
    """Slacks {(mode, port): (setup, hold)}, arrivals {clock: (pin, early,
    late)} and transitions {port: (max rise, max fall, min rise, min fall)}."""
    slacks, arrivals, transitions = {}, {}, {}
    for mode in MODES:
        path = os.path.join(folder, point, f"{mode}_{corner}.pins")
        if not os.path.exists(path):
            raise SystemExit(f"{path}: missing")
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "pin" and len(words) == 6 and words[1] == mode and words[2] == corner:
                    slacks[(mode, words[3])] = tuple(None if word == "-" else float(word) for word in words[4:])
                elif words[0] == "arrival" and len(words) == 6 and words[1] == corner:
                    arrivals[words[2]] = (words[3], float(words[4]), float(words[5]))
                elif words[0] == "transition" and len(words) == 7 and words[1] == corner:
                    transitions[words[2]] = tuple(float(word) for word in words[3:])
                else:
                    raise SystemExit(f"{path}: line not read: {line.strip()}")
    if not slacks:
        raise SystemExit(f"{folder}/{point}: no port slacks at {corner}")
    return slacks, arrivals, transitions


class Grid:
    """The points' slacks, flat and on the view, and the view's transitions."""

    def __init__(self, points, flat_dir, view_dir, corner):
        self.points = {point: parse_point(point) for point in points}
        self.flat, self.view = {}, {}
        for point in points:
            self.flat[point] = read_pins(flat_dir, point, corner)
            self.view[point] = read_pins(view_dir, point, corner)
        self.data = sorted({data for data, _, _ in self.points.values()})
        self.clocks = sorted({clock for _, clock, _ in self.points.values()})
        self.loads = sorted({load for _, _, load in self.points.values()})
        ports = set(self.flat[points[0]][0])
        for point in points:
            for side in (self.flat, self.view):
                if set(side[point][0]) != ports:
                    raise SystemExit(f"{point}: the ports timed differ between sessions")
        self.ports = sorted(ports)

    def where(self, data=None, clock=None, load=None):
        return [point for point, (ours_data, ours_clock, ours_load) in self.points.items()
                if (data is None or ours_data == data) and (clock is None or ours_clock == clock)
                and (load is None or ours_load == load)]

    def delta(self, key, index, points):
        """The view's slack less the flat one, the same at every point given."""
        found = []
        for point in points:
            view, flat = self.view[point][0][key][index], self.flat[point][0][key][index]
            if (view is None) != (flat is None):
                raise SystemExit(f"{point} {key}: timed by {'flat timing' if view is None else 'the view'} alone")
            if view is not None:
                found.append(view - flat)
        if not found:
            return None
        if max(found) - min(found) > AGREE:
            raise SystemExit(f"{key} {'setup' if index == 0 else 'hold'}: the error differs by "
                             f"{max(found) - min(found):.2f} ps between points that share its drivers: {points}")
        return found[0]

    def transition(self, port, driver, column, clock=False):
        """The view's transition at a pin for one driver, the same at every
        point with that driver."""
        points = self.where(clock=driver) if clock else self.where(data=driver)
        values = {round(self.view[point][2][port][column], 3) for point in points if port in self.view[point][2]}
        if len(values) != 1:
            raise SystemExit(f"{port}: transitions {sorted(values)} with {driver}, expected one")
        return values.pop()


def steep(what, index, values):
    """Fails where a table over the clock axis changes faster than
    CLOCK_SLOPE between neighbouring index points."""
    for (left, low), (right, high) in zip(zip(index, values), zip(index[1:], values[1:])):
        if abs(high - low) > CLOCK_SLOPE * (right - left):
            raise SystemExit(f"{what}: {low:.2f} to {high:.2f} ps between clock transitions {left:.3f} and "
                             f"{right:.3f} ps, steeper than {CLOCK_SLOPE} ps a ps")


def merge(slews):
    """The drivers in order of the transition that they give at a pin, those
    within MERGE of their neighbour taken as one index point. A pin with
    little capacitance sees about the same transition from every driver."""
    order = sorted(slews, key=lambda driver: slews[driver])
    clusters = [[order[0]]]
    for driver in order[1:]:
        if slews[driver] - slews[clusters[-1][-1]] < MERGE:
            clusters[-1].append(driver)
        else:
            clusters.append([driver])
    return clusters


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def table_text(name, template, indexes, rows):
    lines = [f"{name}({template}) {{"]
    for position, index in enumerate(indexes, 1):
        lines.append(f"  index_{position}(\"{','.join(number(value) for value in index)}\");")
    lines.append("  values(" + ", \\\n    ".join("\"" + ",".join(number(value) for value in row) + "\"" for row in rows) + ");")
    lines.append("}")
    return "\n".join(lines)


def group_text(text, timing, replacements):
    """The timing group's text with the named tables replaced."""
    body = text[timing.start:timing.end]
    for group in sorted(timing.children, key=lambda child: child.start, reverse=True):
        if group.name() in replacements:
            body = body[:group.start - timing.start] + replacements[group.name()] + body[group.end - timing.start:]
    return body


def tables_of(timing, names):
    found = {}
    for group in timing.children:
        if group.name() in names:
            if group.name() in found:
                raise SystemExit(f"two {group.name()} tables in one arc")
            found[group.name()] = group
    return found


def build(args):
    text, pins = liberty_views.read(args.lib)
    found_templates = liberty_views.templates(text)
    grid = Grid(args.points, args.flat, args.view, args.corner)
    replacements = []
    report = []
    shapes, clock_shapes = set(), set()

    # Transitions by clock driver at each clock pin; setup and the late
    # arcs take the late transitions, hold and the early arcs the early ones
    def mean(values):
        values = list(values)
        return sum(values) / len(values)

    clock_axes, clock_clusters = {}, {}
    for clock in CLOCKS:
        for late, column in ((True, 0), (False, 2)):
            values = [grid.transition(clock, driver, column, clock=True) for driver in grid.clocks]
            clock_axes[(clock, late)] = dict(zip(grid.clocks, values))
        # One grouping of the drivers serves the early and the late tables,
        # so that both have the same shape: neighbours closer than
        # CLOCK_MERGE on either axis, or in another order on the two, join.
        clusters = [[driver] for driver in grid.clocks]
        while True:
            clusters.sort(key=lambda cluster: mean(clock_axes[(clock, True)][driver] for driver in cluster))
            for position in range(len(clusters) - 1):
                left, right = clusters[position], clusters[position + 1]
                gaps = [mean(clock_axes[(clock, late)][driver] for driver in right)
                        - mean(clock_axes[(clock, late)][driver] for driver in left) for late in (True, False)]
                if min(gaps) < CLOCK_MERGE:
                    clusters[position:position + 2] = [left + right]
                    break
            else:
                break
        for late in (True, False):
            clock_clusters[(clock, late)] = clusters

    def at(group, first, second=None):
        return liberty_views.table_at(text, group, found_templates, first, second)

    # Input checks
    for mode, port in grid.ports:
        if port.startswith(OUTPUTS) or port in CLOCKS:
            continue
        for index, kind, timing_type in ((0, "setup", "setup_rising"), (1, "hold", "hold_rising")):
            deltas = {(data, clock): grid.delta((mode, port), index, grid.where(data=data, clock=clock))
                      for data in grid.data for clock in grid.clocks}
            if all(delta is None for delta in deltas.values()):
                continue
            if any(delta is None for delta in deltas.values()):
                raise SystemExit(f"{mode} {port} {kind}: not timed at every point")
            arcs = [timing for _, arc_type, timing in pins[port] if arc_type == timing_type]
            if not arcs:
                raise SystemExit(f"{port} has no {kind} arc")
            late = index == 0
            spread = 0.0
            for timing in arcs:
                related = liberty_views.attribute(text, timing, "related_pin")
                if related not in CLOCKS:
                    raise SystemExit(f"{port} {kind} arc related to {related}")
                clock_slews = clock_axes[(related, not late)]
                clock_order = clock_clusters[(related, not late)]
                clock_index = [mean(clock_slews[clock] for clock in cluster) for cluster in clock_order]
                new = {}
                for name, column in (("rise_constraint", 0 if late else 2), ("fall_constraint", 1 if late else 3)):
                    groups = tables_of(timing, (name,))
                    if name not in groups:
                        raise SystemExit(f"{port} {kind} arc has no {name}")
                    group = groups[name]
                    data_slews = {driver: grid.transition(port, driver, column) for driver in grid.data}
                    clusters = merge(data_slews)
                    rows = []
                    for clock_cluster in clock_order:
                        row = []
                        for cluster in clusters:
                            values = [at(group, clock_slews[clock], data_slews[data]) + deltas[(data, clock)]
                                      for data in cluster for clock in clock_cluster]
                            spread = max(spread, max(values) - min(values))
                            row.append(sum(values) / len(values))
                        rows.append(row)
                    index = [sum(data_slews[data] for data in cluster) / len(cluster) for cluster in clusters]
                    for column, cluster in enumerate(clusters):
                        steep(f"{mode} {port} {kind} {name}", clock_index, [row[column] for row in rows])
                    new[name] = table_text(name, f"range_check_{len(clock_order)}x{len(index)}",
                                           [clock_index, index], rows)
                    shapes.add((len(clock_order), len(index)))
                replacements.append((timing.start, timing.end, group_text(text, timing, new)))
            report.append(f"{mode} {port} {kind}: error on the base view {min(deltas.values()):+.2f} to "
                          f"{max(deltas.values()):+.2f} ps over the points"
                          + (f", drivers of one transition within {spread:.2f} ps" if spread else ""))

    # Clock-to-output arcs
    for mode, port in grid.ports:
        if not port.startswith(OUTPUTS):
            continue
        arcs = [timing for _, arc_type, timing in pins[port] if arc_type == "rising_edge"]
        early = [timing for timing in arcs if liberty_views.attribute(text, timing, "sdf_cond") is not None]
        late = [timing for timing in arcs if liberty_views.attribute(text, timing, "sdf_cond") is None]
        if len(early) != 1 or len(late) != 1:
            raise SystemExit(f"{port} has {len(early)} early and {len(late)} late clock-to-output arcs")
        own = re.search(r"pin\(\"?%s\"?\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)" % re.escape(port), text)
        if not own:
            raise SystemExit(f"{port}: no pin capacitance")
        for index, timing, sign in ((0, late[0], 1.0), (1, early[0], -1.0)):
            deltas = {(clock, load): grid.delta((mode, port), index, grid.where(clock=clock, load=load))
                      for clock in grid.clocks for load in grid.loads}
            if any(delta is None for delta in deltas.values()):
                raise SystemExit(f"{mode} {port}: not timed at every point")
            related = liberty_views.attribute(text, timing, "related_pin")
            clock_slews = clock_axes[(related, index == 0)]
            clock_order = clock_clusters[(related, index == 0)]
            clock_index = [mean(clock_slews[clock] for clock in cluster) for cluster in clock_order]
            # The parent's load adds to the output's own capacitance, its
            # wire in the block.
            loads = [load + float(own.group(1)) for load in grid.loads]
            new = {}
            for name in ("cell_rise", "cell_fall"):
                groups = tables_of(timing, (name,))
                if name not in groups:
                    raise SystemExit(f"{port} clock-to-output arc has no {name}")
                rows = [[mean(at(groups[name], clock_slews[clock], total) + sign * deltas[(clock, load)]
                              for clock in cluster)
                         for load, total in zip(grid.loads, loads)] for cluster in clock_order]
                for column, load in enumerate(grid.loads):
                    steep(f"{mode} {port} {name} at {load:g} fF", clock_index, [row[column] for row in rows])
                new[name] = table_text(name, f"range_output_{len(clock_order)}x{len(loads)}",
                                       [clock_index, loads], rows)
                clock_shapes.add(len(clock_order))
            replacements.append((timing.start, timing.end, group_text(text, timing, new)))
            report.append(f"{mode} {port} {'setup' if index == 0 else 'hold'}: error on the base view "
                          f"{min(deltas.values()):+.2f} to {max(deltas.values()):+.2f} ps over the points")

    # Clock tree arcs
    for clock in CLOCKS:
        for timing_type, late, column in (("min_clock_tree_path", False, 1), ("max_clock_tree_path", True, 2)):
            arcs = [timing for _, arc_type, timing in pins[clock] if arc_type == timing_type]
            if len(arcs) != 1:
                raise SystemExit(f"{clock} has {len(arcs)} {timing_type} arcs")
            clock_slews = clock_axes[(clock, late)]
            clock_order = clock_clusters[(clock, late)]
            targets = {}
            for driver in grid.clocks:
                values = set()
                for point in grid.where(clock=driver):
                    flat = grid.flat[point][1].get(clock)
                    view = grid.view[point][1].get(clock)
                    if flat is None or view is None:
                        raise SystemExit(f"{point}: no arrival of {clock}")
                    values.add(round(flat[column] - view[column], 3))
                if max(values) - min(values) > AGREE:
                    raise SystemExit(f"{clock} {timing_type}: the arrivals differ between points with {driver}")
                targets[driver] = min(values)
            groups = tables_of(arcs[0], ("cell_rise", "cell_fall"))
            if set(groups) != {"cell_rise", "cell_fall"}:
                raise SystemExit(f"{clock} {timing_type} lacks a table")
            rise = [mean(targets[driver] for driver in cluster) for cluster in clock_order]
            index = [mean(clock_slews[driver] for driver in cluster) for cluster in clock_order]
            fall = [at(groups["cell_fall"], slew) - at(groups["cell_rise"], slew) + value
                    for slew, value in zip(index, rise)]
            for name, values in (("cell_rise", rise), ("cell_fall", fall)):
                steep(f"{clock} {timing_type} {name}", index, values)
            new = {name: table_text(name, f"range_tree_{len(index)}", [index], [values])
                   for name, values in (("cell_rise", rise), ("cell_fall", fall))}
            clock_shapes.add(len(index))
            replacements.append((arcs[0].start, arcs[0].end, group_text(text, arcs[0], new)))
            report.append(f"{clock} {timing_type}: {min(rise):.1f} to {max(rise):.1f} ps over the points")

    # Every output's early arc must stay below its late one
    written = liberty_views.apply(text, replacements)
    written = add_templates(written, clock_shapes, shapes, len(grid.loads))
    check_order(written)
    with open(args.out, "w") as stream:
        stream.write(written)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
    print(f"{args.out}: {len(replacements)} arcs as tables over {len(grid.data)} data drivers, "
          f"{len(grid.clocks)} clock drivers and {len(grid.loads)} loads")
    return 0


def add_templates(text, clock_shapes, shapes, loads):
    def index(count):
        return ",".join(str(value) for value in range(1, count + 1))
    templates = [(f"range_check_{clocks}x{data}", ["related_pin_transition", "constrained_pin_transition"],
                  [clocks, data]) for clocks, data in sorted(shapes)]
    for clocks in sorted(clock_shapes):
        templates += [
            (f"range_output_{clocks}x{loads}", ["input_net_transition", "total_output_net_capacitance"],
             [clocks, loads]),
            (f"range_tree_{clocks}", ["input_net_transition"], [clocks]),
        ]
    lines = []
    for name, variables, counts in templates:
        lines.append(f"  lu_table_template({name}) {{")
        for position, variable in enumerate(variables, 1):
            lines.append(f"    variable_{position} : {variable};")
        for position, count in enumerate(counts, 1):
            lines.append(f"    index_{position}(\"{index(count)}\");")
        lines.append("  }")
    first = re.search(r"^\s*lu_table_template\(", text, re.M)
    if not first:
        raise SystemExit("the base view has no table template")
    return text[:first.start()] + "\n".join(lines) + "\n" + text[first.start():]


def check_order(text):
    """Each output's early clock-to-output table lies at or below its late
    one at every entry."""
    root = liberty_views.parse(text, "written view")
    pins = liberty_views.pins(text, root, "written view")
    for port, arcs in pins.items():
        if not port.startswith(OUTPUTS):
            continue
        early = [timing for _, kind, timing in arcs if kind == "rising_edge"
                 and liberty_views.attribute(text, timing, "sdf_cond") is not None]
        late = [timing for _, kind, timing in arcs if kind == "rising_edge"
                and liberty_views.attribute(text, timing, "sdf_cond") is None]
        for name in ("cell_rise", "cell_fall"):
            low, high = (liberty_views.numbers_of(text[table.start:table.end])
                         for table in (tables_of(early[0], (name,))[name], tables_of(late[0], (name,))[name]))
            if len(low) != len(high) or any(a > b + 0.01 for a, b in zip(low, high)):
                raise SystemExit(f"{port} {name}: the early arc ends later than the late one")


def check(args):
    grid = Grid(args.points, args.flat, args.view, args.corner)
    faults, worst = [], 0.0
    for point in args.points:
        for key in grid.ports:
            for index in (0, 1):
                view, flat = grid.view[point][0][key][index], grid.flat[point][0][key][index]
                if (view is None) != (flat is None):
                    faults.append(f"{point} {key[0]} {key[1]}: timed on one side alone")
                elif view is not None:
                    worst = max(worst, abs(view - flat))
                    if abs(view - flat) > EXACT:
                        faults.append(f"{point} {key[0]} {key[1]} {'setup' if index == 0 else 'hold'}: "
                                      f"view {view:.2f} ps, flat {flat:.2f} ps")
    for fault in faults:
        print(f"FAULT {args.corner} {fault}")
    print(f"{args.corner}: {len(args.points)} points, {len(grid.ports)} ports, the view within {worst:.2f} ps "
          f"of flat timing at every point{'' if not faults else f', {len(faults)} faults'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--points", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if args.check:
        return check(args)
    if not args.out:
        parser.error("--out is needed without --check")
    return build(args)


if __name__ == "__main__":
    sys.exit(main())
