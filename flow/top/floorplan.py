import argparse
import math
import pathlib
import re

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

# spacing, in microns
CORE_EDGE = 1.08
EDGE = 1.512
SRAM_GAP = 2.16
TILE_CHANNEL = 4.32
SPINE = 152.0
TOP_MARGIN = 2.16

# bus widths
PARTIAL = 121
RING = 33
WRITE_BUS = 256 + 6 + 3 + 1 + 1 + 1
PAIR_CONTROL = 2
TILE_CONTROL = 7 + 1 + 1 + 8

SOUTH_ROW = (0, 1, 2, 3)
NORTH_ROW = (4, 5, 6, 7)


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
    # wires across each cut by bus; the write bus is shared by every pair on the far side
    def cut(tiles, ring_links, pairs=0):
        buses = {"partial": PARTIAL * tiles, "control": TILE_CONTROL * tiles, "ring": ring_links}
        if pairs:
            buses["write"] = WRITE_BUS
            buses["port"] = PAIR_CONTROL * pairs
        return buses

    return {
        # injector to T0, T0 to T1
        "beside T1, strip": cut(1, 2 * RING),
        # T5 to T4, and the returning valid bit
        "beside T5, channel": cut(1, RING + 1, pairs=2),
        # T2 to T3, T3 to the ring crossing
        "beside T2, strip": cut(1, 2 * RING),
        # crossing to T7, T7 to T6
        "beside T6, channel": cut(1, 2 * RING, pairs=2),
        # injector to T0, T1 to T2
        "west mouth, strip": cut(2, 2 * RING),
        # T6 to T5, returning valid bit
        "west mouth, channel": cut(2, RING + 1, pairs=4),
        # T1 to T2, T3 to the crossing
        "east mouth, strip": cut(2, 2 * RING),
        # crossing to T7, T6 to T5
        "east mouth, channel": cut(2, 2 * RING, pairs=4),
    }


def height_for(wires):
    capacity = sum(TRACKS_PER_UM.values()) * USABLE
    return math.ceil(wires / capacity / MACRO_STEP) * MACRO_STEP, capacity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    tile_w, tile_h, tile_pins = read_macro(args.tile_lef, "grebe_tile")
    sram_w, sram_h, sram_pins = read_macro(args.sram_lef, "fakeram7_64x256")

    # channel heights from the worst cut of each
    cuts = cut_table()
    totals = {name: sum(buses.values()) for name, buses in cuts.items()}
    strip, capacity = height_for(max(v for k, v in totals.items() if "strip" in k))
    channel, _ = height_for(max(v for k, v in totals.items() if "channel" in k))

    # SRAM pair beside the tile, and the gap its read wires need
    pair = stack_pair(tile_pins, sram_pins, tile_h, sram_h)
    gap = max(SRAM_GAP, math.ceil(pair["density"] / (VERTICAL_TRACKS_PER_UM * USABLE) / MACRO_STEP) * MACRO_STEP)

    # x, west to east: P0 T0 T1 P1 spine P2 T2 T3 P3
    half = EDGE + 2 * (sram_w + gap + tile_w) + TILE_CHANNEL
    die_w = snap(2 * half + SPINE, 2 * SITE)
    spine_x0 = snap(half, SITE)
    spine_x1 = die_w - spine_x0
    tile_x = {}
    for group, (outer, inner) in enumerate(((0, 1), (2, 3))):
        base = EDGE if group == 0 else spine_x1
        tile_x[outer] = base + sram_w + gap
        tile_x[inner] = tile_x[outer] + tile_w + TILE_CHANNEL
    for tile in NORTH_ROW:
        tile_x[tile] = tile_x[tile - 4]

    row_y = {0: strip, 1: strip + tile_h + channel}
    die_h = snap(row_y[1] + tile_h + TOP_MARGIN, ROW)
    rd_pin = tile_pins[f"rd_data_{pair['upper']}[0]"][1]

    placements = []
    for tile in range(8):
        mirrored = tile in (1, 3, 5, 7)
        row = 0 if tile in SOUTH_ROW else 1
        pin_x = tile_pins["clk"][0]
        offset = (M5_OFFSET - pin_x) if not mirrored else (M5_OFFSET + pin_x - tile_w)
        x = snap(tile_x[tile], M5_PITCH, offset % M5_PITCH)
        y = snap(row_y[row], M4_PITCH, (M4_OFFSET - rd_pin) % M4_PITCH)
        placements.append(("tile", tile, "", x, y, "MY" if mirrored else "R0"))

        # SRAM pins face the tile, so the pair west of an unflipped tile is mirrored
        sx = x - gap - sram_w if not mirrored else x + tile_w + gap
        stack = []
        for word, place in (("lower", pair["lower_place"]), ("upper", pair["upper_place"])):
            rel, flipped = place
            if mirrored:
                orient = "MX" if flipped else "R0"
            else:
                orient = "R180" if flipped else "MY"
            pin = sram_pins["rd_out[0]"][1]
            pin = sram_h - pin if flipped else pin
            sy = snap(y + rel + pin, M4_PITCH, M4_OFFSET) - pin
            while stack and sy < stack[-1] + sram_h:
                sy += M4_PITCH
            stack.append(sy)
            placements.append(("sram", tile, pair[word], sx, sy, orient))

    lines = ["# generated by floorplan.py", f"set die_area {{0 0 {die_w:.3f} {die_h:.3f}}}",
             f"set spine {{{spine_x0:.3f} {spine_x1:.3f}}}",
             f"set strip_top {row_y[0]:.3f}",
             f"set channel {{{row_y[0] + tile_h:.3f} {row_y[1]:.3f}}}",
             "set macro_places {"]
    for kind, tile, word, x, y, orient in placements:
        lines.append(f"  {{{kind} {tile} {word or '-'} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    (out / "macro_places.tcl").write_text("\n".join(lines) + "\n")

    core = (CORE_EDGE, ROW * 4, snap(die_w - CORE_EDGE, SITE, CORE_EDGE % SITE), die_h - ROW * 4)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    report = [f"{'cut':24s} {'partial':>8s} {'control':>8s} {'ring':>6s} {'write':>6s} {'port':>6s} "
              f"{'wires':>6s} {'height':>7s} {'tracks':>7s}"]
    for name, buses in cuts.items():
        height = strip if "strip" in name else channel
        tracks = int(height * sum(TRACKS_PER_UM.values()))
        report.append(f"{name:24s} {buses['partial']:8d} {buses['control']:8d} {buses['ring']:6d} "
                      f"{buses.get('write', 0):6d} {buses.get('port', 0):6d} {totals[name]:6d} "
                      f"{height:7.2f} {tracks:7d}")
    macro_area = 8 * tile_w * tile_h + 16 * sram_w * sram_h
    report.append(f"capacity {capacity:.1f} wires/um, strip {strip:.2f} um, channel {channel:.2f} um")
    report.append(f"die {die_w:.3f} x {die_h:.3f} um, aspect {die_w / die_h:.3f}, "
                  f"macros {macro_area:.0f} um2 ({macro_area / (die_w * die_h):.1%}), "
                  f"spine {spine_x1 - spine_x0:.2f} um")
    report.append(f"SRAM pair: {pair['upper']} above, read wires {pair['density']} deep at the worst height, "
                  f"SRAM to tile gap {gap:.2f} um")
    (out / "cuts.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
