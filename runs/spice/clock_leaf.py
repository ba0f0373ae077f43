#!/usr/bin/env python3
"""Transistor-level delay change of one clock net from coupling: its driver from the kit's netlist,
its RC network and coupling capacitances from the SPEF, and every aggressor net driven by an ideal
ramp at its own slew, quiet, against the victim and with it."""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from ao33x2_arc import cell_copy  # noqa: E402
from clock_coupling import section_rewrite  # noqa: E402

CORNERS = {"slow": ("SS", 0.63, 100), "fast": ("FF", 0.77, 0)}
FLAVOURS = ("L", "R", "SL")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
DERATE = {"late": 1.05, "early": 0.95}


def spef_network(path, victim):
    """Units, name map, the victim's section, and the net of every pin named in a section."""
    names, units, pin_net = {}, {"C": 1e-12, "R": 1.0}, {}
    section, capturing, current, in_map = [], False, None, False
    scale = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        for line in spef:
            if capturing:
                section.append(line)
                capturing = not line.startswith("*END")
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                units[fields[0][1]] = float(fields[1]) * scale[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                current = line.split()[1]
                if names.get(current, current).replace("\\", "") == victim:
                    section, capturing = [line], True
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                token, name = line.split()
                names[token] = name
            elif line.startswith("*I ") or line.startswith("*P "):
                pin_net[line.split()[1]] = current
    if not section:
        sys.exit(f"FAIL: no section of {victim} in {path}")
    return names, units, section, pin_net


def victim_spefs(work, spef, victim_token, factors):
    """Copies of the SPEF with the victim's coupling alone counted by each factor, so that the timer
    sees every other net as extracted."""
    paths = [os.path.join(work, f"victim_{factor:g}.spef") for factor in factors]
    outputs = [open(path, "w") for path in paths]
    section = None
    with open(spef) as source:
        for line in source:
            if section is None and line.startswith("*D_NET") and line.split()[1] == victim_token:
                section = [line.rstrip("\n")]
                continue
            if section is not None:
                section.append(line.rstrip("\n"))
                if line.startswith("*END"):
                    conn = {entry.split()[1] for entry in section if entry.startswith(("*I ", "*P "))}
                    for output, factor in zip(outputs, factors):
                        output.write("\n".join(section_rewrite(section, factor, conn)[0]) + "\n")
                    section = None
                continue
            for output in outputs:
                output.write(line)
    for output in outputs:
        output.close()
    return dict(zip(factors, paths))


def readable(names, node):
    head, _, tail = node.rpartition(":")
    if not head:
        return names.get(node, node).replace("\\", "")
    return f"{names.get(head, head).replace(chr(92), '')}/{tail}"


def query_session(args, victim, aggressors, work, pairs, spefs):
    """Slews and pin capacitances from the open static timer on the plain SPEF."""
    listed = os.path.join(work, "aggressors.txt")
    open(listed, "w").write("\n".join(aggressors) + "\n")
    script = os.path.join(work, "query.tcl")
    reads = "".join(f"read_spef -max {spefs[late]}\nread_spef -min {spefs[early]}\nstage {late:g}:{early:g}\n"
                    for late, early in pairs)
    open(script, "w").write(f"""foreach library {{{' '.join(args.libs)}}} {{ read_liberty $library }}
read_verilog {args.netlist}
link_design {args.top}
read_spef {args.spef}
set ::clock_tree_built 1
read_sdc {args.sdc}
set_propagated_clock [all_clocks]
set out [open {os.path.join(work, 'query.txt')} w]
set net [get_nets {{{victim}}}]
set driver [get_pins -of_objects $net -filter "direction == output"]
foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {{
  if {{[sta::is_clock $pin]}} {{ puts $out "input\\t[get_full_name $pin]\\t[get_property $pin slew_max_rise]\\t[get_property $pin slew_max_fall]" }}
}}
report_net -digits 5 {{{victim}}} > {os.path.join(work, 'net.txt')}
set file [open {os.path.join(work, 'net.txt')}]
set text [read $file]
close $file
foreach line [split $text "\\n"] {{
  if {{[regexp {{^\\s+(\\S+) input \\(\\S+\\) ([0-9.]+)(?:-([0-9.]+))?$}} $line -> pin low high]}} {{
    puts $out "load\\t$pin\\t[expr {{$high eq {{}} ? $low : $high}}]"
  }}
}}
set file [open {listed}]
foreach name [split [string trim [read $file]] "\\n"] {{
  set aggressor [get_nets -quiet $name]
  set pins [get_pins -quiet -of_objects $aggressor -filter "direction == output"]
  if {{![llength $pins]}} {{ set pins [get_pins -quiet -of_objects $aggressor] }}
  set rise 0.0
  set fall 0.0
  foreach pin $pins {{
    set rise [expr {{max($rise, [get_property $pin slew_max_rise])}}]
    set fall [expr {{max($fall, [get_property $pin slew_max_fall])}}]
  }}
  puts $out "aggressor\\t$name\\t[llength $pins]\\t$rise\\t$fall"
}}

# the stage alone, its input slew unchanged: rising edge, latest and earliest load
proc stage {{tag}} {{
  global out driver net
  set source [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {{
    puts $out "stage\t$tag\t[get_full_name $pin]\t[expr {{[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}}]\t[expr {{[get_property $pin arrival_min_rise] - [get_property $source arrival_min_rise]}}]"
  }}
}}
stage plain
{reads}close $out
""")
    run = subprocess.run([args.sta, "-no_splash", "-threads", "1", "-exit", script], capture_output=True, text=True,
                         timeout=3600)
    path = os.path.join(work, "query.txt")
    if run.returncode or not os.path.exists(path):
        told = [line for line in (run.stdout + run.stderr).splitlines() if not line.startswith("Warning")]
        sys.exit(f"FAIL: timer query, exit {run.returncode}\n" + "\n".join(told[-10:]))
    found = {"input": None, "load": {}, "aggressor": {}, "stage": {}}
    for line in open(path).read().splitlines():
        fields = line.split("\t")
        if fields[0] == "input":
            found["input"] = (fields[1], float(fields[2]), float(fields[3]))
        elif fields[0] == "load":
            found["load"][fields[1]] = float(fields[2])
        elif fields[0] == "stage":
            found["stage"].setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "aggressor":
            if fields[2] == "0":
                sys.exit(f"FAIL: aggressor net {fields[1]} not found in the netlist")
            found["aggressor"][fields[1]] = (float(fields[3]), float(fields[4]))
    return found


def static_change(record_plain, record_bound, victim):
    """The check's rising-edge change of the stage, late and early, from its two timer records."""
    def read(path):
        nets, pins = {}, {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                nets[fields[1]] = (fields[5], fields[8].split())
            elif fields[0] == "pin":
                pins[fields[1]] = [float(value) for value in fields[2:8]]
        return nets, pins
    plain_nets, plain = read(record_plain)
    _, bound = read(record_bound)
    source, loads = plain_nets[victim]
    changes = {}
    for load in loads:
        late = (bound[load][0] - bound[source][0]) - (plain[load][0] - plain[source][0])
        early = (bound[load][2] - bound[source][2]) - (plain[load][2] - plain[source][2])
        changes[load] = (late, early)
    return changes, plain[source][4], bound[source][4]


def deck(path, title, corner, cell, subcircuit, pins, network, loads, sources, stop):
    process, supply, temperature = CORNERS[corner]
    lines = [title, f".include {os.path.join(KIT, 'models', 'ngspice', f'7nm_{process}.pm')}",
             f".include {subcircuit}", f".temp {temperature}", f"VDD vdd 0 {supply}", "VSS vss 0 0"]
    lines += sources
    lines.append(f"X1 {' '.join(pins)} {cell}")
    lines += network
    for index, (point, cap) in enumerate(loads.values()):
        lines.append(f"CL{index} {point} 0 {cap}f")
        lines.append(f".measure tran d{index} TRIG v(in) VAL={supply / 2} RISE=1 TARG v({point}) VAL={supply / 2} RISE=1")
    lines.append(f".tran 0.05p {stop}p")
    lines.append(".end")
    open(path, "w").write("\n".join(lines) + "\n")


def simulate(path):
    """Delays of the loads in ps, from an earlier run of the same deck where one is kept. A deck
    whose trapezoidal steps collapse at a corner of the ramps is run again with Gear integration,
    and its name is returned with the delays."""
    deck_text = open(path).read()
    kept = path + ".json"
    if os.path.exists(kept):
        earlier = json.load(open(kept))
        if earlier["deck"] == deck_text:
            return {int(index): value for index, value in earlier["values"].items()}, earlier["retried"]
    retried = None
    for attempt in ("trap", "gear"):
        run = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=os.path.dirname(path),
                             capture_output=True, text=True, timeout=1800)
        values = {int(index): float(value) * 1e12
                  for index, value in re.findall(r"^d(\d+)\s*=\s*([-0-9.eE+]+)", run.stdout, re.M)}
        if attempt == "trap" and "Timestep too small" in run.stdout + run.stderr:
            text = open(path).read().replace("\n.tran ", "\n.option method=gear\n.tran ", 1)
            open(path, "w").write(text)
            retried = os.path.basename(path)
            continue
        break
    if run.returncode or not values:
        sys.exit(f"FAIL: ngspice on {path}, exit {run.returncode}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    # the results are kept beside the deck, so that another set of static factors needs no new run
    json.dump({"deck": deck_text, "values": values, "retried": retried}, open(kept, "w"))
    return values, retried


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--plain-record", required=True, help="the check's plain timer record of the corner")
    parser.add_argument("--bound-record", required=True, help="the check's bound timer record of the corner")
    parser.add_argument("--offsets", default="-50:300:10", help="aggressor midpoint after the input's, ps: from:to:step")
    parser.add_argument("--factors", nargs="+", default=["2:0", "3.5:-0.5"],
                        help="late:early factors of the static figure, the victim's coupling alone scaled")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    process, supply, _ = CORNERS[args.corner]

    names, units, section, pin_net = spef_network(args.spef, args.net)
    own = section[0].split()[1]
    conn = [line.split() for line in section if line.startswith("*I ") or line.startswith("*P ")]
    drivers = [fields for fields in conn if fields[2] == "O"]
    if len(drivers) != 1 or len(drivers[0]) < 5:
        sys.exit(f"FAIL: {args.net} has no single driving cell pin in the SPEF")
    driver_node, cell = drivers[0][1], drivers[0][4]
    flavour = cell.rsplit("_", 1)[1]
    if flavour not in FLAVOURS:
        sys.exit(f"FAIL: no netlist flavour for {cell}")

    # the victim's network; every coupled node of one aggressor net is driven by that net's ramp
    spice_nodes = {}

    def node(name):
        if name not in spice_nodes:
            spice_nodes[name] = f"n{len(spice_nodes)}"
        return spice_nodes[name]

    conn_pins = {fields[1] for fields in conn}
    network, coupled, part = [], {}, None
    for line in section[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            part = fields[0]
            continue
        if part == "*CAP" and len(fields) == 3:
            network.append(f"CG{fields[0]} {node(fields[1])} 0 {float(fields[2]) * units['C']:.6g}")
        elif part == "*CAP" and len(fields) == 4:
            first, second = fields[1], fields[2]
            ours = first.rsplit(":", 1)[0] == own or first in conn_pins
            mine, other = (first, second) if ours else (second, first)
            # a coupled pin node belongs to the net whose section lists it, a subnode to its net
            token = pin_net.get(other, other.rsplit(":", 1)[0])
            aggressor = names.get(token, token).replace("\\", "")
            coupled.setdefault(aggressor, []).append((node(mine), float(fields[3]) * units["C"], fields[0]))
        elif part == "*RES" and len(fields) == 4:
            network.append(f"R{fields[0]} {node(fields[1])} {node(fields[2])} {float(fields[3]) * units['R']:.6g}")
    total_coupling = sum(cap for entries in coupled.values() for _, cap, _ in entries)

    pairs = [tuple(float(value) for value in pair.split(":")) for pair in args.factors]
    spefs = victim_spefs(args.work, args.spef, own, sorted({factor for pair in pairs for factor in pair}))
    timer = query_session(args, args.net, sorted(coupled), args.work, pairs, spefs)
    for path in spefs.values():
        os.remove(path)
    plain_stage = timer["stage"]["plain"]
    input_pin, input_rise, _ = timer["input"]
    loads = {}
    for fields in conn:
        if fields[2] == "I":
            pin = readable(names, fields[1])
            if pin not in timer["load"]:
                sys.exit(f"FAIL: no capacitance of load pin {pin} from the timer")
            loads[pin] = (node(fields[1]), timer["load"][pin])

    # driver subcircuit, pins by name
    subcircuit = os.path.join(args.work, f"{cell}.sp")
    cell_copy(os.path.join(KIT, "netlist", f"asap7sc7p5t_28_{flavour}.sp"), cell, subcircuit)
    header = re.search(rf"^\.subckt {re.escape(cell)} (.*)$", open(subcircuit).read(), re.M | re.I).group(1).split()
    input_name = input_pin.rsplit("/", 1)[1]
    output_name = driver_node.rsplit(":", 1)[1]
    mapping = {"VSS": "vss", "VDD": "vdd", input_name: "in", output_name: node(driver_node)}
    if set(header) - set(mapping):
        sys.exit(f"FAIL: {cell} has pins {header}, of which only {sorted(mapping)} can be driven")
    pins = [mapping[name] for name in header]
    # ngspice reads .spiceinit from the deck's folder; one thread a simulation keeps the jobs to their budget
    open(os.path.join(args.work, ".spiceinit"), "w").write(
        f"osdi {os.path.join(KIT, 'models', 'osdi', 'bsimcmg.osdi')}\nset num_threads=1\n")

    # aggressor capacitors to their own source nodes
    for index, (aggressor, entries) in enumerate(sorted(coupled.items())):
        for victim_node, cap, number in entries:
            network.append(f"CC{number} {victim_node} a{index} {cap:.6g}")

    start = 100.0
    ramp = input_rise / 0.8
    middle = start + ramp / 2
    source_in = f"VIN in 0 PWL(0 0 {start}p 0 {start + ramp:.3f}p {supply})"
    first, last, step = (float(value) for value in args.offsets.split(":"))
    offsets = [first + step * index for index in range(int(round((last - first) / step)) + 1)]
    stop = start + ramp + last + 400

    def aggressor_sources(direction, offset):
        sources = [source_in]
        for index, aggressor in enumerate(sorted(coupled)):
            rise, fall = timer["aggressor"][aggressor]
            high, low = (supply, 0.0) if direction == "against" else (0.0, supply)
            if direction == "quiet":
                sources.append(f"VA{index} a{index} 0 0")
                continue
            slew = fall if direction == "against" else rise
            width = max(slew, 1.0) / 0.8
            begin = middle + offset - width / 2
            sources.append(f"VA{index} a{index} 0 PWL(0 {high} {max(begin, 0.01):.3f}p {high} "
                           f"{max(begin, 0.01) + width:.3f}p {low})")
        return sources

    jobs = {("quiet", 0.0): os.path.join(args.work, "quiet.sp")}
    for direction in ("against", "with"):
        for offset in offsets:
            jobs[(direction, offset)] = os.path.join(args.work, f"{direction}_{offset:+.0f}.sp")
    for (direction, offset), path in jobs.items():
        deck(path, f"{args.net} rising at {process}, aggressors {direction}, offset {offset:+.1f} ps", args.corner,
             cell, subcircuit, pins, network, loads, aggressor_sources(direction, offset), stop)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = dict(zip(jobs, pool.map(simulate, jobs.values())))
    results = {key: values for key, (values, _) in outcomes.items()}
    retried = sorted(name for _, name in outcomes.values() if name)

    quiet = results[("quiet", 0.0)]
    load_names = list(loads)
    if len(quiet) != len(load_names):
        sys.exit(f"FAIL: {len(quiet)} of {len(load_names)} loads measured in the quiet run")
    static, slew_plain, slew_bound = static_change(args.plain_record, args.bound_record, args.net)
    print(f"{args.net} at {process}: {cell} driving {len(loads)} loads, input slew {input_rise:.2f} ps "
          f"({slew_bound:.2f} ps in the bound), {len(coupled)} aggressor nets, "
          f"{total_coupling * 1e15:.3f} fF of coupling")
    timed = [timer["stage"]["plain"][pin][0] / DERATE["late"] for pin in load_names]
    if retried:
        print(f"{len(retried)} of {len(jobs)} decks run again with Gear integration: {' '.join(retried)}")
    print(f"quiet: latest load {max(quiet.values()):.2f} ps, earliest {min(quiet.values()):.2f} ps; "
          f"static {max(timed):.2f} and {min(timed):.2f} ps without derate")
    for direction, side, pick in (("against", "late", max), ("with", "early", min)):
        worst_offset, worst_change, worst_load = None, None, None
        for offset in offsets:
            values = results[(direction, offset)]
            if len(values) != len(load_names):
                sys.exit(f"FAIL: {len(values)} of {len(load_names)} loads measured, {direction} at {offset:+.0f} ps")
            for index, value in values.items():
                change = value - quiet[index]
                if worst_change is None or (change > worst_change if side == "late" else change < worst_change):
                    worst_offset, worst_change, worst_load = offset, change, load_names[index]
        index = 0 if side == "late" else 1
        bound = pick(value[index] for value in static.values())
        print(f"{direction:7s}: transistor level {worst_change:+.2f} ps at {worst_load} (offset {worst_offset:+.0f} ps); "
              f"the check's stage change {bound / DERATE[side]:+.2f} ps without derate")
        for late, early in pairs:
            stage = timer["stage"][f"{late:g}:{early:g}"]
            own = pick(stage[pin][index] - plain_stage[pin][index] for pin in plain_stage)
            factor = late if side == "late" else early
            print(f"         static, this net alone at factor {factor:g}: {own / DERATE[side]:+.2f} ps without derate")


if __name__ == "__main__":
    main()
