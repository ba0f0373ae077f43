import argparse
import pathlib
import re

LANES = 16
LANE_BITS = 16
TOP_CHAINS = 32

LAYER = "M5"
TRACK_OFFSET, TRACK_PITCH = 0.012, 0.048
PIN_TRACKS = 4
PIN_PITCH = PIN_TRACKS * TRACK_PITCH
PIN_SIZE = (0.024, 0.192)

# west end, in the hub's order
CONTROL = [
    ("in_tag", 11),
    ("in_valid", 1),
    ("in_ready", 1),
    ("in_error", 1),
    ("out_valid", 1),
    ("out_ready", 1),
    ("out_line", 6),
    ("clk", 1),
    ("rst_n", 1),
    ("scan_en", 1),
    ("scan_in", TOP_CHAINS),
    ("scan_out", TOP_CHAINS),
]


def bits(name, width, low=0):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(low, low + width)]


def pin_order():
    order = [bit for name, width in CONTROL for bit in bits(name, width)]
    for lane in range(LANES):
        order += bits("in_data", LANE_BITS, LANE_BITS * lane)
        order += bits("out_data", LANE_BITS, LANE_BITS * lane)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="macro_places.tcl from floorplan.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="reStructuredText table of the plan")
    args = parser.parse_args()

    text = pathlib.Path(args.floorplan).read_text()
    x0, x1 = map(float, re.search(r"set spine \{([\d.]+) ([\d.]+)\}", text).groups())
    order = pin_order()
    pitch = PIN_PITCH
    span = (len(order) - 1) * pitch
    first = round(((x0 + x1 - span) / 2 - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH + TRACK_OFFSET
    if first < x0 or first + span > x1:
        raise SystemExit(f"{len(order)} pins at {pitch:.3f} um do not fit the spine ({x0} to {x1})")

    lines = []
    for index, name in enumerate(order):
        x = first + index * pitch
        lines.append(f"place_pin -pin_name {{{name}}} -layer {LAYER} -location {{{x:.3f} {PIN_SIZE[1] / 2:.3f}}} "
                     f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    if args.table:
        groups = []
        for name, width in CONTROL:
            groups.append((name, width))
        for lane in range(LANES):
            low = LANE_BITS * lane
            groups.append((f"in_data[{low + 15}:{low}]", LANE_BITS))
            groups.append((f"out_data[{low + 15}:{low}]", LANE_BITS))
        rows = []
        position = 0
        for name, width in groups:
            west = first + position * pitch
            east = first + (position + width - 1) * pitch
            rows.append((name, str(width), f"{west:.3f}", f"{east:.3f}"))
            position += width
        header = ("Port", "Pins", "West x (um)", "East x (um)")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
        rule = "  ".join("=" * width for width in widths)
        table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        table.append(rule)
        pathlib.Path(args.table).write_text("\n".join(table) + "\n")

    print(f"{len(order)} pins on {LAYER} at {pitch:.3f} um, x {first:.3f} to {first + span:.3f}")


if __name__ == "__main__":
    main()
