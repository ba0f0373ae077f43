#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# die sides on a common grid of the placement sites and the M4/M5 pin tracks
WIDTH_STEP = 0.432
MARGIN = 1.08

CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def scan_master(name):
    # flops become scan flops after the floorplan, so they are sized as such
    for plain, scan in (("DFFHQN", "SDFH"), ("DFFLQN", "SDFL")):
        if name.startswith(plain):
            return scan + name[len(plain):]
    return name


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--aspect", type=float, default=3.0, help="height over width")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                cells[match.group(1)] += 1
    if not cells:
        sys.exit(f"error: no ASAP7 cells found in {args.netlist}")

    sizes = read_sizes(args.lef)
    missing = sorted({scan_master(name) for name in cells} - sizes.keys())
    if missing:
        sys.exit("error: no LEF size for " + " ".join(missing))

    area = sum(count * sizes[scan_master(name)] for name, count in cells.items())
    flops = sum(count for name, count in cells.items() if re.match(r"DFF[HL]Q", name))
    plain_q = sum(count for name, count in cells.items() if re.match(r"DFF[HL]Qx", name))
    if plain_q:
        sys.exit(f"error: {plain_q} flops with a Q output have no scan twin; keep DFFHQx4 out of synthesis")

    core_area = area / args.utilization
    width = snap_up(math.sqrt(core_area / args.aspect), WIDTH_STEP)
    # whole rows for each lane band
    band_rows = math.ceil(core_area / width / ROW_HEIGHT / args.lanes)
    height = band_rows * args.lanes * ROW_HEIGHT
    die = (round(width + 2 * MARGIN, 3), round(height + 2 * MARGIN, 3))
    core = (MARGIN, MARGIN, round(MARGIN + width, 3), round(MARGIN + height, 3))

    # the most used threshold voltage comes first, since the platform takes its taps and ties from it
    per_vt = Counter()
    for name, count in cells.items():
        per_vt[name.rsplit("_", 1)[1]] += count
    vts = [tag for tag, _ in per_vt.most_common()]
    with open(args.output, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
        out.write("export ASAP7_USE_VT = " + " ".join(VT_NAMES[tag] for tag in vts) + "\n")

    print(f"cells {sum(cells.values())}, flops {flops}, cell area with scan {area:.1f} um2")
    print(f"core {width:.3f} x {height:.3f} um ({band_rows} rows a lane), "
          f"utilization {100 * area / (width * height):.1f}%")
    print(f"die {die[0]:.3f} x {die[1]:.3f} um, threshold voltages {' '.join(VT_NAMES[t] for t in vts)}")


if __name__ == "__main__":
    main()
