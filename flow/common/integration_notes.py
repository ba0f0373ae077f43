#!/usr/bin/env python3
"""Integration notes of the slice, written from the reports of one build and a template."""
import argparse
import ast
import csv
import glob
import hashlib
import json
import math
import os
import re
import string
import subprocess
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import integration_figures  # noqa: E402

GENERATOR = "flow/common/integration_notes.py"
PACKAGE = "rtl/grebe_pkg.sv"
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
NEAR_LOAD_FF = 50
# steps of make signoff whose target the release misses: the notes give their figures, and a run
# in which any other step failed writes no notes
MISSED_STEPS = {"clock-coupling-tile": ("tile", "grebe_tile"), "clock-coupling-top": ("top", "grebe_bf")}

# files that no layout or check reads, so that committing them leaves the layout revision as it is
NOT_LAYOUT_INPUTS = ("doc", "runs", ".ci", ".gitignore", "*.md", "*.rst", "*.rst.in", GENERATOR)

INPUTS = [
    "signoff-steps/summary",
    "signoff/grebe_bf/report.json",
    "signoff/grebe_tile/report.json",
    "handoff/manifest.txt",
    "handoff/grebe_bf.lef",
    "handoff/grebe_bf.pins.csv",
    "handoff/grebe_bf.power.txt",
    "handoff/grebe_bf.func.sdc",
    "grebe_bf/eco/stage.rpt",
    "grebe_bf/views/scan_enable_slow.rpt",
    "grebe_bf/views/scan_enable_fast.rpt",
    "checks/liberty/top.rpt",
    "checks/liberty/tile.rpt",
    "checks/flat/setup.log",
    "checks/flat/hold.log",
    "checks/scan_top/run.log",
    "checks/scan_tile/run.log",
]
INPUTS += [f"signoff-steps/{step}.log" for step in MISSED_STEPS]
for _, name in CORNERS:
    INPUTS += [f"handoff/grebe_bf_{name}.lib", f"grebe_tile/views/grebe_tile_{name}.rpt",
               f"grebe_bf/views/arcs/{name}.rpt", f"grebe_tile/views/arcs/{name}.rpt"]
for level in ("grebe_bf", "grebe_tile"):
    INPUTS += [f"{level}/crosstalk/{check}.rpt" for check in ("setup_slow", "hold_slow", "hold_fast")]
BENCH_LOGS = "signoff/grebe_bf/bench/run.*.log"


def fail(message):
    print(f"FAIL: integration notes, {message}")
    sys.exit(1)


class Build:
    def __init__(self, root):
        self.root = root

    def path(self, name):
        path = os.path.join(self.root, name)
        if not os.path.isfile(path):
            fail(f"missing report {path}")
        return path

    def text(self, name):
        with open(self.path(name)) as stream:
            return stream.read()

    def json(self, name):
        try:
            return json.loads(self.text(name))
        except json.JSONDecodeError as error:
            fail(f"cannot parse {os.path.join(self.root, name)}: {error}")

    def find(self, name, pattern, text=None, flags=re.M):
        match = re.search(pattern, self.text(name) if text is None else text, flags)
        if not match:
            fail(f"cannot parse {os.path.join(self.root, name)}: no line matching '{pattern}'")
        return match


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def signed(value, digits=1):
    return f"{value:+,.{digits}f}"


def short(value):
    return f"{value:g}"


def length(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def choices(values):
    values = [f"{value:,}" for value in sorted(set(values))]
    return values[0] if len(values) == 1 else ", ".join(values[:-1]) + " or " + values[-1]


def require(condition, message):
    if not condition:
        fail(message)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def layout_revision(commit):
    paths = ["."] + [f":(exclude){path}" for path in NOT_LAYOUT_INPUTS]
    revision = git("log", "-1", "--format=%H", commit, "--", *paths)
    require(revision, f"no commit up to {commit} changed an input of a layout or check")
    return revision


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        digest.update(stream.read())
    return digest.hexdigest()


def recorded_input(report, name, where):
    values = [value for key, value in report["inputs"].items() if os.path.basename(key) == name]
    require(len(values) == 1, f"{where} records {len(values)} inputs named {name}, not one")
    return values[0]


def check_item(report, check, item, where):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"]
    fail(f"{where} has no item {check} {item}")


def check_notes(report, check, pattern, where):
    for note in report["checks"].get(check, {}).get("notes", []):
        match = re.search(pattern, note)
        if match:
            return match
    fail(f"{where} has no note of {check} matching '{pattern}'")


def package_parameters(path):
    values = {}
    with open(path) as stream:
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", stream.read()):
            values[name] = evaluate(ast.parse(expression.strip(), mode="eval").body, values, path)
    return values


def evaluate(node, values, path):
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name) and node.id in values:
        return values[node.id]
    if isinstance(node, ast.BinOp):
        left, right = evaluate(node.left, values, path), evaluate(node.right, values, path)
        operators = {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                     ast.Mult: lambda: left * right, ast.Div: lambda: left // right}
        if type(node.op) in operators:
            return operators[type(node.op)]()
    fail(f"cannot evaluate a parameter of {path}: {ast.dump(node)}")


# sections of the notes

def revisions(build, args, fields):
    manifest = build.find("handoff/manifest.txt", r"^revision ([0-9a-f]{40})(.*)$")
    require(not manifest.group(2).strip(), f"the views were made with local changes ({manifest.group(0)})")
    summary = build.text("signoff-steps/summary")
    signoff = build.find("signoff-steps/summary", r"\Arevision ([0-9a-f]{40}),", summary)
    verdict = build.find("signoff-steps/summary", r"^signoff: (\d+) passed, (\d+) failed", summary)
    failed = re.findall(r"^FAIL (\S+) \(\d+ s\)$", summary, re.M)
    require(len(failed) == int(verdict.group(2)), f"the sign-off run counts {verdict.group(2)} failed steps "
            f"and lists {len(failed)}")
    unlisted = [step for step in failed if step not in MISSED_STEPS]
    require(not unlisted, f"the sign-off run failed {', '.join(unlisted)}, which the notes do not list as missed")
    for step in MISSED_STEPS:
        require(re.search(rf"^(pass|FAIL) {re.escape(step)} \(", summary, re.M), f"the sign-off run did not run {step}")

    current = layout_revision("HEAD")
    built = layout_revision(manifest.group(1))
    require(current == built, f"the views of {manifest.group(1)[:7]} are of layout revision {built[:7]}, "
            f"and this revision's layout revision is {current[:7]}; build the release again")
    signed_off = layout_revision(signoff.group(1))
    require(current == signed_off, f"the sign-off run of {signoff.group(1)[:7]} is of layout revision "
            f"{signed_off[:7]}, and this revision's layout revision is {current[:7]}; build the release again")
    require(args.release.strip(), "no release name")
    fields.update(release=args.release, revision=current[:7])


def clock_coupling(build, fields):
    fields.update(clock_bound={}, clock_late=set(), clock_early=set())
    missed = []
    for step, (level, name) in MISSED_STEPS.items():
        log = f"signoff-steps/{step}.log"
        verdict = build.find(log, rf"^(PASS|FAIL): {step}, late factor (\S+), early factor (\S+); slow setup (\S+) ps "
                                  r"\(plain \S+\), hold (\S+) ps \(plain \S+\); fast setup \S+ ps \(plain \S+\), "
                                  r"hold (\S+) ps \(plain \S+\)$")
        fields["clock_late"].add(verdict.group(2))
        fields["clock_early"].add(verdict.group(3))
        setup, hold_slow, hold_fast = (float(verdict.group(index)) for index in (4, 5, 6))
        fields["clock_bound"][level] = {"setup": signed(setup, 2), "hold_slow": signed(hold_slow, 2),
                                        "hold_fast": signed(hold_fast, 2)}
        require((verdict.group(1) == "PASS") == (min(setup, hold_slow, hold_fast) >= 0),
                f"{log}: the verdict {verdict.group(1)} does not follow from its slacks")
        if verdict.group(1) == "FAIL":
            missed.append("the tile" if level == "tile" else "the top")
    for key in ("clock_late", "clock_early"):
        require(len(fields[key]) == 1, f"the clock-coupling runs use different factors {sorted(fields[key])}")
        fields[key] = fields[key].pop()
    fields["clock_verdict"] = ("It stays at or above 0 at both levels." if not missed else
                               f"Release {fields['release']} misses the target of at least 0 there "
                               f"at {' and '.join(missed)}.")


def reports(build, fields):
    top = build.json("signoff/grebe_bf/report.json")
    tile = build.json("signoff/grebe_tile/report.json")
    for name, report in (("grebe_bf", top), ("grebe_tile", tile)):
        require(report.get("verdict") == "PASS", f"the sign-off run of {name} gives {report.get('verdict')}")
    gds = build.find("handoff/manifest.txt", r"^([0-9a-f]{64})  grebe_bf\.gds$").group(1)
    require(recorded_input(top, "grebe_bf.gds", "the top's sign-off run") == gds,
            "the top's sign-off run judged another GDS than the hand-off views hold")
    require(recorded_input(top, "grebe_tile.gds", "the top's sign-off run")
            == recorded_input(tile, "grebe_tile.gds", "the tile's sign-off run"),
            "the top's sign-off run read another tile GDS than the tile's run judged")
    require(recorded_input(top, os.path.basename(PACKAGE), "the top's sign-off run") == sha256(PACKAGE),
            f"{PACKAGE} differs from the one that the sign-off run read")
    figures = top["figures"]
    fields.update(die_width=f"{figures['die_width_um']:.3f}", die_height=f"{figures['die_height_um']:.3f}")
    return top, tile


def views(build, fields):
    fields.update(voltage={}, temperature={}, clk_capacitance={}, insertion_min={}, insertion_max={},
                  tile_insertion={})
    for corner, name in CORNERS:
        lib = f"handoff/grebe_bf_{name}.lib"
        voltage = build.find(lib, r"^\s*nom_voltage\s*:\s*([0-9.]+)")
        temperature = build.find(lib, r"^\s*nom_temperature\s*:\s*(-?[0-9.]+)")
        fields["voltage"][corner] = f"{float(voltage.group(1)):.2f}"
        fields["temperature"][corner] = short(float(temperature.group(1)))
        clock = integration_figures.clock_figures(build.path(lib))
        fields["clk_capacitance"][corner] = f"{clock['capacitance']:.2f}"
        fields["insertion_min"][corner] = number(clock["min"])
        fields["insertion_max"][corner] = number(clock["max"])
        tile = integration_figures.tile_insertion(build.path(f"grebe_tile/views/grebe_tile_{name}.rpt"))
        fields["tile_insertion"][corner] = number(tile)
    manifest = build.text("handoff/manifest.txt")
    for level in ("grebe_bf", "grebe_tile"):
        require(re.search(rf"^{level}\.fast\.spef: .*the kit's only extraction rules, so the same RC as at SS", manifest, re.M),
                f"the manifest does not give {level}'s FF parasitics as the SS wires")


def abstract(build, fields):
    text = build.text("handoff/grebe_bf.lef")
    size = build.find("handoff/grebe_bf.lef", r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    obstruction = build.find("handoff/grebe_bf.lef", r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S).group(1)
    layers = {}
    for layer, body in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", obstruction, re.S):
        rects = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
        require(outline in rects, f"the abstract's obstruction on {layer} does not cover the outline")
        layers[layer] = rects
    metals = sorted(int(layer[1:]) for layer in layers if re.fullmatch(r"M\d+", layer))
    require(metals and metals == list(range(metals[0], metals[-1] + 1)), f"the abstract obstructs metals {metals}")
    implants = [layer for layer in layers if not re.fullmatch(r"M\d+", layer)]

    straps, supply_layers = {}, set()
    for net in ("VSS", "VDD"):
        block = build.find("handoff/grebe_bf.lef", rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.M | re.S).group(1)
        supply_layers.update(re.findall(r"LAYER\s+(\S+)\s*;", block))
        straps[net] = sorted(tuple(float(value) for value in rect)
                             for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block))
    require(len(supply_layers) == 1, f"the supply pins lie on {sorted(supply_layers)}, not on one layer")
    supply = supply_layers.pop()
    require(supply not in layers, f"the abstract obstructs {supply}, the supply pins' layer")

    fields.update(straps={}, strap_width={}, strap_spacing={}, strap_pitch={}, strap_first={})
    centres = {net: [(rect[0] + rect[2]) / 2 for rect in rects] for net, rects in straps.items()}
    spans = {(rect[1], rect[3]) for rects in straps.values() for rect in rects}
    widths = {round(rect[2] - rect[0], 3) for rects in straps.values() for rect in rects}
    require(len(spans) == 1 and len(widths) == 1, "the supply straps differ in length or width")
    width = widths.pop()
    for net, other in (("VSS", "VDD"), ("VDD", "VSS")):
        pitches = {round(b - a, 3) for a, b in zip(centres[net], centres[net][1:])}
        require(len(pitches) == 1, f"the {net} straps have pitches {sorted(pitches)}")
        gap = min(abs(a - b) for a in centres[net] for b in centres[other]) - width
        fields["straps"][net] = str(len(centres[net]))
        fields["strap_width"][net] = length(width)
        fields["strap_spacing"][net] = length(gap)
        fields["strap_pitch"][net] = length(pitches.pop())
        fields["strap_first"][net] = length(centres[net][0])
    south, north = spans.pop()

    rows = list(csv.DictReader(open(build.path("handoff/grebe_bf.pins.csv"))))
    signals = [row for row in rows if row["layer"] != supply]
    require(signals and all(row["edge"] == "south" for row in signals), "not every signal pin lies on the south edge")
    pin_layers = {row["layer"] for row in signals}
    require(len(pin_layers) == 1, f"the signal pins lie on {sorted(pin_layers)}")
    pin_layer = pin_layers.pop()
    lanes = {}
    for row in signals:
        if row["hub_lane"].isdigit():
            lanes.setdefault(int(row["hub_lane"]), []).append(float(row["x_um"]))
    order = sorted(lanes)
    require(order and all(max(lanes[a]) < min(lanes[b]) for a, b in zip(order, order[1:])),
            "the hub lanes do not run west to east")
    others = [float(row["x_um"]) for row in signals if not row["hub_lane"].isdigit()]
    require(max(others) < min(lanes[order[0]]), "a pin that is in no lane lies east of the first lane")
    depths = set()
    for name in (row["name"] for row in signals):
        block = build.find("handoff/grebe_bf.lef", rf"^\s*PIN {re.escape(name)}\s*$(.*?)^\s*END {re.escape(name)}\s*$",
                           text, re.M | re.S).group(1)
        rect = [float(value) for value in re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block).groups()]
        require(rect[1] == 0.0, f"pin {name} does not reach the south edge")
        depths.add(round(rect[3] - rect[1], 3))
    require(len(depths) == 1, f"the signal pins reach {sorted(depths)} um into the outline")
    xs = [float(row["x_um"]) for row in signals]
    fields.update(obstruction_top=f"M{metals[-1]}", obstruction_metals=f"M{metals[0]} to M{metals[-1]}",
                  obstruction_implants=", ".join(f"``{layer}``" for layer in implants[:-1]) + f" and ``{implants[-1]}``",
                  supply_layer=supply, strap_south=length(south), strap_north=length(north), pin_layer=pin_layer,
                  pin_west=length(min(xs)), pin_east=length(max(xs)), lane_first=str(order[0]), lane_last=str(order[-1]),
                  pin_depth=length(depths.pop()))


def clocks(build, top, fields):
    period = top["figures"]["period_clk_ns"]
    shift = {float(build.find(f"grebe_bf/views/scan_enable_{name}.rpt", r"^corner \w+, period (\S+) ps$").group(1))
             for name in ("slow", "fast")}
    require(len(shift) == 1, "the scan enable reports give two shift periods")
    shift = shift.pop() / 1000
    fields.update(function_ghz=f"{1 / period:.1f}", shift_mhz=short(1000 / shift), function_period=short(period),
                  shift_period=short(shift))

    text = build.text("grebe_bf/eco/stage.rpt")
    section = build.find("grebe_bf/eco/stage.rpt", r"^== clock arrivals$(.*?)(?=^== |\Z)", text, re.M | re.S).group(1)
    fields.update(stage_mean={}, stage_span={}, stage_ports={}, stage_tiles={}, check_mean={}, check_ports={})
    port_counts = set()
    for corner, name in CORNERS:
        block = build.find("grebe_bf/eco/stage.rpt", rf"^{name}: (\d+) registers, mean (\S+) ps, from (\S+) to (\S+) ps$(.*?)(?=^\S|\Z)",
                           section, re.M | re.S)
        ports = build.find("grebe_bf/eco/stage.rpt", r"^\s*(\d+) port registers, from \S+ to \S+ ps of the mean, at most (\S+) ps away$",
                           block.group(5))
        tiles = [float(value) for value in re.findall(r"^\s*u_tile\d+ clock pin .* against the mean\s+([+-]?[0-9.]+) ps$",
                                                       block.group(5), re.M)]
        require(tiles, f"the stage report gives no tile clock at {name}")
        fields["stage_mean"][corner] = number(float(block.group(2)))
        fields["stage_span"][corner] = f"{number(float(block.group(3)))} to {number(float(block.group(4)))}"
        fields["stage_ports"][corner] = number(float(ports.group(2)))
        fields["stage_tiles"][corner] = f"{signed(min(tiles))} to {signed(max(tiles))}"
        where = "the top's sign-off run"
        item = check_item(top, "clocks", f"port_skew/func/{corner}/clk", where)
        skew = re.match(r"(\S+) ns \(at most [^)]*\), .*, mean (\S+); \d+ of (\d+) port registers over$", item)
        require(skew, f"cannot parse the clocks check's port_skew/func/{corner}/clk: {item}")
        fields["check_ports"][corner] = number(float(skew.group(1)) * 1000)
        fields["check_mean"][corner] = number(top["figures"][f"clock_arrival_clk_func_{corner}_ns"] * 1000)
        port_counts.update((int(ports.group(1)), int(skew.group(3))))
        if corner == "SS":
            difference = top["figures"]["clock_arrival_clk_func_SS_ns"] * 1000 - float(block.group(2))
    require(len(port_counts) == 1, f"the stage report and the clocks check count {sorted(port_counts)} port registers")
    fields.update(port_registers=f"{port_counts.pop():,}", mean_difference=number(abs(difference)))


def timing_views(build, fields):
    rows = {}
    for line in build.text("checks/liberty/top.rpt").splitlines():
        parts = line.split()
        if len(parts) >= 9 and parts[0] == "top" and parts[2] == "out_ready":
            rows.setdefault((parts[1], parts[4].split("_")[0]), []).append((float(parts[7]), float(parts[8])))
    short_by, over_by = [], {}
    for corner, name in CORNERS:
        setup, hold = rows.get((name, "setup")), rows.get((name, "hold"))
        require(setup and hold, f"the views' check gives no setup or hold of out_ready at {name}")
        short_by.append(max(layout - raw for raw, layout in setup))
        over_by[corner] = max(raw - layout for raw, layout in hold)
    fields.update(ready_setup_short=f"{max(short_by):.2f}", ready_hold_over=f"{max(over_by.values()):.2f}",
                  ready_hold_corners=f"{over_by['SS']:.2f} ps at SS, {over_by['TT']:.2f} ps at TT and {over_by['FF']:.2f} ps at FF")

    fields.update(liberty_points={}, liberty_arcs={}, liberty_optimistic={}, liberty_beyond={})
    limits = set()
    for level, name in (("top", "top"), ("tile", "tile")):
        report = f"checks/liberty/{name}.rpt"
        verdict = build.find(report, rf"\APASS: liberty-check {level}, (\d+) points of (\d+) arcs \([^)]*\) bound static "
                                     r"timing \(at most \+?(\S+) ps optimistic, [^()]*limit (\S+) ps\) and lie at most \+?(\S+) ps "
                                     r"beyond the more pessimistic timer \(.*, limit ([^)]*)\)\Z", last_line(build, report))
        fields["liberty_points"][level] = f"{int(verdict.group(1)):,}"
        fields["liberty_arcs"][level] = verdict.group(2)
        fields["liberty_optimistic"][level] = f"{float(verdict.group(3)):.3f}"
        fields["liberty_beyond"][level] = f"{float(verdict.group(5)):.2f}"
        limits.add((verdict.group(4), verdict.group(6)))
    require(len(limits) == 1, f"the views' checks of both levels have other limits: {sorted(limits)}")
    optimistic, beyond = limits.pop()
    fields.update(liberty_optimistic_limit=optimistic, liberty_beyond_limit=beyond)


def last_line(build, name):
    lines = build.text(name).rstrip("\n").splitlines()
    require(lines, f"{os.path.join(build.root, name)} is empty")
    return lines[-1]


def moved_tables(build, name):
    tables = []
    for line in build.text(name).splitlines():
        match = re.fullmatch(r"(\S+) (\S+) (rise|fall) (raised|lowered) by ([0-9. ]+) at ([0-9.e+ -]+)", line.strip())
        if match:
            shifts = [float(value) for value in match.group(5).split()]
            columns = [float(value) for value in match.group(6).split()]
            require(len(shifts) == len(columns), f"cannot parse {name}: {line}")
            tables.append(dict(pin=match.group(1), type=match.group(2), edge=match.group(3), shifts=shifts, columns=columns))
    return tables


def corrections(build, fields):
    for key in ("checks_raised", "check_raise", "late_raised", "late_raise", "late_raise_near", "early_lowered", "early_lowering"):
        fields[key] = {}
    totals, largest, far, others = set(), {}, {}, []
    for corner, name in CORNERS:
        report = f"grebe_bf/views/arcs/{name}.rpt"
        summary = build.find(report, r"^\S+: (\d+) of (\d+) input check tables raised to bound static timing of the layout, "
                                     r"\d+ left as written; (\d+) of (\d+) late output tables raised and (\d+) of (\d+) "
                                     r"early output tables lowered$")
        moves = build.find(report, r"^largest move: (\S+)(?: \(([^)]*)\))? ps on a check table, (\S+)(?: \([^)]*\))? ps on a "
                                   r"late output table, (\S+)(?: \([^)]*\))? ps on an early output table$")
        totals.add((summary.group(2), summary.group(4), summary.group(6)))
        fields["checks_raised"][corner] = f"{int(summary.group(1)):,}"
        fields["late_raised"][corner] = f"{int(summary.group(3)):,}"
        fields["early_lowered"][corner] = f"{int(summary.group(5)):,}"
        fields["check_raise"][corner] = f"{float(moves.group(1)):.2f}"
        fields["late_raise"][corner] = f"{float(moves.group(3)):.2f}"
        fields["early_lowering"][corner] = f"{float(moves.group(4)):.2f}"
        largest[corner] = moves.group(2)
        tables = moved_tables(build, report)
        late = [table for table in tables if table["type"] == "late"]
        require(late, f"{report} lists no raised late output table")
        near = [shift for table in late for shift, column in zip(table["shifts"], table["columns"]) if column <= NEAR_LOAD_FF]
        fields["late_raise_near"][corner] = f"{max(near):.2f}"
        far[corner] = {}
        for table in late:
            output = table["pin"].split("[")[0]
            beyond = [shift for shift, column in zip(table["shifts"], table["columns"]) if column > NEAR_LOAD_FF]
            if beyond:
                far[corner][output] = max(far[corner].get(output, 0.0), max(beyond))
        others += [(table["pin"], max(table["shifts"])) for table in tables if table["type"] not in ("late", "early")]
    require(len(totals) == 1, "the corners' views hold different numbers of tables")
    checks, lates, earlies = totals.pop()
    require(largest["SS"], "no check table moved at SS")
    pin, check_type, edge = largest["SS"].split()
    rest = [shift for name, shift in others if name != pin]
    require(rest, "no other check table moved")
    outputs = sorted(far["SS"].items(), key=lambda item: -item[1])
    require(outputs, "no late output table moved beyond the near loads at SS")

    tile_moves = []
    for _, name in CORNERS:
        moves = build.find(f"grebe_tile/views/arcs/{name}.rpt", r"^largest move: (\S+)(?: \([^)]*\))? ps on a check table, "
                                                                r"(\S+)(?: \([^)]*\))? ps on a late output table, "
                                                                r"(\S+)(?: \([^)]*\))? ps on an early output table$")
        tile_moves += [float(value) for value in moves.groups()]
    fields.update(check_tables=f"{int(checks):,}", late_tables=f"{int(lates):,}", early_tables=f"{int(earlies):,}",
                  near_load=str(NEAR_LOAD_FF), check_raise_place=f"``{pin}`` ({check_type}, {edge})",
                  check_raise_others=f"{max(rest):.2f}",
                  late_raise_far=f"{max(max(values.values()) for values in far.values() if values):.2f}",
                  late_raise_outputs=", ".join(f"``{output}`` {shift:.2f} ps" for output, shift in outputs),
                  tile_largest_move=f"{max(tile_moves):.2f}")


def reset_and_configuration(build, top, parameters, fields):
    bench = sorted(glob.glob(os.path.join(build.root, BENCH_LOGS)))
    runs = int(re.match(r"(\d+) runs", check_item(top, "design", "bench/runs", "the top's sign-off run")).group(1))
    require(len(bench) == runs, f"{len(bench)} bench logs in {build.root} for the {runs} runs of the sign-off run")
    ready = set()
    for path in bench:
        match = re.search(r"^summary: .*, in_ready (\d+) cycles after reset,", open(path).read(), re.M)
        require(match, f"cannot parse {path}: no summary line")
        ready.add(int(match.group(1)))
    require(len(ready) == 1, f"the bench runs give in_ready {sorted(ready)} cycles after reset")
    ready = ready.pop()
    words = parameters["SRAM_WORDS"]
    require(ready - words - 1 >= 1, f"in_ready {ready} cycles after reset leaves no room for a clear of {words} words")

    channels, pairs = parameters["TILE_CHANNELS"], parameters["SCANLINES"] // 2
    first_weight = parameters["WEIGHT_ADDRESS_FIRST"]
    require(first_weight == channels, "the weights do not follow the channels' registers")
    ring_words = parameters["TILES"] * (channels + pairs)
    slots = parameters["WORD_BITS"] // parameters["RING_BITS"]
    fields.update(reset_cycles=str(parameters["RESET_CYCLES"]), clear_words=f"0 to {words - 1}",
                  clear_first=str(ready - words - 1), clear_last=str(ready - 2), ready_edge=str(ready),
                  first_beat=str(ready + 1), bench_runs=str(runs), channels=str(parameters["CHANNELS"]),
                  channel_addresses=f"0 to {channels - 1}", channel_words=str(channels), local_channels=f"0 to {channels - 1}",
                  weight_addresses=f"{first_weight} to {first_weight + pairs - 1}", weight_words=str(pairs),
                  weight_pairs=f"p = 0 to {pairs - 1}", tiles=str(parameters["TILES"]), ring_words=f"{ring_words:,}",
                  config_beats=str(math.ceil(ring_words / slots)), beat_slots=str(slots))


def scan_chains(build, parameters, fields):
    def chains(name):
        text = build.text(name)
        found = [(int(index), int(flops), inverted == "inverted")
                 for index, flops, inverted in re.findall(r"^SCAN chain (\d+): (\d+) flops, (not inverted|inverted),", text, re.M)]
        verdict = build.find(name, r"^SCAN PASS (\d+) chains$", text)
        require(found and [chain[0] for chain in found] == list(range(len(found))) and len(found) == int(verdict.group(1)),
                f"cannot parse the chains of {os.path.join(build.root, name)}")
        return found

    top, tile = chains("checks/scan_top/run.log"), chains("checks/scan_tile/run.log")
    per_tile = parameters["TILE_CHAINS"]
    require(len(top) == parameters["TOP_CHAINS"] and len(tile) == per_tile,
            f"the shift check found {len(top)} and {len(tile)} chains, against {parameters['TOP_CHAINS']} and {per_tile}")
    for index, flops, inverted in top + tile:
        require(inverted == (flops % 2 == 1), f"chain {index} of {flops} flops is {'' if inverted else 'not '}inverted")
    rows = [["Chain", "Top segment", "Tile", "Tile chain", "Tile flops", "Flops", "Data out"]]
    for index, flops, inverted in top:
        tile_flops = tile[index % per_tile][1]
        require(flops > tile_flops, f"chain {index} is no longer than its tile chain")
        rows.append([str(index), f"{flops - tile_flops:,}", f"u_tile{index // per_tile}", str(index % per_tile),
                     f"{tile_flops:,}", f"{flops:,}", "inverted" if inverted else "true"])
    fields.update(chains=str(len(top)), tile_chains=str(per_tile), scan_table=table_text([rows[0]], rows[1:]),
                  chains_true=choices(flops for _, flops, inverted in top if not inverted),
                  chains_inverted=choices(flops for _, flops, inverted in top if inverted))


def scan_enable(build, fields):
    for key in ("scan_enable_setup", "scan_enable_settling", "scan_enable_early", "scan_enable_hold",
                "scan_enable_setup_end", "scan_enable_hold_end"):
        fields[key] = {}
    settling, after = [], []
    for corner, name in (("SS", "slow"), ("FF", "fast")):
        figures = integration_figures.scan_enable(build.path(f"grebe_bf/views/scan_enable_{name}.rpt"))
        hold = float(figures["hold"][0])
        require(hold < 0, f"scan_en may change at the edge at {name}, which the notes do not say")
        fields["scan_enable_setup"][corner] = number(float(figures["latest"][0]))
        fields["scan_enable_settling"][corner] = number(float(figures["settling"][0]))
        fields["scan_enable_early"][corner] = number(float(figures["earliest"][0]))
        fields["scan_enable_hold"][corner] = number(hold)
        fields["scan_enable_setup_end"][corner] = figures["latest"][1]
        fields["scan_enable_hold_end"][corner] = figures["earliest"][1]
        settling.append(float(figures["settling"][0]) / 1000)
        after.append(-hold / 1000)
    shift, function = float(fields["shift_period"]), float(fields["function_period"])
    require(max(settling) < shift / 2 and max(after) < shift / 2, "scan_en can no longer change at the falling edge")
    require(max(settling) + max(after) > function, "scan_en could change between two functional edges")
    for key in ("setup", "hold"):
        ends = fields.pop(f"scan_enable_{key}_end")
        fields[f"scan_enable_{key}_ends"] = f"at both corners on ``{ends['SS']}``" if ends["SS"] == ends["FF"] else \
            f"at SS on ``{ends['SS']}`` and at FF on ``{ends['FF']}``"
    fields.update(scan_enable_before=f"{max(settling):.2f}", scan_enable_after=f"{max(after):.2f}")


def power(build, top, tile, fields):
    name = "handoff/grebe_bf.power.txt"
    text = build.text(name)
    tiles = build.find(name, r"^tiles\s+(\S+)\s+\d+ x (\S+) mW", text)
    sram = build.find(name, r"^SRAMs, assumed\s+(\S+)\s+\d+ x (\S+) mW", text)
    liberty = build.find(name, r"^SRAMs, Liberty\s+(\S+)\s", text)
    logic = build.find(name, r"^top's own logic\s+(\S+)\s", text)
    clock = build.find(name, r"^clock\s+(\S+)\s", text)
    total = build.find(name, r"^total\s+(\S+)\s+sign-off total (\S+) mW", text)
    budget = build.find(name, r"^For the chip's power budget: (\S+) mW", text)
    require(abs(float(total.group(2)) - top["figures"]["power_mw"]) < 0.01,
            "the power view gives another sign-off total than the top's sign-off run")
    require(abs(float(tiles.group(2)) - tile["figures"]["power_mw"]) < 0.001,
            "the power view gives another tile power than the tile's sign-off run")
    fields.update(sram_mw=short(float(sram.group(2))), sram_total=number(float(sram.group(1))),
                  tile_power=tiles.group(2), power_tiles=number(float(tiles.group(1))),
                  power_sram_estimate=number(float(sram.group(1))), power_sram_liberty=number(float(liberty.group(1))),
                  power_logic=number(float(logic.group(1))), power_clock=number(float(clock.group(1))),
                  power_total=number(float(total.group(1))), power_budget=number(float(budget.group(1))))

    # the corner of the power and of the drop computed from it, as each level's run states it
    corners = set()
    for level, report in (("top", top), ("tile", tile)):
        where = f"the {level}'s sign-off run"
        item = check_item(report, "power", "total", where)
        match = re.search(r", corner (\S+)$", item)
        require(match, f"cannot parse the corner of {where}'s power: {item}")
        corners.add(match.group(1))
    require(len(corners) == 1, f"the two levels' power was computed at different corners: {sorted(corners)}")
    corner = corners.pop()
    require(corner in fields["voltage"], f"the power corner {corner} is none of the views' corners")
    fields.update(power_corner=corner, power_voltage=fields["voltage"][corner],
                  power_temperature=fields["temperature"][corner])

    derate = build.find("handoff/grebe_bf.func.sdc", r"^set_timing_derate -cell_delay -late (\S+) \[get_lib_cells \{fakeram")
    fields["sram_derate"] = short(round((float(derate.group(1)) - 1) * 100, 3))

    fields.update(drop={}, drop_limit={}, drc_windows={}, drc_all_windows={}, drc_markers={}, drc_rules={})
    for level, report in (("top", top), ("tile", tile)):
        where = f"the {level}'s sign-off run"
        fields["drop"][level], limits = {}, set()
        for net in ("VDD", "VSS"):
            item = check_item(report, "ir", f"drop/{net}", where)
            match = re.match(r"(\S+) % \(at most (\S+)\)", item)
            require(match, f"cannot parse {where}'s drop/{net}: {item}")
            fields["drop"][level][net] = f"{float(match.group(1)):.2f}"
            limits.add(float(match.group(2)))
        require(len(limits) == 1, f"{where} has two drop limits")
        fields["drop_limit"][level] = f"{limits.pop():.1f}"
        windows = check_notes(report, "drc", r"the deck ran on (\d+) of the die's (\d+) windows", where)
        markers = check_notes(report, "drc", r"^(\d+) markers lie in (\d+) rules that stock blocks break too", where)
        fields["drc_windows"][level] = f"{int(windows.group(1)):,}"
        fields["drc_all_windows"][level] = f"{int(windows.group(2)):,}"
        fields["drc_markers"][level] = f"{int(markers.group(1)):,}"
        fields["drc_rules"][level] = markers.group(2)
    fields["drop_limit_slice"] = f"{sum(float(fields['drop_limit'][level]) for level in ('top', 'tile')):.1f}"


def coverage(build, fields):
    setup = build.find("checks/flat/setup.log", r"^flat-timing setup at the slow corner: PASS, worst slack (\S+) ps")
    hold = build.find("checks/flat/hold.log", r"^flat-timing hold at the fast corner: PASS, worst slack (\S+) ps")
    fields.update(flat_setup=signed(float(setup.group(1))), flat_hold=signed(float(hold.group(1))))

    fields.update(coupled={}, uncoupled={}, setup_losers={})
    losses = set()
    for level, name in (("top", "grebe_bf"), ("tile", "grebe_tile")):
        fields["coupled"][level], fields["uncoupled"][level] = {}, {}
        for check in ("setup_slow", "hold_slow", "hold_fast"):
            report = f"{name}/crosstalk/{check}.rpt"
            kind, corner = check.split("_")
            verdict = build.find(report, rf"^PASS: crosstalk {name} {kind} at {corner}, worst slack (\S+) ps with coupling "
                                         r"\((\S+) ps without, sign-off \S+ ps, \S+ ps with coupling in the router's own port "
                                         r"reference\), (\d+) of (\d+) endpoints lose more than (\S+) ps \([^)]*\), .*limits: .*\n?\Z")
            clock = build.find(report, r"^clock arrivals at (\d+) register clock pins: (\d+) moved by coupling")
            require(clock.group(2) == "0", f"{report}: {clock.group(2)} clock arrivals moved by coupling")
            fields["coupled"][level][check] = signed(float(verdict.group(1)), 2)
            fields["uncoupled"][level][check] = signed(float(verdict.group(2)), 2)
            losses.add(float(verdict.group(5)))
            if check == "setup_slow":
                fields["setup_losers"][level] = f"{int(verdict.group(3)):,} of {int(verdict.group(4)):,}"
    require(len(losses) == 1, f"the crosstalk reports count losses above {sorted(losses)} ps")
    fields["coupling_loss"] = short(losses.pop())


# template

BORDER = re.compile(r"^=+( +=+)+\s*$")


def table_text(header, rows):
    widths = [max(len(row[column]) for row in header + rows) for column in range(len(header[0]))]
    border = "  ".join("=" * width for width in widths)
    lines = lambda block: ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in block]
    return "\n".join([border] + lines(header) + [border] + lines(rows) + [border])


class Fields(dict):
    def __init__(self, values):
        super().__init__(values)
        self.used = set()

    def __getitem__(self, key):
        if key not in self:
            fail(f"the template asks for a figure {key} that no report gives")
        self.used.add(key)
        return super().__getitem__(key)


def fill(text, fields, where):
    bare = re.sub(r"``[^`]*``|`[^`]*`_", "", re.sub(r"\{[^{}]*\}", "", text))
    require(not re.search(r"\d", bare), f"{where} holds a figure that is typed in: {text.strip()}")
    try:
        return string.Formatter().vformat(text, (), fields)
    except (KeyError, IndexError, ValueError) as error:
        fail(f"{where}: cannot fill '{text.strip()}': {error}")


def wrap(text, width, indent=""):
    # spaces inside inline literals are kept, so that no literal is broken across lines
    protected = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), " ".join(text.split()))
    protected = re.sub(r"(\d) (ps|ns|mW|um|fF|V|C|GHz|MHz)\b", "\\1\0\\2", protected)
    lines = textwrap.wrap(protected, width, initial_indent=indent[:-2] + "- " if indent else "",
                          subsequent_indent=indent, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines]


def render_table(lines, first, template, fields):
    starts = [match.start() for match in re.finditer(r"=+", lines[first])]
    widths = [len(match.group(0)) for match in re.finditer(r"=+", lines[first])]
    borders, index = [first], first + 1
    while len(borders) < 3:
        require(index < len(lines), f"{template}: the table at line {first + 1} has no end")
        if BORDER.match(lines[index]):
            borders.append(index)
        index += 1
    cells, rows = [], []
    for number_ in range(borders[0] + 1, borders[2]):
        if number_ == borders[1]:
            continue
        row = lines[number_]
        for start in starts[1:]:
            require(row[start - 1:start].strip() == "", f"{template} line {number_ + 1}: a cell crosses a column edge")
        bounds = starts + [None]
        rows.append(row)
        cells.append([fill(row[bounds[column]:bounds[column + 1]].strip(), fields, f"{template} line {number_ + 1}")
                      for column in range(len(starts))])
    split = borders[1] - borders[0] - 1
    header, body = cells[:split], cells[split:]
    if len(starts) == 2:
        # a two-column table holds text in its second column, which is wrapped again once filled
        groups = []
        for (first_cell, second_cell), row in zip(body, rows[split:]):
            if first_cell or not groups:
                groups.append([first_cell, [second_cell], False])
            else:
                groups[-1][1].append(second_cell)
            groups[-1][2] |= "{" in row
        body = [[first_cell if number_ == 0 else "", line] for first_cell, texts, filled in groups
                for number_, line in enumerate(wrap(" ".join(texts), widths[1]) if filled else texts)]
    return table_text(header, body), index


def render(template, fields):
    lines = open(template).read().splitlines()
    out, index = [], 0
    while index < len(lines):
        line = lines[index]
        if BORDER.match(line):
            table, index = render_table(lines, index, template, fields)
            out.append(table)
            continue
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if not line.strip() or line.startswith("..") or re.fullmatch(r"\{\w+\}", line.strip()):
            out.append(fill(line, fields, f"{template} line {index + 1}"))
            index += 1
            continue
        if re.fullmatch(r"([=-])\1+", following):
            out += [fill(line, fields, f"{template} line {index + 1}"), following]
            index += 2
            continue
        # a paragraph or list item runs to a blank line, a table or the next item
        start = index
        indent = "  " if line.startswith("- ") else ""
        paragraph = [fill(line[len(indent):], fields, f"{template} line {index + 1}")]
        index += 1
        while index < len(lines) and lines[index].strip() and not BORDER.match(lines[index]) \
                and not lines[index].startswith("- ") and (not indent or lines[index].startswith(indent)):
            paragraph.append(fill(lines[index], fields, f"{template} line {index + 1}"))
            index += 1
        # a paragraph without figures keeps its lines as they are written
        if any("{" in line for line in lines[start:index]):
            out += wrap(" ".join(paragraph), 78, indent)
        else:
            out += [lines[start]] + paragraph[1:]
    unused = sorted(set(fields) - fields.used)
    require(not unused, f"figures that the template does not use: {', '.join(unused)}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the release run")
    parser.add_argument("--template")
    parser.add_argument("--release")
    parser.add_argument("--out")
    parser.add_argument("--list-inputs", action="store_true", help="print the reports read, relative to the build folder")
    args = parser.parse_args()

    build = Build(args.build)
    if args.list_inputs:
        bench = sorted(os.path.relpath(path, args.build) for path in glob.glob(os.path.join(args.build, BENCH_LOGS)))
        print("\n".join(INPUTS + bench))
        return
    require(args.template and args.release is not None and args.out, "--template, --release and --out are needed")

    fields = {}
    revisions(build, args, fields)
    top, tile = reports(build, fields)
    parameters = package_parameters(PACKAGE)
    views(build, fields)
    abstract(build, fields)
    clocks(build, top, fields)
    timing_views(build, fields)
    corrections(build, fields)
    reset_and_configuration(build, top, parameters, fields)
    scan_chains(build, parameters, fields)
    scan_enable(build, fields)
    power(build, top, tile, fields)
    coverage(build, fields)
    clock_coupling(build, fields)

    text = render(args.template, Fields(fields))
    header = f".. generated by {GENERATOR} from {args.template}\n\n"
    with open(args.out, "w") as stream:
        stream.write(header + text)
    print(f"{args.out}: release {fields['release']}, layout revision {fields['revision']}, "
          f"{len(fields)} figures from {args.build}")


if __name__ == "__main__":
    main()
