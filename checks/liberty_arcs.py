#!/usr/bin/env python3
import argparse
import math
import re
import sys

# written values have two decimals
ROUNDING_PS = 0.01
EXCESS_PS = 2.0
EXCESS_SHARE = 0.02
KINDS = ("column", "between", "constraint")


def wrapper(args):
    text = open(args.netlist).read()
    found = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^\s*\w+\s+\\?\S+\s*\(" % re.escape(args.module),
                      text, re.S | re.M)
    if not found:
        sys.exit(f"FAIL: no module {args.module} in {args.netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", found.group(2), re.M)
    if not ports:
        sys.exit(f"FAIL: no port declarations in module {args.module} of {args.netlist}")
    names = [name for _, _, name in ports]
    with open(args.out, "w") as out:
        out.write(f"module {args.module}_view ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  {args.module} u_view ({', '.join(f'.{name}({name})' for name in names)});\n")
        out.write("endmodule\n")


def shift(args):
    # every table of one timing group of one pin, or only its rise or fall table, moves by the same amount
    output = []
    in_pin = in_group = in_values = False
    edge = None
    shifted = 0
    for line in open(args.liberty):
        if re.match(r"\s*pin\s*\(", line):
            in_pin = re.match(r'\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(args.port), line) is not None
            in_group = False
        elif in_pin and re.match(r"\s*timing\s*\(\s*\)", line):
            in_group = False
        elif in_pin and re.match(r"\s*timing_type\s*:\s*%s\s*;" % args.timing_type, line):
            in_group = True
        found = re.match(r"\s*(rise|fall)_constraint\s*\(", line)
        if found:
            edge = found.group(1)
        if in_group and "values" in line and args.edge in (None, edge):
            in_values = True
            shifted += 1
        if in_values:
            line = re.sub(r'"([^"]*)"', lambda quoted: '"%s"' % ",".join(
                f"{float(number) + args.delta:g}" for number in quoted.group(1).split(",")), line)
            in_values = ");" not in line
        output.append(line)
    if not shifted:
        sys.exit(f"FAIL: no {args.timing_type} table of pin {args.port} in {args.liberty}")
    open(args.out, "w").writelines(output)
    print(f"{args.out}: {shifted} {args.timing_type} tables of {args.port} moved by {args.delta:g} ps")


def read_constraints(paths):
    """Transitions at each input and loads outside each output's pin that the constraints of
    every mode set, as the constraints sessions list them."""
    found = {}
    for path in paths:
        lines = open(path).read().splitlines()
        if not lines or not lines[-1].startswith("end ") or len(lines) - 1 != int(lines[-1].split()[1]):
            sys.exit(f"FAIL: liberty-check, {path} is incomplete")
        for line in lines[:-1]:
            fields = line.split()
            if len(fields) < 3 or fields[0] not in ("input", "output"):
                sys.exit(f"FAIL: liberty-check, {path}: unparsed line '{line}'")
            found.setdefault(fields[1], (fields[0], set()))[1].update(
                float(f"{float(value):.10g}") for value in fields[2:])
    return found


def liberty_pins(path):
    """Templates, and for every pin its direction, capacitance and the templates of its tables."""
    templates, template, pins, pin = {}, None, {}, None
    for line in open(path):
        found = re.match(r'\s*lu_table_template\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            template = templates.setdefault(found.group(1), {})
            continue
        if template is not None:
            found = re.match(r'\s*(variable_[12]|index_[12])\s*[:(]\s*"?([^";)]*)"?', line)
            if found:
                template[found.group(1)] = found.group(2).strip()
            template = None if "}" in line else template
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = pins.setdefault(found.group(1), {"direction": None, "capacitance": None, "templates": set()})
            continue
        if pin is None:
            continue
        found = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if found and pin["direction"] is None:
            pin["direction"] = found.group(1)
        found = re.match(r"\s*capacitance\s*:\s*([-0-9.eE+]+)", line)
        if found and pin["capacitance"] is None:
            pin["capacitance"] = float(found.group(1))
        found = re.match(r'\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin["templates"].add(found.group(2))
    return templates, pins


def shown(value):
    return float(f"{value:.10g}")


def samples(args):
    """Points at which each chosen port is timed, for an input in ps of transition and for an
    output in fF of load outside its pin (the timer adds the pin's own capacitance): the
    columns of its tables, the midpoints between them and the constraints' own values."""
    templates, pins = liberty_pins(args.liberty)
    constraints = read_constraints(args.constraints)
    lines, kinds = [], []
    for entry in args.ports.split():
        name, port_class = entry.split(":")
        pin = pins.get(name)
        if pin is None or not pin["templates"]:
            sys.exit(f"FAIL: liberty-check, no tables of port {name} in {args.liberty}")
        if constraints.get(name, (None,))[0] != pin["direction"]:
            sys.exit(f"FAIL: liberty-check, the constraints give no {pin['direction']} values of {name}")
        axis = "constrained_pin_transition" if pin["direction"] == "input" else "total_output_net_capacitance"
        offset = 0.0 if pin["direction"] == "input" else (pin["capacitance"] or 0.0)
        columns, between = set(), set()
        for name_of_template in pin["templates"]:
            template = templates.get(name_of_template, {})
            if template.get("variable_2") != axis:
                sys.exit(f"FAIL: liberty-check, template {name_of_template} of {name} is not by {axis}")
            index = [float(value) for value in template["index_2"].split(",")]
            columns.update(shown(max(0.0, column - offset)) for column in index)
            between.update(shown(max(0.0, shown((left + right) / 2) - offset)) for left, right in zip(index, index[1:]))
        constrained = constraints[name][1]
        points = sorted(columns | between | constrained)
        lines.append(" ".join([name, port_class] + [f"{point:.10g}" for point in points]))
        for point in points:
            kind = "constraint" if point in constrained else "column" if point in columns else "between"
            kinds.append(f"{name} {point:.10g} {kind}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    open(args.kinds, "w").write("\n".join(kinds + [f"end {len(kinds)}"]) + "\n")


def dip(args):
    """The late clock-to-output table of one edge of one output lowered at the constraints'
    loads alone: a column is added at each load and lowered there, and a column on either side
    close by is raised by twice as much, so that every point between them stays on the
    pessimistic side."""
    templates, pins = liberty_pins(args.liberty)
    pin = pins.get(args.port)
    if pin is None or pin["direction"] != "output":
        sys.exit(f"FAIL: no output pin {args.port} in {args.liberty}")
    constrained = read_constraints(args.constraints).get(args.port, (None, set()))[1]
    if not constrained:
        sys.exit(f"FAIL: the constraints give no load of {args.port}")
    lines = open(args.liberty).read().splitlines(keepends=True)
    in_pin = early = False
    table = None
    for number, line in enumerate(lines):
        if re.match(r"\s*pin\s*\(", line):
            in_pin = re.match(r'\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(args.port), line) is not None
        elif in_pin and re.match(r"\s*timing\s*\(\s*\)", line):
            early = False
        elif in_pin and re.match(r"\s*sdf_cond\s*:", line):
            early = True
        found = re.match(r'(\s*cell_%s\s*\(\s*)"?(\w+)"?(\s*\).*)' % args.edge, line, re.S)
        if in_pin and not early and found:
            table = {"header": number, "template": found.group(2), "parts": found.groups()}
        if table and "first" not in table and number > table["header"] and "values" in line:
            table["first"] = number
        if table and "first" in table and ");" in line:
            table["last"] = number
            break
    if not table or "last" not in table:
        sys.exit(f"FAIL: no late cell_{args.edge} table of {args.port} in {args.liberty}")
    template = templates[table["template"]]
    columns = [float(value) for value in template["index_2"].split(",")]
    # every column and midpoint of the pin's tables lies outside the added ones
    others = set()
    for name in pin["templates"]:
        index = [float(value) for value in templates[name]["index_2"].split(",")]
        others.update(index)
        others.update((left + right) / 2 for left, right in zip(index, index[1:]))
    changes = {}
    for load in sorted(constrained):
        at = load + (pin["capacitance"] or 0.0)
        width = min([0.5] + [abs(at - other) / 4 for other in others if abs(at - other) > 1e-9])
        changes[at] = -args.delta
        changes.setdefault(at - width, 2 * args.delta)
        changes.setdefault(at + width, 2 * args.delta)
    index = sorted(set(columns) | set(changes))
    text = "".join(lines[table["first"]:table["last"] + 1])
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]

    def interpolated(row, point):
        segment = min(max(sum(point > column for column in columns) - 1, 0), len(columns) - 2)
        left, right = columns[segment], columns[segment + 1]
        return row[segment] + (point - left) / (right - left) * (row[segment + 1] - row[segment])

    values = [",".join(f"{interpolated(row, point) + changes.get(point, 0.0):.4f}" for point in index) for row in rows]
    name = f"{table['template']}_dip"
    lines[table["header"]] = table["parts"][0] + name + table["parts"][2]
    lines[table["first"]:table["last"] + 1] = ['values("' + '",\\\n"'.join(values) + '");\n'] + \
        [""] * (table["last"] - table["first"])
    definition = (f"  lu_table_template({name}) {{\n    variable_1 : {template['variable_1']};\n"
                  f"    variable_2 : {template['variable_2']};\n    index_1(\"{template['index_1']}\");\n"
                  f"    index_2(\"{','.join(f'{point:.10g}' for point in index)}\");\n  }}\n")
    first_template = next(number for number, line in enumerate(lines) if re.match(r"\s*lu_table_template", line))
    lines.insert(first_template, definition)
    open(args.out, "w").writelines(lines)
    print(f"{args.out}: late cell_{args.edge} of {args.port} lowered by {args.delta:g} ps at "
          f"{' '.join(f'{point:g}' for point in sorted(changes) if changes[point] < 0)} of its load axis")


def read_values(path):
    values = {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is incomplete")
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) == 4 and fields[2:] == ["port", "none"]:
            values[(fields[0], fields[1], "port", None)] = None
            continue
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line '{line}'")
        port, port_class, arc, point, value = fields
        values[(port, port_class, arc, float(point))] = None if value == "none" else float(value)
    return values


def read_kinds(path):
    lines = open(path).read().splitlines()
    if not lines or not lines[-1].startswith("end ") or len(lines) - 1 != int(lines[-1].split()[1]):
        raise ValueError(f"{path} is incomplete")
    kinds = {}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) != 3 or fields[2] not in KINDS:
            raise ValueError(f"{path}: unparsed line '{line}'")
        kinds[(fields[0], float(fields[1]))] = fields[2]
    return kinds


def compare(args):
    failures = {"optimistic": 0, "pessimistic": 0, "missing": 0}
    rows = 0
    counted = dict.fromkeys(KINDS, 0)
    arcs = set()
    worst_optimism = (-math.inf, None)
    worst_excess = (-math.inf, None)
    lines = []
    for corner, kinds_path, view_path, raw_path, layout_path in args.corner:
        try:
            kinds = read_kinds(kinds_path)
            view, raw, layout = (read_values(path) for path in (view_path, raw_path, layout_path))
        except (OSError, ValueError) as error:
            lines.append(f"FAIL: {args.level} {corner}: {error}")
            failures["missing"] += 1
            continue
        timed = {(key[0], key[3]) for key in layout}
        for port, point in sorted(set(kinds) - timed):
            lines.append(f"{args.level} {corner} {port} - - {point:g} {kinds[(port, point)]} - not timed FAIL")
            failures["missing"] += 1
        for key in list(layout) + [key for key in view if key not in layout]:
            port, port_class, arc, point = key
            if arc == "port":
                lines.append(f"{args.level} {corner} {port} {port_class} - no such port FAIL")
                failures["missing"] += 1
                continue
            kind = kinds.get((port, point))
            values = (view.get(key), raw.get(key), layout.get(key))
            if None in values or kind is None:
                shown = " ".join("none" if value is None else f"{value:.3f}" for value in values)
                lines.append(f"{args.level} {corner} {port} {port_class} {arc} {point:g} {kind or 'none'} {shown} - "
                             f"no arc in a session or no such sample FAIL")
                failures["missing"] += 1
                continue
            view_value, raw_value, layout_value = values
            # in the sign's frame a larger value is the pessimistic one
            sign = -1.0 if arc.startswith("clock_to_output_min") else 1.0
            optimism = sign * (layout_value - view_value)
            reference = sign * max(sign * raw_value, sign * layout_value)
            excess = sign * (view_value - reference)
            limit = max(EXCESS_PS, EXCESS_SHARE * abs(reference))
            place = f"{corner} {port} {arc} at {point:g}, {kind}"
            if optimism > worst_optimism[0]:
                worst_optimism = (optimism, place)
            if excess > worst_excess[0]:
                worst_excess = (excess, place)
            if optimism > ROUNDING_PS:
                verdict = "optimistic FAIL"
                failures["optimistic"] += 1
            elif excess > limit:
                verdict = "pessimistic FAIL"
                failures["pessimistic"] += 1
            else:
                verdict = "PASS"
            rows += 1
            counted[kind] += 1
            arcs.add((corner, port, arc))
            lines.append(f"{args.level} {corner} {port} {port_class} {arc} {point:g} {kind} {view_value:.3f} "
                         f"{raw_value:.3f} {layout_value:.3f} {-optimism:+.3f} {excess:+.3f} {verdict}")
    if not rows:
        lines.append(f"FAIL: {args.level}: no arc compared")
        failures["missing"] += 1
    header = "level corner port class arc point kind view_ps raw_ps layout_ps margin_ps excess_ps verdict"
    spread = (f"{counted['column']} at columns, {counted['between']} between columns, "
              f"{counted['constraint']} at the constraints' loads and transitions")
    if any(failures.values()):
        final = (f"FAIL: liberty-check {args.level}, of {rows} points ({spread}) {failures['optimistic']} optimistic "
                 f"against static timing and {failures['pessimistic']} too pessimistic, "
                 f"{failures['missing']} missing")
    else:
        final = (f"PASS: liberty-check {args.level}, {rows} points of {len(arcs)} arcs ({spread}) bound static timing "
                 f"(at most {worst_optimism[0]:+.3f} ps optimistic, {worst_optimism[1]}, limit {ROUNDING_PS} ps) "
                 f"and lie at most {worst_excess[0]:+.3f} ps beyond the more pessimistic timer ({worst_excess[1]}, "
                 f"limit {EXCESS_PS:g} ps or {EXCESS_SHARE:.0%})")
    text = "\n".join([header] + lines + [final]) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 1 if any(failures.values()) else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("shift")
    command.add_argument("--liberty", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--timing-type", required=True)
    command.add_argument("--edge", choices=("rise", "fall"))
    command.add_argument("--delta", type=float, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("dip")
    command.add_argument("--liberty", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--edge", choices=("rise", "fall"), required=True)
    command.add_argument("--constraints", nargs="+", required=True)
    command.add_argument("--delta", type=float, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("samples")
    command.add_argument("--liberty", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--constraints", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--kinds", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--level", required=True)
    command.add_argument("--corner", nargs=5, action="append", required=True,
                         metavar=("CORNER", "KINDS", "VIEW_VALUES", "RAW_VALUES", "LAYOUT_VALUES"))
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args)
    elif args.command == "shift":
        shift(args)
    elif args.command == "dip":
        dip(args)
    elif args.command == "samples":
        samples(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
