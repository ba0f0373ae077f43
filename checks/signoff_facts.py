"""Endpoint slacks of one sign-off timing run, as the crosstalk check reads them."""

import argparse
import hashlib
import json
import os
import re
import sys

SIDES = {"setup": "max", "hold": "min"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signed_inputs(report, pairs, faults):
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        faults.append("sign-off's report lists no inputs")
        return
    for pair in pairs:
        key, _, path = pair.partition("=")
        if key not in inputs:
            faults.append(f"sign-off's run names no {key}")
        elif not os.path.isfile(path):
            faults.append(f"no file {path}")
        elif digest(path) != inputs[key]:
            faults.append(f"{path} is not the {key} that sign-off's run read")


def reported_worst(report, mode, corner, check):
    """Least slack of the run's own slack items for the check, in ns, or None."""
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    values = []
    for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
        for item in items:
            if item.get("name") == name:
                found = re.match(r"(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns", item.get("text", ""))
                if not found:
                    return None
                values.append(float(found.group(1)))
    return min(values) if values else None


def endpoint_table(path, side, faults):
    clocks, worst, endpoints = [], None, []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "slack" and fields[1] == side:
                    if len(fields) != 7:
                        raise ValueError
                    endpoints.append((fields[5], float(fields[4]) * 1000.0, fields[2]))
                elif kind == "worst" and fields[1] == side:
                    worst = float(fields[2]) * 1000.0
                elif kind == "clock":
                    clocks.append((fields[1], float(fields[2]) * 1000.0))
                elif kind == "end":
                    ended = True
            except (IndexError, ValueError):
                faults.append(f"line {number} of {path} cannot be read")
                break
    if not ended:
        faults.append(f"{path} ends early")
    if worst is None or not endpoints:
        faults.append(f"{path} gives no {side} slack")
    elif abs(min(slack for _, slack, _ in endpoints) - worst) > 0.001:
        faults.append(f"the endpoints of {path} do not give its worst slack")
    return clocks, worst, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--check", required=True, choices=sorted(SIDES))
    parser.add_argument("--input", action="append", default=[], metavar="KEY=FILE",
                        help="a file the run must have read, under its key in the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    report_path = os.path.join(args.run, "report.json")
    table_path = os.path.join(args.run, "timing", args.mode, args.corner, "sta.tsv")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        if not isinstance(report, dict):
            raise ValueError("not an object")
    except (OSError, ValueError) as error:
        faults.append(f"sign-off's report {report_path} cannot be read ({error})")
        report = None

    if report is not None:
        lines.append(f"run\t{report_path}\t{report.get('verdict', 'no verdict')}")
        signed_inputs(report, args.input, faults)
        if not os.path.isfile(table_path):
            faults.append(f"no endpoint table {table_path}")
        else:
            clocks, worst, endpoints = endpoint_table(table_path, SIDES[args.check], faults)
            reported = reported_worst(report, args.mode, args.corner, args.check)
            if reported is None:
                faults.append(f"sign-off's report gives no {args.check} slack of {args.mode} at {args.corner}")
            elif worst is not None and abs(reported * 1000.0 - worst) > max(1e-4 * abs(worst), 0.001):
                faults.append(f"sign-off's report gives {reported * 1000.0:.3f} ps of {args.check}, "
                              f"its endpoint table {worst:.3f} ps")
            lines.extend(f"clock\t{name}\t{period:.6f}" for name, period in clocks)
            if worst is not None:
                lines.append(f"worst\t{worst:.6f}")
            lines.extend(f"endpoint\t{pin}\t{slack:.6f}\t{role}" for pin, slack, role in endpoints)

    lines.extend(f"fault\t{fault}" for fault in faults)
    partial = args.out + ".part"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
