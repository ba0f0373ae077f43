#!/usr/bin/env python3
import argparse
import math
import re
import sys

# written values have two decimals
ROUNDING_PS = 0.01
EXCESS_PS = 2.0
EXCESS_SHARE = 0.02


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


def samples(args):
    """Points at which each chosen port is timed: for an input, its tables' columns, the midpoints
    between them and one transition more; for an output, the load outside its pin at each
    column of its tables, since the timer adds the pin's own capacitance."""
    templates, template, pins, pin = {}, None, {}, None
    for line in open(args.liberty):
        found = re.match(r'\s*lu_table_template\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            template = templates.setdefault(found.group(1), {})
            continue
        if template is not None:
            found = re.match(r'\s*(variable_2|index_2)\s*[:(]\s*"?([^";)]*)"?', line)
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
    lines = []
    for entry in args.ports.split():
        name, port_class = entry.split(":")
        pin = pins.get(name)
        if pin is None or not pin["templates"]:
            sys.exit(f"FAIL: liberty-check, no tables of port {name} in {args.liberty}")
        axis = "constrained_pin_transition" if pin["direction"] == "input" else "total_output_net_capacitance"
        points = {args.transition} if pin["direction"] == "input" else set()
        for name_of_template in pin["templates"]:
            template = templates.get(name_of_template, {})
            if template.get("variable_2") != axis:
                sys.exit(f"FAIL: liberty-check, template {name_of_template} of {name} is not by {axis}")
            columns = [float(value) for value in template["index_2"].split(",")]
            if pin["direction"] == "input":
                points.update(columns)
                points.update((left + right) / 2 for left, right in zip(columns, columns[1:]))
            else:
                points.update(max(0.0, column - (pin["capacitance"] or 0.0)) for column in columns)
        lines.append(" ".join([name, port_class] + [f"{point:.10g}" for point in sorted(points)]))
    open(args.out, "w").write("\n".join(lines) + "\n")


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


def compare(args):
    failures = {"optimistic": 0, "pessimistic": 0, "missing": 0}
    rows = 0
    arcs = set()
    worst_optimism = (-math.inf, None)
    worst_excess = (-math.inf, None)
    lines = []
    for corner, view_path, raw_path, layout_path in args.corner:
        try:
            view, raw, layout = (read_values(path) for path in (view_path, raw_path, layout_path))
        except (OSError, ValueError) as error:
            lines.append(f"FAIL: {args.level} {corner}: {error}")
            failures["missing"] += 1
            continue
        for key in list(layout) + [key for key in view if key not in layout]:
            port, port_class, arc, point = key
            if arc == "port":
                lines.append(f"{args.level} {corner} {port} {port_class} - no such port FAIL")
                failures["missing"] += 1
                continue
            values = (view.get(key), raw.get(key), layout.get(key))
            if None in values:
                shown = " ".join("none" if value is None else f"{value:.3f}" for value in values)
                lines.append(f"{args.level} {corner} {port} {port_class} {arc} {point:g} {shown} - "
                             f"no arc in a session FAIL")
                failures["missing"] += 1
                continue
            view_value, raw_value, layout_value = values
            # in the sign's frame a larger value is the pessimistic one
            sign = -1.0 if arc.startswith("clock_to_output_min") else 1.0
            optimism = sign * (layout_value - view_value)
            reference = sign * max(sign * raw_value, sign * layout_value)
            excess = sign * (view_value - reference)
            limit = max(EXCESS_PS, EXCESS_SHARE * abs(reference))
            place = f"{corner} {port} {arc} at {point:g}"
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
            arcs.add((corner, port, arc))
            lines.append(f"{args.level} {corner} {port} {port_class} {arc} {point:g} {view_value:.3f} "
                         f"{raw_value:.3f} {layout_value:.3f} {-optimism:+.3f} {excess:+.3f} {verdict}")
    if not rows:
        lines.append(f"FAIL: {args.level}: no arc compared")
        failures["missing"] += 1
    header = "level corner port class arc point view_ps raw_ps layout_ps margin_ps excess_ps verdict"
    if any(failures.values()):
        final = (f"FAIL: liberty-check {args.level}, of {rows} points {failures['optimistic']} optimistic "
                 f"against static timing and {failures['pessimistic']} too pessimistic, "
                 f"{failures['missing']} missing")
    else:
        final = (f"PASS: liberty-check {args.level}, {rows} points of {len(arcs)} arcs bound static timing "
                 f"(at most {max(worst_optimism[0], 0):.3f} ps optimistic, limit {ROUNDING_PS} ps) and lie at most "
                 f"{worst_excess[0]:+.3f} ps beyond the more pessimistic timer ({worst_excess[1]}, "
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
    command = commands.add_parser("samples")
    command.add_argument("--liberty", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--transition", type=float, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--level", required=True)
    command.add_argument("--corner", nargs=4, action="append", required=True,
                         metavar=("CORNER", "VIEW_VALUES", "RAW_VALUES", "LAYOUT_VALUES"))
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args)
    elif args.command == "shift":
        shift(args)
    elif args.command == "samples":
        samples(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
