#!/usr/bin/env python3
"""Input constraint arcs of a written timing view against static timing of the routed level.

The view writer forms each input's setup and hold from the paths that its own search finds
from the input. Paths through an arc between two outputs of one cell (the kit's full adders
time SN from CON) are not among them, so an input whose worst path takes such an arc gets a
setup or hold that is too small. 'points' lists, for each input with check tables, the
constrained-transition points of its tables; flow/common/view_arcs.tcl times the routed level
at those points; where the first row of a table (no clock transition, as in the session that
wrote the view) lies more than the threshold away from static timing at any point, 'correct'
shifts each of its columns by the difference at that column, in every row.

Columns are lowered as well as raised. The writer's timer is the place-and-route tool's, and
the reference is the static timer that sign-off and the view checks use; on the top's out_ready
the two read one early arc of a gate apart (an AO33x2 whose A1 and B1 share a net, 8 ps shorter
in the writer's timer at SS with the same slew and load), so the written hold lay up to 8.3 ps
above static timing of the layout. A view is meant to equal that timing, not to bound it.
"""
import argparse
import re
import sys

CHECKS = {"setup_rising": "max", "hold_rising": "min"}


def parse(path):
    """Templates and, for each input pin, its check tables as line spans of the file."""
    lines = open(path).read().splitlines(keepends=True)
    templates, tables = {}, []
    template = pin = direction = timing_type = None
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
            pin, direction, timing_type = found.group(1), None, None
            continue
        found = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if found and pin:
            direction = found.group(1)
            continue
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_type = None
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            timing_type = found.group(1)
            continue
        found = re.match(r"\s*(rise|fall)_constraint\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found and timing_type in CHECKS and direction == "input":
            table = {"pin": pin, "type": timing_type, "edge": found.group(1), "template": found.group(2),
                     "first": None, "last": None}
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


def axes(templates, name, path):
    template = templates.get(name)
    if not template or template.get("variable_1") != "related_pin_transition" \
            or template.get("variable_2") != "constrained_pin_transition":
        sys.exit(f"FAIL: {path}: template {name} is not related by constrained pin transition")
    rows = [float(value) for value in template["index_1"].split(",")]
    columns = [float(value) for value in template["index_2"].split(",")]
    if rows[0] != 0:
        sys.exit(f"FAIL: {path}: template {name} has no row at zero clock transition")
    return rows, columns


def table_values(lines, table):
    text = "".join(lines[table["first"]:table["last"] + 1])
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def points(args):
    lines, templates, tables = parse(args.liberty)
    if not tables:
        sys.exit(f"FAIL: no input check tables in {args.liberty}")
    columns_of = {}
    for table in tables:
        _, columns = axes(templates, table["template"], args.liberty)
        known = columns_of.setdefault(table["pin"], columns)
        if known != columns:
            sys.exit(f"FAIL: {args.liberty}: tables of {table['pin']} differ in their points")
    with open(args.out, "w") as out:
        for pin, columns in columns_of.items():
            out.write(" ".join([pin] + [f"{value:g}" for value in columns]) + "\n")
    print(f"{args.out}: {len(columns_of)} inputs")


def read_measured(path):
    lines = open(path).read().splitlines()
    if not lines or not lines[-1].startswith("end "):
        sys.exit(f"FAIL: {path} is incomplete")
    measured = {}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) == 3 and fields[1:] == ["port", "none"]:
            sys.exit(f"FAIL: {path}: no port {fields[0]} in the layout")
        if len(fields) != 6:
            sys.exit(f"FAIL: {path}: unparsed line '{line}'")
        pin, slew = fields[0], float(fields[1])
        values = [None if value == "none" else float(value) for value in fields[2:]]
        measured[(pin, slew)] = dict(zip([("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")],
                                         values))
    if len(measured) != int(lines[-1].split()[1]):
        sys.exit(f"FAIL: {path}: count does not match")
    return measured


def correct(args):
    lines, templates, tables = parse(args.liberty)
    measured = read_measured(args.measured)
    report = []
    raised = lowered = 0
    above = below = (0.0, None)
    for table in tables:
        _, columns = axes(templates, table["template"], args.liberty)
        values = table_values(lines, table)
        check = CHECKS[table["type"]]
        differences = []
        for column, slew in enumerate(columns):
            entry = measured.get((table["pin"], slew))
            if entry is None:
                sys.exit(f"FAIL: no static timing of {table['pin']} at {slew:g} ps")
            layout = entry[(check, table["edge"])]
            differences.append(None if layout is None else layout - values[0][column])
        # a table with any point beyond the threshold is set to static timing at every point, so
        # that its columns keep their steps; the others stay as written
        shifts = [0.0] * len(columns)
        if any(difference is not None and abs(difference) > args.threshold for difference in differences):
            shifts = [0.0 if difference is None else difference for difference in differences]
        else:
            for slew, difference in zip(columns, differences):
                if difference is None:
                    continue
                place = f"{table['pin']} {table['type']} {table['edge']} at {slew:g} ps"
                if difference > above[0]:
                    above = (difference, place)
                if -difference > below[0]:
                    below = (-difference, place)
        if any(shifts):
            raised += any(shift > 0 for shift in shifts)
            lowered += any(shift < 0 for shift in shifts)
            rows = [",".join(f"{value + shift:.2f}" for value, shift in zip(row, shifts)) for row in values]
            indent = re.match(r"\s*", lines[table["first"]]).group(0)
            lines[table["first"]:table["last"] + 1] = [indent + 'values("' + '",\\\n"'.join(rows) + '");\n'] + \
                [""] * (table["last"] - table["first"])
            report.append(f"{table['pin']} {table['type']} {table['edge']}_constraint shifted by "
                          + " ".join(f"{shift:+.2f}" for shift in shifts)
                          + f" ps at {' '.join(f'{slew:g}' for slew in columns)} ps")
    open(args.out, "w").writelines(lines)
    summary = f"{args.out}: {raised} of {len(tables)} input check tables raised and {lowered} lowered to static " \
              f"timing of the layout (threshold {args.threshold:g} ps)"
    others = [f"at the points left as written, static timing lies at most {above[0]:.2f} ps above the view"
              + (f" ({above[1]})" if above[1] else ""),
              f"and at most {below[0]:.2f} ps below it" + (f" ({below[1]})" if below[1] else "")]
    with open(args.report, "w") as out:
        out.write("\n".join(report + others + [summary]) + "\n")
    print(summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("points")
    command.add_argument("--liberty", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("correct")
    command.add_argument("--liberty", required=True)
    command.add_argument("--measured", required=True)
    command.add_argument("--threshold", type=float, default=0.5)
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    points(args) if args.command == "points" else correct(args)


if __name__ == "__main__":
    main()
