import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from pins import pin_order, PIN_PITCH  # noqa: E402

# grids
SITE = 0.054
ROW = 0.27
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
MACRO_STEP = 2.16

# horizontal tracks per micron of height
TRACKS_PER_UM = {"M2": 7 / ROW, "M4": 1 / 0.048, "M6": 1 / 0.064}
VERTICAL_TRACKS_PER_UM = 1 / 0.036 + 1 / 0.048
USABLE = 0.5

# strips along the rows carry no cells but the port registers, so the router may take
# more of them; the trial global route checks this share
STRIP_USABLE = 0.55

# die
ASPECT = 1.6
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
MAX_ROW_CHANNEL = 10.0

# spacing, in microns
CORE_EDGE = 1.08
EDGE = 1.512
SRAM_GAP = 2.16
# between the SRAMs of a pair; abutted or one track apart, their M4 edges break the spacing rule
SRAM_STACK_GAP = 0.576
TILE_CHANNEL = 4.32
PIN_FIELD_MARGIN = 1.08

# bus widths
PARTIAL = 121
RING = 33
WRITE_BUS = 256 + 6 + 3 + 1 + 1 + 1
PAIR_CONTROL = 2
TILE_CONTROL = 7 + 1 + 1 + 8

SOUTH_ROW = (0, 1, 2, 3)
NORTH_ROW = (4, 5, 6, 7)
MIRRORED_TILES = (1, 3, 5, 7)

# orientation of a placed macro for (mirrored about y, flipped about x)
ORIENTATIONS = {(False, False): "R0", (True, False): "MY", (False, True): "MX", (True, True): "R180"}


def read_macro(path, name):
    text = pathlib.Path(path).read_text()
    start = text.index(f"MACRO {name}")
    body = text[start:text.index(f"END {name}", start)]
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", body, re.S):
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", match.group(2))
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[match.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return width, height, pins


def snap(value, step, offset=0.0):
    return round((value - offset) / step) * step + offset


def density(wires):
    # most read wires whose vertical legs overlap at one height
    events = []
    for a, b in wires:
        if abs(a - b) > M4_PITCH / 2:
            events.append((min(a, b), 1))
            events.append((max(a, b), -1))
    depth = worst = 0
    for _, step in sorted(events, key=lambda event: (event[0], -event[1])):
        depth += step
        worst = max(worst, depth)
    return worst


def stack_pair(tile_pins, sram_pins, tile_h, sram_h):
    # stacking and flips of the pair that leave the fewest overlapping read wires
    sram_y = [sram_pins[f"rd_out[{index}]"][1] for index in range(256)]
    best = None
    for upper, lower in (("even", "odd"), ("odd", "even")):
        tile_upper = [tile_pins[f"rd_data_{upper}[{index}]"][1] for index in range(256)]
        tile_lower = [tile_pins[f"rd_data_{lower}[{index}]"][1] for index in range(256)]
        for flip_upper in (False, True):
            for flip_lower in (False, True):
                def pins(base, flipped):
                    return [base + (sram_h - y if flipped else y) for y in sram_y]

                candidates = [(tile_h / 2, tile_h / 2 - sram_h)]
                # bit 0 of each word level with the tile's bit 0
                up = tile_upper[0] - pins(0, flip_upper)[0]
                down = tile_lower[0] - pins(0, flip_lower)[0]
                if up >= down + sram_h:
                    candidates.append((up, down))
                for y_upper, y_lower in candidates:
                    if y_lower < 0 or y_upper + sram_h > tile_h:
                        continue
                    wires = list(zip(pins(y_upper, flip_upper), tile_upper))
                    wires += list(zip(pins(y_lower, flip_lower), tile_lower))
                    score = density(wires)
                    if best is None or score < best["density"]:
                        best = {"density": score, "upper": upper, "lower": lower,
                                "upper_place": (y_upper, flip_upper), "lower_place": (y_lower, flip_lower)}
    return best


def cut_table():
    # wires across each cut by bus, sorted by strip; a cut stands between the tiles of a pair
    # or at the inner tile's edge next to the spine. The pairs beside the spine (P1, P2, P5,
    # P6) take the write bus straight from it, so only the outer pairs' copies cross a cut.
    def cut(tiles=0, ring_links=0, ring_bits=0, write_pairs=0):
        return {"partial": PARTIAL * tiles, "control": TILE_CONTROL * tiles,
                "ring": RING * ring_links + ring_bits,
                "write": WRITE_BUS if write_pairs else 0, "port": PAIR_CONTROL * write_pairs}

    return {
        "south strip": {
            # injector to T0, T0 to T1
            "T0 to T1": cut(1, 2),
            # injector to T0, T1 to T2
            "T1 to spine": cut(2, 2),
            # T1 to T2, T3 to the crossing
            "spine to T2": cut(2, 2),
            # T2 to T3, T3 to the crossing
            "T2 to T3": cut(1, 2),
        },
        "row channel": {
            "T0 to T1": cut(write_pairs=1),
            "T1 to spine": cut(write_pairs=1),
            "spine to T2": cut(write_pairs=1),
            "T2 to T3": cut(write_pairs=1),
        },
        "north strip": {
            # T5 to T4, and the valid bit back from T4
            "T4 to T5": cut(1, 1, 1, write_pairs=1),
            # T6 to T5, and the valid bit back from T4
            "T5 to spine": cut(2, 1, 1, write_pairs=1),
            # crossing to T7, T6 to T5
            "spine to T6": cut(2, 2, write_pairs=1),
            # crossing to T7, T7 to T6
            "T6 to T7": cut(1, 2, write_pairs=1),
        },
    }


def strip_height(wires):
    return wires / (sum(TRACKS_PER_UM.values()) * STRIP_USABLE)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def cell_area(netlist, sizes):
    area = 0.0
    cells = 0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", pathlib.Path(netlist).read_text(), re.M):
        # every flop is swapped to its scan twin after the floorplan
        area += sizes[re.sub(r"^DFF([HL])QN(x)", r"SDF\1\2", master)]
        cells += 1
    return area, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    tile_w, tile_h, tile_pins = read_macro(args.tile_lef, "grebe_tile")
    sram_w, sram_h, sram_pins = read_macro(args.sram_lef, "fakeram7_64x256")
    cells_area, cells = cell_area(args.netlist, read_sizes(args.cell_lef))
    macro_area = 8 * tile_w * tile_h + 16 * sram_w * sram_h

    # die: the rows and the strips along them set the height, the aspect ratio the width
    core_y = ROW * 4
    cuts = cut_table()
    totals = {strip: {name: sum(buses.values()) for name, buses in strip_cuts.items()}
              for strip, strip_cuts in cuts.items()}
    needed = {strip: strip_height(max(values.values())) for strip, values in totals.items()}
    die_h = math.ceil((2 * core_y + 2 * tile_h + sum(needed.values())) / ROW) * ROW
    die_w = snap(ASPECT * die_h, 2 * SITE)

    # SRAM pair beside the tile, and the gap its read wires need
    pair = stack_pair(tile_pins, sram_pins, tile_h, sram_h)
    gap = max(SRAM_GAP, math.ceil(pair["density"] / (VERTICAL_TRACKS_PER_UM * USABLE) / MACRO_STEP) * MACRO_STEP)

    # x, west to east: P0 T0 T1 P1 spine P2 T2 T3 P3; the spine takes what is left
    half = EDGE + 2 * (sram_w + gap + tile_w) + TILE_CHANNEL
    spine_x0 = snap(half, SITE)
    spine_x1 = die_w - spine_x0
    field = (len(pin_order()) - 1) * PIN_PITCH + 2 * PIN_FIELD_MARGIN
    if spine_x1 - spine_x0 < field:
        raise SystemExit(f"spine of {spine_x1 - spine_x0:.2f} um is narrower than the pin field ({field:.2f} um)")
    tile_x = {}
    for group, (outer, inner) in enumerate(((0, 1), (2, 3))):
        base = EDGE if group == 0 else spine_x1
        tile_x[outer] = base + sram_w + gap
        tile_x[inner] = tile_x[outer] + tile_w + TILE_CHANNEL
    for tile in NORTH_ROW:
        tile_x[tile] = tile_x[tile - 4]

    # y: south strip, south row, row channel, north row, north strip
    free = die_h - 2 * core_y - 2 * tile_h
    if free < sum(needed.values()):
        raise SystemExit(f"the strips need {sum(needed.values()):.2f} um, the die leaves {free:.2f} um")
    share = {strip: free * height / sum(needed.values()) for strip, height in needed.items()}
    south_y = core_y + share["south strip"]
    north_y = south_y + tile_h + share["row channel"]
    rd_pin = tile_pins[f"rd_data_{pair['upper']}[0]"][1]
    row_y = {0: snap(south_y, M4_PITCH, (M4_OFFSET - rd_pin) % M4_PITCH),
             1: snap(north_y, M4_PITCH, (M4_OFFSET - (tile_h - rd_pin)) % M4_PITCH)}
    heights = {"south strip": row_y[0] - core_y, "row channel": row_y[1] - row_y[0] - tile_h,
               "north strip": die_h - core_y - row_y[1] - tile_h}
    if heights["row channel"] > MAX_ROW_CHANNEL:
        raise SystemExit(f"row channel of {heights['row channel']:.2f} um is over {MAX_ROW_CHANNEL} um")
    for strip, height in heights.items():
        if height < needed[strip]:
            raise SystemExit(f"{strip} of {height:.2f} um is under the {needed[strip]:.2f} um it needs")

    placements = []
    for tile in range(8):
        mirrored = tile in MIRRORED_TILES
        north = tile in NORTH_ROW
        pin_x = tile_pins["clk"][0]
        offset = (M5_OFFSET - pin_x) if not mirrored else (M5_OFFSET + pin_x - tile_w)
        x = snap(tile_x[tile], M5_PITCH, offset % M5_PITCH)
        y = row_y[1 if north else 0]
        placements.append(("tile", tile, "", x, y, ORIENTATIONS[(mirrored, north)]))

        # SRAM pins face the tile, so the pair west of an unmirrored tile is mirrored; the
        # north row is the south row flipped about x, SRAMs included
        sx = x - gap - sram_w if not mirrored else x + tile_w + gap
        stack = []
        for word in ("lower", "upper"):
            rel, flipped = pair[f"{word}_place"]
            if north:
                rel, flipped = tile_h - rel - sram_h, not flipped
            pin = sram_pins["rd_out[0]"][1]
            pin = sram_h - pin if flipped else pin
            sy = snap(y + rel + pin, M4_PITCH, M4_OFFSET) - pin
            stack.append((sy, word, ORIENTATIONS[(not mirrored, flipped)]))
        stack.sort()
        placed = []
        for sy, word, orient in stack:
            while placed and sy < placed[-1] + sram_h + SRAM_STACK_GAP:
                sy += M4_PITCH
            placed.append(sy)
            placements.append(("sram", tile, pair[word], sx, sy, orient))

    lines = ["# generated by floorplan.py", f"set die_area {{0 0 {die_w:.3f} {die_h:.3f}}}",
             f"set spine {{{spine_x0:.3f} {spine_x1:.3f}}}",
             f"set strip_top {row_y[0]:.3f}",
             f"set channel {{{row_y[0] + tile_h:.3f} {row_y[1]:.3f}}}",
             f"set north_strip {{{row_y[1] + tile_h:.3f} {die_h - core_y:.3f}}}",
             "set macro_places {"]
    for kind, tile, word, x, y, orient in placements:
        lines.append(f"  {{{kind} {tile} {word or '-'} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    (out / "macro_places.tcl").write_text("\n".join(lines) + "\n")

    core = (CORE_EDGE, core_y, snap(die_w - CORE_EDGE, SITE, CORE_EDGE % SITE), die_h - core_y)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    tracks_per_um = sum(TRACKS_PER_UM.values())
    report = [f"{'strip':12s} {'cut':12s} {'partial':>8s} {'control':>8s} {'ring':>6s} {'write':>6s} {'port':>6s} "
              f"{'wires':>6s} {'needed':>7s} {'height':>7s} {'tracks':>7s} {'share':>6s}"]
    for strip, strip_cuts in cuts.items():
        for name, buses in strip_cuts.items():
            wires = totals[strip][name]
            tracks = heights[strip] * tracks_per_um
            report.append(f"{strip:12s} {name:12s} {buses['partial']:8d} {buses['control']:8d} {buses['ring']:6d} "
                          f"{buses['write']:6d} {buses['port']:6d} {wires:6d} {strip_height(wires):7.2f} "
                          f"{heights[strip]:7.2f} {int(tracks):7d} {wires / tracks:6.1%}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (macro_area + cells_area) / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        raise SystemExit(f"starting utilization {utilization:.1%} is not within "
                         f"{UTILIZATION_TOLERANCE:.1%} of {UTILIZATION:.0%}")
    report.append(f"capacity {tracks_per_um * STRIP_USABLE:.1f} wires/um; south strip {heights['south strip']:.2f} um, "
                  f"row channel {heights['row channel']:.2f} um, north strip {heights['north strip']:.2f} um")
    report.append(f"die {die_w:.3f} x {die_h:.3f} um, aspect {die_w / die_h:.3f}, core {core_area:.0f} um2, "
                  f"spine {spine_x1 - spine_x0:.2f} um (pin field {field:.2f})")
    report.append(f"macros {macro_area:.0f} um2, {cells} cells {cells_area:.0f} um2, "
                  f"utilization {utilization:.1%}")
    report.append(f"SRAM pair: {pair['upper']} above, read wires {pair['density']} deep at the worst height, "
                  f"SRAM to tile gap {gap:.2f} um")
    (out / "cuts.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
