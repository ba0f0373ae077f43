#!/usr/bin/env python3
"""Timing view of a routed level made to bound static timing of its layout.

The view writer forms each input's setup and hold from the paths that its own search finds
from the input. Paths through an arc between two outputs of one cell (the kit's full adders
time SN from CON) are not among them, so an input whose worst path takes such an arc gets a
setup or hold that is too small. The writer's timer also reads some early gate arcs shorter
than the open static timer (an AO33x2 on out_ready's hold path, 8 ps at SS), so where it is
the more pessimistic of the two its value is kept.

'points' lists, for each port with tables, the table columns, the midpoints between them and
the transitions and loads that the constraints set at the port of the view (timed by
flow/common/view_arcs.tcl on a wrapper of the view); the same script times the routed level
at those points. 'correct' moves each table so that its first row (no clock transition, as in
the session that wrote the view) bounds both timers: setup, hold and late clock-to-output
tables take the larger value at every column, early clock-to-output tables the smaller. Where
linear interpolation between two columns, or extrapolation beyond the outer ones, would still
fall on the optimistic side of static timing at a point timed there, both columns of that
segment are moved by the shortfall. Every row of a column moves with its first row.
"""
import argparse
import math
import re
import sys

CHECKS = ("setup_rising", "hold_rising")


def parse(path):
    """Templates and the check and clock-to-output tables of every pin, as line spans."""
    lines = open(path).read().splitlines(keepends=True)
    templates, tables = {}, []
    template = pin = direction = timing_type = capacitance = None
    early = False
    table = None
    for number, line in enumerate(lines):
        found = re.match(r'\s*lu_table_template\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            template = templates.setdefault(found.group(1), {})
            continue
        if template is not None:
            found = re.match(r'\s*(variable_[12]|index_[12])\s*[:(]\s*"?([^";)]*)"?', line)
            if found:
                template[found.group(1)] = found.group(2).strip()
            if "}" in line:
                template = None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin, direction, timing_type, capacitance = found.group(1), None, None, None
            continue
        found = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if found and pin and direction is None:
            direction = found.group(1)
            continue
        found = re.match(r"\s*capacitance\s*:\s*([-0-9.eE+]+)", line)
        if found and pin and capacitance is None:
            capacitance = float(found.group(1))
            continue
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_type, early = None, False
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            timing_type = found.group(1)
            continue
        # the writer puts the early clock-to-output times in the group with an sdf_cond
        if re.match(r"\s*sdf_cond\s*:", line):
            early = True
            continue
        found = re.match(r"\s*(rise|fall)_constraint\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found and timing_type in CHECKS and direction == "input":
            # both checks grow with pessimism, though hold is timed on the early paths
            table = {"pin": pin, "kind": "input", "type": timing_type, "edge": found.group(1),
                     "side": "max", "timing": "max" if timing_type == "setup_rising" else "min",
                     "template": found.group(2), "first": None, "last": None}
            continue
        found = re.match(r"\s*cell_(rise|fall)\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found and timing_type == "rising_edge" and direction == "output":
            table = {"pin": pin, "kind": "output", "type": "early" if early else "late", "edge": found.group(1),
                     "side": "min" if early else "max", "timing": "min" if early else "max",
                     "template": found.group(2), "first": None, "last": None, "capacitance": capacitance or 0.0}
            continue
        if table is not None:
            if re.match(r"\s*index_[12]", line):
                sys.exit(f"FAIL: {path}:{number + 1}: a table with its own index, which is not handled")
            if "values" in line and table["first"] is None:
                table["first"] = number
            if table["first"] is not None and ");" in line:
                table["last"] = number
                tables.append(table)
                table = None
    return lines, templates, tables


def axes(templates, table, path):
    template = templates.get(table["template"])
    second = "constrained_pin_transition" if table["kind"] == "input" else "total_output_net_capacitance"
    first = "related_pin_transition" if table["kind"] == "input" else "input_net_transition"
    if not template or template.get("variable_1") != first or template.get("variable_2") != second:
        sys.exit(f"FAIL: {path}: template {table['template']} of {table['pin']} is not {first} by {second}")
    rows = [float(value) for value in template["index_1"].split(",")]
    columns = [float(value) for value in template["index_2"].split(",")]
    if rows[0] != 0:
        sys.exit(f"FAIL: {path}: template {table['template']} has no row at zero clock transition")
    if len(columns) < 2:
        sys.exit(f"FAIL: {path}: template {table['template']} has fewer than two columns")
    return rows, columns


def shown(value):
    return f"{value:.10g}"


def midpoints(columns):
    # as written to the points file, so that the measured values are found again
    return [float(shown((left + right) / 2)) for left, right in zip(columns, columns[1:])]


def timed_at(table, point):
    """The port's transition, or for an output the load outside its pin. The load axis counts
    the output pin's own capacitance, which the timer adds to a set load."""
    if table["kind"] == "input":
        return point
    return float(shown(max(0.0, point - table["capacitance"])))


def table_text(lines, table):
    text = "".join(lines[table["first"]:table["last"] + 1])
    return [[value.strip() for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def check_sides(tables, path):
    # an output can be bounded on both sides only if early and late stand in tables of their own
    groups = {}
    for table in tables:
        if table["kind"] == "output":
            groups.setdefault((table["pin"], table["edge"]), []).append(table["type"])
    for (pin, edge), types in groups.items():
        if sorted(types) != ["early", "late"]:
            sys.exit(f"FAIL: {path}: {pin} has {len(types)} cell_{edge} tables ({', '.join(types)}), "
                     "so one table would have to bound both the early and the late arrival")


def wrapper(args):
    """A module that holds the view's cell alone, for a session that reads the constraints on it."""
    text = open(args.liberty).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell:
        sys.exit(f"FAIL: no cell in {args.liberty}")
    ports = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = ports.setdefault(base, [direction, []])
        if entry[0] != direction:
            sys.exit(f"FAIL: {args.liberty}: bus {base} has pins of both directions")
        if bit is not None:
            entry[1].append(bit)
    if not ports:
        sys.exit(f"FAIL: no pins in {args.liberty}")
    name = cell.group(1)
    with open(args.out, "w") as out:
        out.write(f"module {name}_view ({', '.join(ports)});\n")
        for base, (direction, bits) in ports.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            out.write(f"  {direction} {width}{base};\n")
        out.write(f"  {name} u_view ({', '.join(f'.{base}({base})' for base in ports)});\n")
        out.write("endmodule\n")
    print(f"{args.out}: {len(ports)} ports of {name}")


def read_constraints(paths):
    """Transitions (ps) at each input and loads outside the pin (fF) at each output that the
    constraints of every mode set."""
    found = {}
    for path in paths:
        lines = open(path).read().splitlines()
        if not lines or not lines[-1].startswith("end "):
            sys.exit(f"FAIL: {path} is incomplete")
        for line in lines[:-1]:
            fields = line.split()
            if len(fields) < 3 or fields[0] not in ("input", "output"):
                sys.exit(f"FAIL: {path}: unparsed line '{line}'")
            kind, values = found.setdefault(fields[1], (fields[0], set()))
            values.update(float(shown(float(value))) for value in fields[2:])
        if len(lines) - 1 != int(lines[-1].split()[1]):
            sys.exit(f"FAIL: {path}: count does not match")
    return found


def constraint_points(constraints, table, path):
    entry = constraints.get(table["pin"])
    if entry is None or entry[0] != table["kind"]:
        sys.exit(f"FAIL: {path}: the constraints give no {table['kind']} values of {table['pin']}")
    return entry[1]


def points(args):
    lines, templates, tables = parse(args.liberty)
    if not any(table["kind"] == "input" for table in tables):
        sys.exit(f"FAIL: no input check tables in {args.liberty}")
    check_sides(tables, args.liberty)
    constraints = read_constraints(args.constraints)
    ports = {}
    for table in tables:
        _, columns = axes(templates, table, args.liberty)
        kind, values = ports.setdefault(table["pin"], (table["kind"], set()))
        values.update(timed_at(table, point) for point in columns + midpoints(columns))
        values.update(constraint_points(constraints, table, args.liberty))
    # inputs first, so that no output load left set lies on an input's path
    with open(args.out, "w") as out:
        for pin, (kind, values) in sorted(ports.items(), key=lambda item: item[1][0] != "input"):
            out.write(" ".join([kind, pin] + [shown(value) for value in sorted(values)]) + "\n")
    inputs = sum(kind == "input" for kind, _ in ports.values())
    print(f"{args.out}: {inputs} inputs, {len(ports) - inputs} outputs")


def read_measured(path):
    lines = open(path).read().splitlines()
    if not lines or not lines[-1].startswith("end "):
        sys.exit(f"FAIL: {path} is incomplete")
    measured = {}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) == 4 and fields[2:] == ["port", "none"]:
            sys.exit(f"FAIL: {path}: no port {fields[1]} in the layout")
        if len(fields) != 7:
            sys.exit(f"FAIL: {path}: unparsed line '{line}'")
        pin, point = fields[1], float(fields[2])
        values = [None if value == "none" else float(value) for value in fields[3:]]
        measured[(pin, point)] = dict(zip([("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")],
                                          values))
    if len(measured) != int(lines[-1].split()[1]):
        sys.exit(f"FAIL: {path}: count does not match")
    return measured


def layout_at(measured, table, point):
    entry = measured.get((table["pin"], timed_at(table, point)))
    if entry is None:
        sys.exit(f"FAIL: no static timing of {table['pin']} at {timed_at(table, point):g}")
    return entry[(table["timing"], table["edge"])]


def bound(table, columns, written, measured, timed, constrained):
    """First-row values that bound both timers, and the parts of the move owed to the points
    between columns and to the constraints' own points."""
    sign = 1.0 if table["side"] == "max" else -1.0
    # in the sign's frame a larger value is the pessimistic one
    values = []
    for column, value in zip(columns, written):
        layout = layout_at(measured, table, column)
        values.append(value if layout is None else sign * max(sign * value, sign * layout))
    column_values = list(values)
    at_columns = [timed_at(table, column) for column in columns]
    from_constraints = 0.0
    # every other point timed at the port, each on the segment that a reader interpolates or
    # extrapolates it from
    for point in sorted(timed):
        if point in at_columns:
            continue
        index = sum(point > column for column in at_columns[1:-1])
        left, right = at_columns[index], at_columns[index + 1]
        layout = measured[(table["pin"], point)][(table["timing"], table["edge"])]
        if layout is None:
            continue
        share = (point - left) / (right - left)
        interpolated = values[index] + share * (values[index + 1] - values[index])
        shortfall = sign * (layout - interpolated)
        if shortfall > 0:
            values[index] += sign * shortfall
            values[index + 1] += sign * shortfall
            if point in constrained:
                from_constraints = max(from_constraints, shortfall)
    return values, max(sign * (value - column) for value, column in zip(values, column_values)), from_constraints


def rounded(value, side):
    # two decimals, rounded to the pessimistic side
    scaled = round(value * 100, 6)
    return (math.ceil(scaled) if side == "max" else math.floor(scaled)) / 100


def correct(args):
    lines, templates, tables = parse(args.liberty)
    check_sides(tables, args.liberty)
    measured = read_measured(args.measured)
    constraints = read_constraints(args.constraints)
    timed = {}
    for pin, point in measured:
        timed.setdefault(pin, []).append(point)
    report = []
    moved = {"input": 0, "late": 0, "early": 0}
    totals = {"input": 0, "late": 0, "early": 0}
    largest = {"input": (0.0, None), "late": (0.0, None), "early": (0.0, None)}
    kept = (0.0, None)
    between = 0
    owed_tables = 0
    owed = (0.0, None)
    for table in tables:
        _, columns = axes(templates, table, args.liberty)
        text = table_text(lines, table)
        values = [[float(value) for value in row] for row in text]
        group = "input" if table["kind"] == "input" else table["type"]
        totals[group] += 1
        constrained = constraint_points(constraints, table, args.liberty)
        missing = [point for point in constrained if (table["pin"], point) not in measured]
        if missing:
            sys.exit(f"FAIL: {args.measured}: {table['pin']} is not timed at the constraints' "
                     f"{' '.join(shown(point) for point in sorted(missing))}")
        targets, from_between, from_constraints = bound(table, columns, values[0], measured,
                                                        timed[table["pin"]], constrained)
        shifts = [target - value for target, value in zip(targets, values[0])]
        place = f"{table['pin']} {table['type']} {table['edge']}"
        if not any(abs(shift) > 1e-9 for shift in shifts):
            # pessimism of the writer over static timing that the table keeps
            for column, value in zip(columns, values[0]):
                layout = layout_at(measured, table, column)
                if layout is not None and abs(value - layout) > kept[0]:
                    kept = (abs(value - layout), f"{place} at {column:g}")
            continue
        moved[group] += 1
        between += from_between > 1e-9
        if from_constraints > 1e-9:
            owed_tables += 1
            if from_constraints > owed[0]:
                owed = (from_constraints, place)
        size = max(abs(shift) for shift in shifts)
        if size > largest[group][0]:
            largest[group] = (size, place)
        rows = [",".join(f"{rounded(value + shift, table['side']):.2f}" if abs(shift) > 1e-9 else written
                         for value, written, shift in zip(row, row_text, shifts))
                for row, row_text in zip(values, text)]
        indent = re.match(r"\s*", lines[table["first"]]).group(0)
        lines[table["first"]:table["last"] + 1] = [indent + 'values("' + '",\\\n"'.join(rows) + '");\n'] + \
            [""] * (table["last"] - table["first"])
        verb = "lowered" if table["side"] == "min" else "raised"
        report.append(f"{place} {verb} by " + " ".join(f"{abs(shift):.2f}" for shift in shifts)
                      + f" at {' '.join(f'{column:g}' for column in columns)}")
    open(args.out, "w").writelines(lines)

    def where(entry):
        return f"{entry[0]:.2f}" + (f" ({entry[1]})" if entry[1] else "")

    others = [f"largest move: {where(largest['input'])} ps on a check table, {where(largest['late'])} ps on a late "
              f"output table, {where(largest['early'])} ps on an early output table",
              f"{between} of the moved tables were moved further so that interpolation between columns "
              "bounds static timing at the points timed there",
              f"{owed_tables} of them for a point at the constraints' transitions or loads, by at most "
              f"{where(owed)} ps",
              f"tables left as written lie at most {where(kept)} ps from static timing, on its pessimistic side"]
    summary = f"{args.out}: {moved['input']} of {totals['input']} input check tables raised to bound static " \
              f"timing of the layout, {totals['input'] - moved['input']} left as written; " \
              f"{moved['late']} of {totals['late']} late output tables raised and {moved['early']} of " \
              f"{totals['early']} early output tables lowered"
    with open(args.report, "w") as out:
        out.write("\n".join(report + others + [summary]) + "\n")
    print("\n".join(others + [summary]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--liberty", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("points")
    command.add_argument("--liberty", required=True)
    command.add_argument("--constraints", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("correct")
    command.add_argument("--liberty", required=True)
    command.add_argument("--measured", required=True)
    command.add_argument("--constraints", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    {"wrapper": wrapper, "points": points, "correct": correct}[args.command](args)


if __name__ == "__main__":
    main()
