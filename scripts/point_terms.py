#!/usr/bin/env python3
"""Terms of the engine views' error against flat timing, from the fitting point to one point."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_views import attribute, numbers_of, parse  # noqa: E402

CLOCK_PORTS = ("clk", "ring_clk")
HEADER = re.compile(r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+data (arrival|required) time$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PLAIN_ROWS = ("clock source latency", "input external delay", "output external delay", "clock uncertainty",
              "clock reconvergence pessimism", "library setup time", "library hold time")
PIN_ROW = re.compile(r"^(\S+) \(([^()]+)\)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")

TERMS = (
    ("data_driver", "data pin driver, views against flat"),
    ("data_wire", "data pin wire to the first leaf input, flat"),
    ("clock_driver", "clock pin driver, views against flat"),
    ("clock_wire", "clock pin wire to the first clock buffer, flat"),
    ("tree", "engine clock tree beyond the first buffer, flat"),
    ("data_path", "engine data path, flat"),
    ("check", "flop's library check, flat"),
    ("load", "output stage and its load, flat"),
    ("arc", "view's arc"),
    ("parent", "parent's flops, budgets and uncertainty"),
)


class ReportError(SystemExit):
    def __init__(self, path, number, message):
        super().__init__(f"{path}:{number}: {message}")


class Row:
    def __init__(self, values, edge, text, section, number):
        self.cap, self.slew, self.printed, self.time = values
        self.edge, self.text, self.section, self.number = edge, text, section, number
        self.delay = None
        match = PIN_ROW.match(text)
        self.pin, self.kind = (match.group(1), match.group(2)) if match else (None, None)


class Report:
    """A full_clock_expanded path report with the slew, cap and input pin fields."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise SystemExit(f"{path}: missing report")
        self.path = path
        self.startpoint = self.endpoint = self.path_type = None
        self.rows = []
        self.totals = {}
        self.slack = None
        columns = None
        section = "header"
        with open(path) as stream:
            lines = stream.read().splitlines()
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            if section == "header":
                if line.startswith("Startpoint: "):
                    self.startpoint = line.split()[1]
                elif line.startswith("Endpoint: "):
                    self.endpoint = line.split()[1]
                elif line.startswith("Path Group: "):
                    pass
                elif line.startswith("Path Type: "):
                    self.path_type = line.split()[2]
                elif re.match(r"^\s+\(.*\)$", line):
                    pass
                elif HEADER.match(line):
                    columns = [line.index(name) + len(name) for name in ("Cap", "Slew", "Delay", "Time")]
                    section = "rule"
                else:
                    raise ReportError(path, number, f"cannot parse the header line '{line}'")
                continue
            if section == "rule":
                if not re.match(r"^-+$", line):
                    raise ReportError(path, number, "expected the rule under the column names")
                section = "arrival"
                continue
            if section == "summary":
                self.summary_line(line, number)
                continue
            total = TOTAL.match(line)
            if total:
                name = total.group(2)
                if (section, name) not in (("arrival", "arrival"), ("required", "required")):
                    raise ReportError(path, number, f"data {name} time in the {section} rows")
                self.totals[name] = float(total.group(1))
                section = "required" if section == "arrival" else "summary"
                continue
            self.rows.append(self.row(line, columns, section, number))
        if self.slack is None:
            raise SystemExit(f"{path}: no slack line, the report is cut short or holds no path")
        for section in ("arrival", "required"):
            rows = [row for row in self.rows if row.section == section]
            if not rows:
                raise SystemExit(f"{path}: no {section} rows")
            previous = 0.0
            for row in rows:
                row.delay = row.time - previous
                previous = row.time
                if abs(row.delay - row.printed) > 0.011:
                    raise ReportError(path, row.number, f"delay {row.printed} against times that differ by {row.delay:.2f}")
            if abs(previous - self.totals[section]) > 0.005:
                raise SystemExit(f"{path}: the {section} rows end at {previous}, the total is {self.totals[section]}")

    def row(self, line, columns, section, number):
        values = [None, None, None, None]
        head, tail = line[:columns[3]], line[columns[3]:]
        for token in re.finditer(r"\S+", head):
            if token.end() not in columns:
                raise ReportError(self.path, number, f"'{token.group(0)}' stands in no column")
            try:
                values[columns.index(token.end())] = float(token.group(0))
            except ValueError:
                raise ReportError(self.path, number, f"'{token.group(0)}' is not a number") from None
        match = re.match(r"^ ([\^v]) (\S.*)$", tail) or re.match(r"^()   (\S.*)$", tail)
        if not match or values[2] is None or values[3] is None:
            raise ReportError(self.path, number, f"cannot parse the row '{line}'")
        text = match.group(2).strip()
        if not (PIN_ROW.match(text) or CLOCK_EDGE.match(text) or text in PLAIN_ROWS):
            raise ReportError(self.path, number, f"unknown row '{text}'")
        return Row(values, match.group(1), text, section, number)

    def summary_line(self, line, number):
        if re.match(r"^-+$", line):
            return
        slack = SLACK.match(line)
        if slack:
            self.slack = float(slack.group(1))
            return
        total = TOTAL.match(line)
        if total:
            name = total.group(2)
            if abs(abs(float(total.group(1))) - abs(self.totals.get(name, float("nan")))) > 0.005:
                raise ReportError(self.path, number, f"summary's data {name} time differs from the rows'")
            return
        raise ReportError(self.path, number, f"cannot parse the summary line '{line}'")

    def section(self, name):
        return [row for row in self.rows if row.section == name]


def classify(report, side, flat, port, check):
    """{term: signed sum} of one report, each row's delay signed as it enters the slack, and the rows of each."""
    signs = {"arrival": -1.0, "required": 1.0} if check == "setup" else {"arrival": 1.0, "required": -1.0}
    terms = {key: 0.0 for key, _ in TERMS}
    found = {}

    def add(term, row):
        terms[term] += signs[row.section] * row.delay
        found.setdefault(term, []).append(row)

    def clock_rows(rows, register):
        """Clock port, its wire and the engine's tree up to the register's clock pin; the rows after them."""
        state = "parent"
        for index, row in enumerate(rows):
            if state == "parent" and row.kind == "in" and row.pin in CLOCK_PORTS:
                add("clock_driver", row)
                state = "wire"
            elif state == "wire" and not flat:
                if row.pin != f"u_engine/{rows[index - 1].pin}":
                    raise ReportError(report.path, row.number, "expected the engine's clock pin")
                add("parent", row)
                return rows[index + 1:]
            elif state == "wire":
                add("clock_wire", row)
                state = "tree"
            elif state == "tree":
                if row.pin is None:
                    raise ReportError(report.path, row.number, f"the clock tree ends before {register}")
                add("tree", row)
                if row.pin.startswith(register + "/"):
                    return rows[index + 1:]
            else:
                add("parent", row)
        raise SystemExit(f"{report.path}: no clock path from a clock port to {register}")

    arrival, required = report.section("arrival"), report.section("required")
    if side == "in":
        state = "parent"
        for row in arrival:
            if state == "parent" and row.kind == "in" and row.pin == port:
                add("data_driver", row)
                state = "wire"
            elif state == "wire":
                if flat:
                    add("data_wire", row)
                    state = "engine"
                else:
                    if row.pin != f"u_engine/{port}":
                        raise ReportError(report.path, row.number, "expected the engine's data pin")
                    add("parent", row)
                    state = "end"
            elif state == "engine":
                add("data_path", row)
            elif state == "end":
                raise ReportError(report.path, row.number, "row past the engine's data pin")
            else:
                add("parent", row)
        if state == "parent":
            raise SystemExit(f"{report.path}: no row of port {port}")
        rest = clock_rows(required, report.endpoint)
        for row in rest:
            if row.text in ("library setup time", "library hold time"):
                add("check" if flat else "arc", row)
            else:
                add("parent", row)
    else:
        rest = clock_rows(arrival, report.startpoint)
        if flat:
            ports = [index for index, row in enumerate(rest) if row.kind == "out"]
            if len(ports) != 1 or ports[0] != len(rest) - 1 or ports[0] < 1:
                raise SystemExit(f"{report.path}: the path does not end at one output port")
            for row in rest[:-2]:
                add("data_path", row)
            for row in rest[-2:]:
                add("load", row)
        else:
            if len(rest) != 2 or rest[0].pin != f"u_engine/{port}" or rest[1].pin != port:
                raise SystemExit(f"{report.path}: expected the engine's output pin and the port after the clock pin")
            add("arc", rest[0])
            add("parent", rest[1])
        for row in required:
            add("parent", row)
    for row in found.get("parent", []):
        if row.pin and row.pin.startswith("u_engine/") and row.kind != "mrl_top":
            raise ReportError(report.path, row.number, "a row inside the engine that no term takes")
    total = sum(terms.values())
    if abs(total - report.slack) > 0.011:
        raise SystemExit(f"{report.path}: the rows give {total:.2f} ps of slack, the report {report.slack:.2f}")
    return terms, found


class Liberty:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise SystemExit(f"{path}: missing view")
        with open(path) as stream:
            self.text = stream.read()
        root = parse(self.text, path)
        libraries = [group for group in root.children if group.name() == "library"]
        if len(libraries) != 1:
            raise SystemExit(f"{path}: expected one library group")
        self.path = path
        self.templates = {}
        for group in libraries[0].children:
            if group.name() == "lu_table_template":
                self.templates[group.argument()] = self.axes(group)
        cells = [group for group in libraries[0].children if group.name() == "cell"]
        if len(cells) != 1:
            raise SystemExit(f"{path}: expected one cell")
        self.pins = {}
        for group in cells[0].children:
            members = group.children if group.name() == "bus" else [group]
            for pin in members:
                if pin.name() == "pin":
                    self.pins[pin.argument()] = pin

    def axes(self, group):
        body = self.text[group.start:group.end]
        variables = [attribute(self.text, group, f"variable_{number}") for number in (1, 2, 3)]
        indexes = [[float(value) for value in index.split(",")]
                   for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
        return [variable for variable in variables if variable], indexes

    def table(self, pin, related, timing_type, early, name):
        if pin not in self.pins:
            raise SystemExit(f"{self.path}: no pin {pin}")
        chosen = []
        for timing in self.pins[pin].children:
            if timing.name() != "timing":
                continue
            if attribute(self.text, timing, "related_pin") != related:
                continue
            if attribute(self.text, timing, "timing_type") != timing_type:
                continue
            if early is not None and (attribute(self.text, timing, "sdf_cond") is not None) != early:
                continue
            chosen += [group for group in timing.children if group.name() == name]
        if len(chosen) != 1:
            raise SystemExit(f"{self.path}: {len(chosen)} {name} tables of {timing_type} on {pin} from {related}")
        group = chosen[0]
        variables, indexes = self.templates.get(group.argument(), (None, None))
        if variables is None:
            raise SystemExit(f"{self.path}: no template {group.argument()}")
        own = self.axes(group)[1]
        if own:
            indexes = own
        values = numbers_of(self.text[group.start:group.end])
        size = 1
        for index in indexes:
            size *= len(index)
        if len(indexes) != len(variables) or len(values) != size:
            raise SystemExit(f"{self.path}: table {name} of {pin} does not fit template {group.argument()}")
        return Table(f"{name} ({group.argument()})", variables, indexes, values)


def axis_position(axis, value):
    """Lower index and fraction along an axis, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    if value <= axis[0]:
        lower = 0
    elif value >= axis[-1]:
        lower = len(axis) - 2
    else:
        lower = max(index for index in range(len(axis) - 1) if axis[index] <= value)
    return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


class Table:
    def __init__(self, name, variables, indexes, values):
        self.name, self.variables, self.indexes, self.values = name, variables, indexes, values

    def value(self, point):
        positions = [axis_position(axis, point[variable]) for variable, axis in zip(self.variables, self.indexes)]
        if len(positions) == 1:
            (lower, fraction), = positions
            if len(self.indexes[0]) == 1:
                return self.values[0]
            return self.values[lower] * (1 - fraction) + self.values[lower + 1] * fraction
        if len(positions) != 2:
            raise SystemExit(f"table {self.name} has {len(positions)} indexes")
        (row, first), (column, second) = positions
        width = len(self.indexes[1])

        def at(i, j):
            return self.values[min(i, len(self.indexes[0]) - 1) * width + min(j, width - 1)]
        if len(self.indexes[1]) == 1:
            second = 0.0
        if len(self.indexes[0]) == 1:
            first = 0.0
        return ((1 - first) * (1 - second) * at(row, column) + first * (1 - second) * at(row + 1, column)
                + first * second * at(row + 1, column + 1) + (1 - first) * second * at(row, column + 1))

    def where(self, variable, value):
        axis = self.indexes[self.variables.index(variable)]
        if len(axis) == 1:
            return f"{value:.2f} on a one-point index"
        if value < axis[0]:
            return f"{value:.2f}, below {axis[0]:g} (extrapolated from {axis[0]:g} and {axis[1]:g})"
        if value > axis[-1]:
            return f"{value:.2f}, past {axis[-1]:g} (extrapolated from {axis[-2]:g} and {axis[-1]:g})"
        lower, _ = axis_position(axis, value)
        return f"{value:.2f}, between {axis[lower]:g} and {axis[lower + 1]:g}"


def view_arc(liberty, side, check, port, view):
    """The views' arc: table, lookup values and the row that the report took from it."""
    clock_driver = view["found"]["clock_driver"][0]
    clock_pin = next((row for row in view["report"].rows
                      if row.pin == f"u_engine/{clock_driver.pin}" and row.section == clock_driver.section), None)
    if clock_pin is None:
        raise SystemExit(f"{view['report'].path}: no row of the engine's clock pin")
    arc_row = view["found"]["arc"][0]
    if side == "in":
        data_pin = next((row for row in view["report"].rows if row.pin == f"u_engine/{port}"), None)
        if data_pin is None:
            raise SystemExit(f"{view['report'].path}: no row of the engine's pin {port}")
        name = "rise_constraint" if data_pin.edge == "^" else "fall_constraint"
        table = liberty.table(port, clock_driver.pin, f"{check}_rising", None, name)
        point = {"related_pin_transition": clock_pin.slew, "input_net_transition": clock_pin.slew,
                 "constrained_pin_transition": data_pin.slew}
        row_value = arc_row.printed if check == "hold" else -arc_row.printed
        other = ("data transition", "constrained_pin_transition")
        timing = f"{check}_rising"
    else:
        name = "cell_rise" if arc_row.edge == "^" else "cell_fall"
        table = liberty.table(port, clock_driver.pin, "rising_edge", check == "hold", name)
        point = {"related_pin_transition": clock_pin.slew, "input_net_transition": clock_pin.slew,
                 "total_output_net_capacitance": arc_row.cap}
        row_value = arc_row.printed
        other = ("output load", "total_output_net_capacitance")
        timing = "rising_edge, early (sdf_cond)" if check == "hold" else "rising_edge, late"
    unknown = [variable for variable in table.variables if variable not in point]
    clocks = [variable for variable in table.variables if variable in ("related_pin_transition", "input_net_transition")]
    if unknown or len(clocks) != 1 or other[1] not in table.variables:
        raise SystemExit(f"{liberty.path}: table {table.name} of {port} is indexed by {', '.join(table.variables)}")
    clock_variable = clocks[0]
    point = {variable: point[variable] for variable in table.variables}
    value = table.value(point)
    if abs(value - row_value) > 0.02:
        raise SystemExit(f"{liberty.path}: {table.name} of {port} gives {value:.3f} ps where the report "
                         f"{view['report'].path} took {row_value:.2f}")
    return {"table": table, "point": point, "value": value, "clock": clock_variable, "other": other,
            "timing": timing, "related": clock_driver.pin}


def ports_errors(path_flat, path_views, mode, corner, group, check):
    slacks = []
    for path in (path_views, path_flat):
        if not os.path.isfile(path):
            raise SystemExit(f"{path}: missing port slacks")
        found = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 6 or words[0] != "ports":
                    raise SystemExit(f"{path}: cannot parse '{line.strip()}'")
                if words[1:4] == [mode, corner, group]:
                    found = words[4 if check == "setup" else 5]
        if found is None or found == "-":
            raise SystemExit(f"{path}: no {check} slack of {group}")
        slacks.append(float(found))
    return slacks[0] - slacks[1], slacks


def worst(path):
    if not os.path.isfile(path):
        raise SystemExit(f"{path}: missing worst port")
    with open(path) as stream:
        words = stream.read().split()
    if len(words) != 7 or words[0] != "worst" or words[3] not in ("in", "out"):
        raise SystemExit(f"{path}: cannot parse the worst port")
    return words[3], words[4], words[5], float(words[6])


def signed(value, digits=2):
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the case's folder, with flat/ and views/ sessions")
    parser.add_argument("--case", required=True, help="POINT:MODE:CORNER:GROUP:CHECK")
    parser.add_argument("--fitting", required=True)
    parser.add_argument("--lib", required=True, help="the engine's view at the case's corner")
    args = parser.parse_args()
    words = args.case.split(":")
    if len(words) != 5 or words[4] not in ("setup", "hold"):
        raise SystemExit(f"case {args.case} is not POINT:MODE:CORNER:GROUP:CHECK")
    point, mode, corner, group, check = words
    stem = f"{mode}_{corner}"

    side, port, edge, _ = worst(f"{args.dir}/flat/{point}/{stem}.worst")
    _, view_port, view_edge, _ = worst(f"{args.dir}/views/{point}/{stem}.worst")
    liberty = Liberty(args.lib)
    runs = {}
    for at in (args.fitting, point):
        for kind in ("flat", "views"):
            report = Report(f"{args.dir}/{kind}/{at}/{stem}.path.rpt")
            expected = "max" if check == "setup" else "min"
            if report.path_type != expected:
                raise SystemExit(f"{report.path}: path type {report.path_type}, expected {expected}")
            terms, found = classify(report, side, kind == "flat", port, check)
            runs[at, kind] = {"report": report, "terms": terms, "found": found}
    arcs = {at: view_arc(liberty, side, check, port, runs[at, "views"]) for at in (args.fitting, point)}

    # Each term's share of the error at both points and its change
    errors = {at: runs[at, "views"]["report"].slack - runs[at, "flat"]["report"].slack for at in (args.fitting, point)}
    shares = {at: {key: runs[at, "views"]["terms"][key] - runs[at, "flat"]["terms"][key] for key, _ in TERMS}
              for at in (args.fitting, point)}
    arc_sign = -1.0 if side == "in" else (-1.0 if check == "setup" else 1.0)
    before, after = arcs[args.fitting], arcs[point]
    table = after["table"]
    mixed = dict(after["point"])
    mixed[before["clock"]] = before["point"][before["clock"]]
    other_first = table.value(mixed)
    mixed = dict(before["point"])
    mixed[after["clock"]] = after["point"][after["clock"]]
    clock_first = table.value(mixed)
    clock_part = 0.5 * ((clock_first - before["value"]) + (after["value"] - other_first))
    other_part = 0.5 * ((other_first - before["value"]) + (after["value"] - clock_first))
    if before["table"].name != after["table"].name:
        raise SystemExit(f"the fitting point reads {before['table'].name}, the point {after['table'].name}")

    rows = []
    for key, label in TERMS:
        if key in ("data_driver", "data_wire", "check") and side == "out":
            continue
        if key == "load" and side == "in":
            continue
        change = shares[point][key] - shares[args.fitting][key]
        if key == "arc":
            rows.append((f"view's arc, {after['timing']} {table.name}", shares[args.fitting][key],
                         shares[point][key], change))
            rows.append((f"  by the clock transition index", None, None, arc_sign * clock_part))
            rows.append((f"  by the {after['other'][0]} index", None, None, arc_sign * other_part))
        else:
            rows.append((label, shares[args.fitting][key], shares[point][key], change))
    clock_side = (shares[point]["clock_driver"] - shares[args.fitting]["clock_driver"]
                  + shares[point]["clock_wire"] - shares[args.fitting]["clock_wire"]
                  + shares[point]["tree"] - shares[args.fitting]["tree"] + arc_sign * clock_part)
    summed = sum(row[3] for row in rows if not row[0].startswith("view's arc"))
    change = errors[point] - errors[args.fitting]
    residual = change - summed

    view_error, (view_slack, flat_slack) = ports_errors(f"{args.dir}/flat/{point}/{stem}.ports",
                                                        f"{args.dir}/views/{point}/{stem}.ports",
                                                        mode, corner, group, check)
    fitting_error, _ = ports_errors(f"{args.dir}/flat/{args.fitting}/{stem}.ports",
                                    f"{args.dir}/views/{args.fitting}/{stem}.ports", mode, corner, group, check)
    if abs(runs[point, "flat"]["report"].slack - flat_slack) > 0.06:
        raise SystemExit(f"the flat path reads {runs[point, 'flat']['report'].slack:.2f} ps, "
                         f"the port group {flat_slack:.1f} ps")

    edge_words = {"^": "rising", "v": "falling"}
    out = sys.stdout
    out.write(f"{point} {mode} {corner} {group} {check}, views {args.lib}\n")
    flat_report = runs[point, "flat"]["report"]
    where = f"to {flat_report.endpoint}" if side == "in" else f"from {flat_report.startpoint}"
    out.write(f"port {port} {edge_words[edge]}, {where}; ")
    if (view_port, view_edge) == (port, edge):
        out.write("the views' worst port is the same\n\n")
    else:
        out.write(f"the views' worst port is {view_port} {edge_words[view_edge]}\n\n")

    out.write(f"{'term (ps, positive: views optimistic)':54} {'fitting':>8} {'point':>8} {'change':>8}\n")
    for label, fitting_share, point_share, row_change in rows:
        first = "" if fitting_share is None else signed(fitting_share)
        second = "" if point_share is None else signed(point_share)
        out.write(f"{label:54} {first:>8} {second:>8} {signed(row_change):>8}\n")
    out.write(f"{'sum of the terms':54} {'':>8} {'':>8} {signed(summed):>8}\n")
    out.write(f"{'  clock pin, wire, tree and clock index':54} {'':>8} {'':>8} {signed(clock_side):>8}\n")
    out.write(f"{'  data side, check or load and the other index':54} {'':>8} {'':>8} "
              f"{signed(summed - clock_side):>8}\n")
    out.write(f"{'error, views less flat slack, of this path':54} {signed(errors[args.fitting]):>8} "
              f"{signed(errors[point]):>8} {signed(change):>8}\n")
    out.write(f"{'residual':54} {'':>8} {'':>8} {signed(residual):>8}\n")
    out.write(f"{'error of the port group (.ports)':54} {signed(fitting_error, 1):>8} {signed(view_error, 1):>8} "
              f"{signed(view_error - fitting_error, 1):>8}\n\n")

    out.write(f"view's arc: {port} {after['timing']} from {after['related']}, {table.name}\n")
    for label, at in (("fitting", args.fitting), ("point", point)):
        arc = arcs[at]
        lookups = "; ".join(f"{variable} {table.where(variable, arc['point'][variable])}"
                            for variable in table.variables)
        out.write(f"  {label:8} {lookups}: {arc['value']:.2f} ps\n")
    out.write("clock pin and data pin rows (delay ps, transition ps, load fF):\n")
    for label, at in (("fitting", args.fitting), ("point", point)):
        for kind in ("views", "flat"):
            found = runs[at, kind]["found"]
            pieces = []
            for key, name in (("clock_driver", "clock driver"), ("clock_wire", "clock wire"),
                              ("data_driver", "data driver"), ("data_wire", "data wire")):
                for row in found.get(key, []):
                    pieces.append(f"{name} {row.delay:.2f} to {row.pin} at {row.slew:.2f}"
                                  + (f" into {row.cap:.2f}" if row.cap is not None else ""))
            out.write(f"  {label:8} {kind:6} " + "; ".join(pieces) + "\n")

    if abs(residual) > 0.05:
        raise SystemExit(f"the terms leave {residual:.3f} ps unexplained")
    if (view_port, view_edge) == (port, edge) and abs(errors[point] - view_error) > 0.11:
        raise SystemExit(f"the path's error {errors[point]:.2f} ps differs from the port group's {view_error:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
