#!/usr/bin/env python3
"""Coupling bound on the clock nets of a routed level: SPEFs of the bound and the verdict."""
import argparse
import json
import math
import sys


def plain_name(name):
    return name.replace("\\", "")


def read_snapshot(path):
    """The records of one timer session; a session that did not end is no input."""
    nets, pins, ends, facts = {}, {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"no session record {path}: {error.strerror}")
    if not lines or lines[-1] != "complete":
        last = lines[-1] if lines else "nothing"
        raise SystemExit(f"session record {path} is not complete (last line: {last})")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "net":
                name, leaf, cell, driver, source = fields[1:6]
                nets[name] = {"leaf": leaf == "1", "cell": cell, "driver": driver, "input": source,
                              "wire_max": float(fields[6]), "wire_min": float(fields[7]),
                              "loads": fields[8].split() if len(fields) > 8 else []}
            elif kind == "pin":
                pins[fields[1]] = [float(value) for value in fields[2:8]]
            elif kind == "end":
                ends.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif kind == "kind":
                side, group, pin, slack = fields[1:5]
                known = facts.setdefault("kinds", {})
                if (side, group) not in known or float(slack) < known[(side, group)][1]:
                    known[(side, group)] = (pin, float(slack))
            elif kind in ("session", "annotation", "unloaded"):
                facts[kind] = fields[1:]
            elif kind == "error":
                raise SystemExit(f"session {path} failed: {fields[1]}")
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise SystemExit(f"{path} line {number} not understood: {line[:120]}")
    return {"nets": nets, "pins": pins, "ends": ends, "facts": facts}


# SPEF of the bound

def section_rewrite(lines, factor, conn_pins):
    """A clock net's D_NET section with each coupling capacitance grounded at the clock net's own
    node and counted factor times. Returns the lines, the coupling and the ground capacitance."""
    head = lines[0].split()
    own = head[1]
    coupling = ground = 0.0
    aggressors = set()
    result = []
    in_cap = False
    for line in lines[1:]:
        fields = line.split()
        if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
            in_cap = fields[0] == "*CAP"
            result.append(line)
            continue
        if in_cap and len(fields) == 4:
            first, second, value = fields[1], fields[2], float(fields[3])
            mine = [node for node in (first, second) if node.rsplit(":", 1)[0] == own or node in conn_pins]
            if len(mine) != 1:
                raise SystemExit(f"coupling capacitance {line.strip()} in net {own} joins no single node of it")
            other = second if mine[0] == first else first
            aggressors.add(other.rsplit(":", 1)[0])
            coupling += value
            if factor != 0.0:
                result.append(f"{fields[0]} {mine[0]} {value * factor:.6g}")
            continue
        if in_cap and len(fields) == 3:
            ground += float(fields[2])
        result.append(line)
    total = float(head[2]) + (factor - 1.0) * coupling
    return [f"*D_NET {own} {total:.6g}"] + result, coupling, ground, len(aggressors)


def command_spef(args):
    clocks = {plain_name(name) for name in read_snapshot(args.snapshot)["nets"]}
    if not clocks:
        raise SystemExit(f"FAIL: no clock net in {args.snapshot}")
    names = {}
    outputs = [open(path, "w") for path in (args.late_out, args.early_out)]
    factors = (args.late, args.early)
    found = {}
    section = None
    in_map = False
    with open(args.spef) as spef:
        for line in spef:
            if section is not None:
                section.append(line.rstrip("\n"))
                if line.startswith("*END"):
                    token = section[0].split()[1]
                    name = plain_name(names.get(token, token))
                    if name in clocks:
                        conn = {fields[1] for fields in (entry.split() for entry in section)
                                if len(fields) > 1 and fields[0] in ("*I", "*P")}
                        for output, factor in zip(outputs, factors):
                            text, coupling, ground, aggressors = section_rewrite(section, factor, conn)
                            output.write("\n".join(text) + "\n")
                        found[name] = (coupling, ground, aggressors)
                    else:
                        for output in outputs:
                            output.write("\n".join(section) + "\n")
                    section = None
                continue
            if line.startswith("*D_NET"):
                section = [line.rstrip("\n")]
                in_map = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                token, name = line.split()
                names[token] = name
            for output in outputs:
                output.write(line)
    for output in outputs:
        output.close()
    if section is not None:
        raise SystemExit(f"FAIL: {args.spef} ends inside the section of {section[0]}")
    missing = sorted(clocks - set(found))
    with open(args.table, "w") as table:
        table.write("net\tcoupling_fF\tground_fF\taggressor_nets\n")
        for name in sorted(found):
            coupling, ground, aggressors = found[name]
            table.write(f"{name}\t{coupling * 1e3:.4f}\t{ground * 1e3:.4f}\t{aggressors}\n")
    if missing:
        raise SystemExit(f"FAIL: {len(missing)} of {len(clocks)} clock nets without parasitics in {args.spef}: "
                         + " ".join(missing[:5]))
    coupled = sum(value[0] for value in found.values()) * 1e3
    print(f"{len(found)} clock nets, {coupled:.1f} fF of coupling, late factor {args.late:g}, early factor {args.early:g}")


def command_cut(args):
    """The SPEF without the sections of every nth clock net, a bad input of the self-test."""
    clocks = sorted(plain_name(name) for name in read_snapshot(args.snapshot)["nets"])
    dropped = set(clocks[::args.every])
    names, section, in_map, cut = {}, None, False, 0
    with open(args.spef) as spef, open(args.out, "w") as out:
        for line in spef:
            if section is not None:
                section.append(line)
                if line.startswith("*END"):
                    token = section[0].split()[1]
                    if plain_name(names.get(token, token)) in dropped:
                        cut += 1
                    else:
                        out.writelines(section)
                    section = None
                continue
            if line.startswith("*D_NET"):
                section, in_map = [line], False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                token, name = line.split()
                names[token] = name
            out.write(line)
    print(f"{cut} of {len(clocks)} clock nets cut from {args.out}")


# comparison of the plain and the bounded timing

def stage_changes(plain, bound):
    """Late and early change of each clock net's stage (driver and wire), at the rising edge of the
    registers; the largest over the net's loads. Columns of a pin: arrival max rise, max fall, min
    rise, min fall, slew max rise, slew min rise."""
    changes = {}
    for name, net in plain["nets"].items():
        late = early = None
        source = net["input"]
        for load in net["loads"]:
            for index in (0, 1, 2, 3):
                before = plain["pins"][load][index] - plain["pins"][source][index]
                after = bound["pins"][load][index] - bound["pins"][source][index]
                change = after - before
                if index < 2:
                    late = change if late is None else max(late, change)
                else:
                    early = change if early is None else min(early, change)
        changes[name] = (late or 0.0, early or 0.0)
    return changes


COMMITTED = (("CLOCK_COUPLING_LATE", "late"), ("CLOCK_COUPLING_EARLY", "early"),
             ("CLOCK_COUPLING_LIMIT", "limit"), ("CLOCK_COUPLING_UNANNOTATED", "unannotated"))


def committed_faults(args):
    """A factor or limit given from outside must equal its line in the check's makefile."""
    lines = {}
    for line in open(args.limits_file):
        fields = line.split(":=")
        if len(fields) == 2 and fields[0].strip().startswith("CLOCK_COUPLING_"):
            lines[fields[0].strip()] = fields[1].strip()
    faults = []
    for name, attribute in COMMITTED:
        if name not in lines:
            raise SystemExit(f"no value of {name} in {args.limits_file}")
        if float(lines[name]) != getattr(args, attribute):
            faults.append(f"{name} {getattr(args, attribute):g} differs from the committed {lines[name]}")
    return faults


def command_compare(args):
    limits = committed_faults(args)
    faults = []
    plain = read_snapshot(args.plain)
    bound = read_snapshot(args.bound)
    for session, record in (("plain", plain), ("bound", bound)):
        unannotated, nets, bare = record["facts"]["annotation"][:3]
        if int(bare):
            faults.append(f"{bare} clock nets without parasitics in the {session} timing")
        if int(unannotated) > args.unannotated / 100.0 * int(nets):
            faults.append(f"{unannotated} of {nets} drivers without parasitics in the {session} timing")
    if set(plain["nets"]) != set(bound["nets"]) or not plain["nets"]:
        faults.append(f"{len(plain['nets'])} clock nets in the plain timing, {len(bound['nets'])} in the bound")
    for kind in ("max", "min", "max_uncredited"):
        if not plain["ends"].get(kind) or set(plain["ends"][kind]) != set(bound["ends"].get(kind, {})):
            faults.append(f"endpoints of {kind} differ between the timings or are missing")
    if faults:
        return finish(args, limits + faults, [])
    faults = limits

    # the bound may never be kinder than the plain timing at any clock-net pin
    registers = [pin for net in plain["nets"].values() if net["leaf"] for pin in net["loads"]]
    kinder = 0
    moved_late = moved_early = 0.0
    for pin in {pin for net in plain["nets"].values() for pin in [net["input"]] + net["loads"]}:
        before, after = plain["pins"][pin], bound["pins"][pin]
        for index in (0, 1):
            if after[index] < before[index] - 0.01:
                kinder += 1
            moved_late = max(moved_late, after[index] - before[index])
        for index in (2, 3):
            if after[index] > before[index] + 0.01:
                kinder += 1
            moved_early = min(moved_early, after[index] - before[index])
    if kinder:
        faults.append(f"the bound is kinder than the plain timing at {kinder} clock-pin edges")
    if moved_late < 0.01 and moved_early > -0.01:
        faults.append("the bound moves no clock arrival")

    changes = stage_changes(plain, bound)
    couplings = {}
    for line in open(args.table).read().splitlines()[1:]:
        name, coupling, ground, aggressors = line.split("\t")
        couplings[name] = (float(coupling), float(ground), int(aggressors))

    def worst(kind, record):
        pin = min(record["ends"][kind], key=record["ends"][kind].get)
        return record["ends"][kind][pin], pin

    setup_plain, setup_plain_pin = worst("max", plain)
    setup, setup_pin = worst("max", bound)
    hold_plain, hold_plain_pin = worst("min", plain)
    hold, hold_pin = worst("min", bound)
    # setup with the bound's own share of the common-path credit taken back: launch and capture are
    # different edges, so the common nets need not couple alike on both
    strict = {pin: plain["ends"]["max"][pin] - (plain["ends"]["max_uncredited"][pin] - bound["ends"]["max_uncredited"][pin])
              for pin in plain["ends"]["max"]}
    setup_strict_pin = min(strict, key=strict.get)
    setup_strict = strict[setup_strict_pin]
    for label, value in (("setup", setup_strict), ("hold", hold)):
        if value < args.limit:
            faults.append(f"{label} slack under {args.limit:g} ps with the bound")

    register_late = max(bound["pins"][pin][0] - plain["pins"][pin][0] for pin in registers)
    register_early = min(bound["pins"][pin][2] - plain["pins"][pin][2] for pin in registers)
    report = open(args.report, "w")
    report.write(f"clock coupling bound, {args.level} at corner {args.corner}\n")
    report.write(f"late factor {args.late:g}, early factor {args.early:g}\n")
    report.write(f"plain timing: {args.plain}\nbound timing: {args.bound}\n\n")
    leaves = [name for name, net in plain["nets"].items() if net["leaf"]]
    report.write(f"clock nets: {len(plain['nets'])}, {len(leaves)} of them leaves; register clock pins: {len(registers)}\n")
    unloaded = plain["facts"]["unloaded"]
    report.write(f"clock buffers without loads, not timed: {unloaded[0]} {' '.join(unloaded[1:])}\n")
    report.write(f"setup, worst slack (ps): plain {setup_plain:+.2f} at {setup_plain_pin}, "
                 f"bound {setup:+.2f} at {setup_pin}\n")
    report.write(f"setup with the common-path credit of the bound taken back (ps): {setup_strict:+.2f} at {setup_strict_pin}\n")
    report.write(f"hold, worst slack (ps): plain {hold_plain:+.2f} at {hold_plain_pin}, bound {hold:+.2f} at {hold_pin}\n")
    for label, kind, values in (("setup", "max", strict), ("hold", "min", bound["ends"]["min"])):
        under = sum(1 for value in values.values() if value < args.limit)
        losses = [plain["ends"][kind][pin] - values[pin] for pin in values]
        report.write(f"{label}: {len(values)} endpoints, {under} under {args.limit:g} ps, largest loss {max(losses):.2f} ps\n")
    report.write(f"register clock arrival: latest {register_late:+.2f} ps later, earliest {register_early:+.2f} ps sooner\n")
    report.write("\n== worst slack by kind of path (ps): kind, setup plain, setup bound, hold plain, hold bound\n")
    for group in ("inputs", "outputs", "registers"):
        values = []
        for side in ("max", "min"):
            for record in (plain, bound):
                found = record["facts"].get("kinds", {}).get((side, group))
                values.append(f"{found[1]:+.2f}" if found else "none")
        report.write(f"{group} {' '.join(values)}\n")

    def table(title, index, reverse):
        report.write(f"\n== {title}: net, leaf, change (ps), coupling (fF), ground (fF), aggressor nets, driver\n")
        ranked = sorted(changes, key=lambda name: changes[name][index], reverse=reverse)
        for name in ranked[:args.rows]:
            coupling, ground, aggressors = couplings.get(name, (math.nan, math.nan, 0))
            net = plain["nets"][name]
            report.write(f"{name} {'leaf' if net['leaf'] else 'tree'} {changes[name][index]:+.2f} "
                         f"{coupling:.2f} {ground:.2f} {aggressors} {net['cell']}\n")

    table("largest late stage changes", 0, True)
    table("largest early stage changes", 1, False)
    with open(args.stages, "w") as stages:
        stages.write("net\tleaf\tlate_ps\tearly_ps\tcoupling_fF\tground_fF\taggressor_nets\tdriver\n")
        for name in sorted(changes, key=lambda name: -changes[name][0]):
            coupling, ground, aggressors = couplings.get(name, (math.nan, math.nan, 0))
            net = plain["nets"][name]
            stages.write(f"{name}\t{int(net['leaf'])}\t{changes[name][0]:.3f}\t{changes[name][1]:.3f}\t"
                         f"{coupling:.4f}\t{ground:.4f}\t{aggressors}\t{net['cell']}\n")
    report.write("\n== worst paths with the bound\n")
    report.write(open(args.bound_paths).read().strip() + "\n")
    report.close()
    figures = {"corner": args.corner, "setup": round(setup_strict, 2), "setup_credited": round(setup, 2),
               "setup_plain": round(setup_plain, 2), "hold": round(hold, 2), "hold_plain": round(hold_plain, 2),
               "faults": faults}
    with open(args.figures, "w") as out:
        json.dump(figures, out)
    summary = [f"setup {setup_strict:+.2f} ps ({setup:+.2f} with the common-path credit, plain {setup_plain:+.2f})",
               f"hold {hold:+.2f} ps (plain {hold_plain:+.2f})",
               f"largest stage change {max(value[0] for value in changes.values()):+.2f} ps late, "
               f"{min(value[1] for value in changes.values()):+.2f} ps early"]
    return finish(args, faults, summary)


def finish(args, faults, summary):
    line = f"{'FAIL' if faults else 'PASS'}: clock coupling {args.level} at {args.corner}"
    if faults:
        line += f" ({', '.join(faults)})"
    for part in summary + [f"factors late {args.late:g}, early {args.early:g}"]:
        line += f", {part}"
    with open(args.report, "a") as report:
        report.write(f"\n{line}\n")
    print(line)
    if not summary:
        with open(args.figures, "w") as out:
            json.dump({"corner": args.corner, "faults": faults}, out)
    return 1 if faults else 0


def command_verdict(args):
    """One line for the level, from the figures of its corners."""
    parts, failed = [], False
    for path in args.figures:
        try:
            figures = json.load(open(path))
        except (OSError, ValueError):
            parts.append(f"no figures in {path}")
            failed = True
            continue
        failed = failed or bool(figures["faults"])
        if "setup" in figures:
            parts.append(f"{figures['corner']} setup {figures['setup']:+.2f} ps (plain {figures['setup_plain']:+.2f}), "
                         f"hold {figures['hold']:+.2f} ps (plain {figures['hold_plain']:+.2f})")
        else:
            parts.append(f"{figures['corner']} not timed ({', '.join(figures['faults'])})")
    line = f"{'FAIL' if failed else 'PASS'}: {args.target}, late factor {args.late:g}, early factor {args.early:g}; "
    print(line + "; ".join(parts))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--snapshot", required=True)
    spef.add_argument("--late", type=float, required=True)
    spef.add_argument("--early", type=float, required=True)
    spef.add_argument("--late-out", required=True)
    spef.add_argument("--early-out", required=True)
    spef.add_argument("--table", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("--spef", required=True)
    cut.add_argument("--snapshot", required=True)
    cut.add_argument("--every", type=int, default=10)
    cut.add_argument("--out", required=True)
    compare = commands.add_parser("compare")
    for name in ("--plain", "--bound", "--bound-paths", "--table", "--report", "--stages", "--figures", "--level",
                 "--corner", "--limits-file"):
        compare.add_argument(name, required=True)
    compare.add_argument("--late", type=float, required=True)
    compare.add_argument("--early", type=float, required=True)
    compare.add_argument("--limit", type=float, required=True)
    compare.add_argument("--unannotated", type=float, required=True)
    compare.add_argument("--rows", type=int, default=10)
    verdict = commands.add_parser("verdict")
    verdict.add_argument("--target", required=True)
    verdict.add_argument("--late", type=float, required=True)
    verdict.add_argument("--early", type=float, required=True)
    verdict.add_argument("figures", nargs="+")
    args = parser.parse_args()
    if args.command == "verdict":
        sys.exit(command_verdict(args))
    if args.command == "spef":
        command_spef(args)
    elif args.command == "cut":
        command_cut(args)
    else:
        sys.exit(command_compare(args))


if __name__ == "__main__":
    main()
