#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.01
TILE = "grebe_tile"
SRAM = "fakeram7_64x256"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_layout(report, layout):
    """The run judged this file, by its checksum among the run's inputs."""
    name = os.path.basename(layout)
    recorded = [value for key, value in report["inputs"].items() if os.path.basename(key) == name]
    return recorded == [sha256(layout)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run of the slice")
    parser.add_argument("--tile-run", required=True, help="sign-off run of the tile")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []

    def need(condition, text):
        if not condition:
            faults.append(text)
        return condition

    try:
        with open(os.path.join(args.run, "report.json")) as stream:
            report = json.load(stream)
        with open(os.path.join(args.tile_run, "report.json")) as stream:
            tile_report = json.load(stream)
        with open(args.limits, "rb") as stream:
            sram_mw = tomllib.load(stream)["power"]["macro_mw"][SRAM]
        power = report["checks"]["power"]
        figures = {key: value["value"] for key, value in power["figures"].items()}
        total_text = next(item["text"] for item in power["items"] if item["name"] == "total")
        workload = re.search(r"on the run (.+)", total_text).group(1)
        tile_mw = tile_report["figures"]["power_mw"]
        rows = []
        with open(os.path.join(args.run, "power", "instances.tsv")) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                rows.append((row["instance"], row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                             float(row["leakage_w"]), float(row["total_w"])))
    except (OSError, KeyError, ValueError, StopIteration, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: power view, cannot read the sign-off results: {type(error).__name__}: {error}")
        return 1

    # the runs behind the figures
    need(report.get("verdict") == "PASS" and power.get("status") == "pass",
         f"the slice's run in {args.run} is not a pass")
    need(tile_report.get("verdict") == "PASS", f"the tile's run in {args.tile_run} is not a pass")
    need(same_layout(report, args.def_file), f"the slice's run did not judge {args.def_file}")
    need(same_layout(tile_report, args.tile_def), f"the tile's run did not judge {args.tile_def}")
    note = next((re.search(r"each grebe_tile counts with the ([\d.]+) mW", text) for text in power["notes"]
                 if "grebe_tile counts" in text), None)
    need(note and abs(float(note.group(1)) - tile_mw) < 0.0005,
         f"no note that each tile counts with the {tile_mw:.3f} mW of its own run")

    # groups
    tiles = [row for row in rows if row[1] == TILE]
    srams = [row for row in rows if row[1] == SRAM]
    cells = [row for row in rows if row[1] not in (TILE, SRAM)]
    need(len(tiles) == 8 and all(row[5] == 0 for row in tiles), f"{len(tiles)} tiles, or tiles with power of their own in the table")
    need(len(srams) == 16, f"{len(srams)} SRAMs in the table, not 16")
    tile_group = len(tiles) * tile_mw
    sram_assumed = len(srams) * sram_mw
    sram_liberty = sum(row[5] for row in srams) * 1e3
    clock = figures["clock_power_mw"]
    logic = sum(row[5] for row in cells) * 1e3 - clock
    total = tile_group + sram_assumed + sram_liberty + logic + clock

    # the sums the run reports
    checks = [
        ("total", total, figures["power_mw"]),
        ("instances", sum(row[2] + row[3] + row[4] for row in rows) * 1e3,
         figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]),
        ("top's own logic", logic, figures["sequential_power_mw"] + figures["combinational_power_mw"]),
        ("macros", tile_group + sram_assumed + sram_liberty, figures["macro_power_mw"]),
    ]
    for name, ours, theirs in checks:
        need(abs(ours - theirs) <= TOLERANCE_MW, f"{name}: {ours:.3f} mW by group, {theirs:.3f} mW in the run")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"FAIL: power view, {len(faults)} faults")
        return 1

    table = [
        ("tiles", f"{tile_group:.3f}", f"{len(tiles)} x {tile_mw:.3f} mW, the tile's own sign-off run"),
        ("SRAMs, assumed", f"{sram_assumed:.3f}", f"{len(srams)} x {sram_mw} mW, an estimate"),
        ("SRAMs, Liberty", f"{sram_liberty:.3f}", "internal and leakage power of the typical view"),
        ("top's own logic", f"{logic:.3f}", f"{sum(row[5] > 0 for row in cells):,} cells with power, without the clock group"),
        ("clock", f"{clock:.3f}", "clock buffers and gates"),
        ("total", f"{total:.3f}", f"sign-off total {figures['power_mw']:.3f} mW"),
    ]
    budget = total - sram_liberty
    width = [max(len(row[column]) for row in table + [("Group", "mW", "Source")]) for column in range(3)]
    rule = "  ".join("=" * size for size in width)
    lines = [
        "grebe_bf power of the signed-off workload",
        "",
        f"Workload: {workload}, with activity from a simulation without cell delays.",
        f"Sign-off run: {os.path.basename(os.path.normpath(args.run))}, tile run: "
        f"{os.path.basename(os.path.normpath(args.tile_run))}.",
        f"Every SRAM is assumed to draw {sram_mw} mW. This figure is an estimate, because the SRAM",
        "views are abstract and their Liberty is typical only. The sign-off adds it to the power",
        "that the Liberty view gives for the same workload, and both rows below are estimates.",
        "",
        rule,
        "  ".join(text.ljust(size) for text, size in zip(("Group", "mW", "Source"), width)).rstrip(),
        rule,
    ]
    lines += ["  ".join(text.ljust(size) for text, size in zip(row, width)).rstrip() for row in table]
    lines += [
        rule,
        "",
        f"For the chip's power budget: {budget:.3f} mW, an estimate. This is the total with every SRAM",
        f"at the {sram_mw} mW estimate alone, since the sign-off total counts each SRAM twice, once by",
        "the estimate and once by its Liberty tables.",
        "",
        "The SRAM and cell rows are the sums of the power tool's instance table (instances.tsv) by",
        "master. The clock row is the clock group of the run's report, and it is taken off the cells,",
        "so the top's own logic is the sequential and combinational groups. The sum of the groups",
        f"matches the sign-off total within {TOLERANCE_MW} mW.",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"power view: tiles {tile_group:.3f}, SRAMs {sram_assumed:.3f} assumed and {sram_liberty:.3f} Liberty, "
          f"top's logic {logic:.3f}, clock {clock:.3f}, total {total:.3f} mW against {figures['power_mw']:.3f} mW, "
          f"{budget:.3f} mW with the SRAMs at the estimate alone")
    print(f"PASS: power view {args.out}, groups within {TOLERANCE_MW} mW of the sign-off total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
