import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from pins import pin_order  # noqa: E402

MAX_TILE_CHANNEL = 10.0
MAX_ROW_CHANNEL = 10.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01

# orientation names in DEF
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
FACING_NORTH = ("FS", "S")
UNMIRRORED = ("N", "FS")


def read_def(path):
    text = pathlib.Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)",
                                                      text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section):
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5))
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    return components, pins, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tile-size", nargs=2, type=float, required=True)
    parser.add_argument("--sram-size", nargs=2, type=float, required=True)
    args = parser.parse_args()
    components, pins, die = read_def(args.def_file)
    tile_w, tile_h = args.tile_size
    sram_w, sram_h = args.sram_size
    faults = []

    tiles = {}
    srams = {}
    for name, (master, x, y, orient) in components.items():
        tile = re.search(r"(?:^|\W)u_tile(\d)$", name)
        sram = re.search(r"u_port(\d)\W+u_sram_(even|odd)\W+u_macro$", name)
        if master == "grebe_tile" and tile:
            tiles[int(tile.group(1))] = (x, y, orient)
        elif master == "fakeram7_64x256" and sram:
            srams[(int(sram.group(1)), sram.group(2))] = (x, y, orient)
    if sorted(tiles) != list(range(8)) or len(srams) != 16:
        faults.append(f"found {len(tiles)} tiles and {len(srams)} SRAMs, expected 8 and 16")

    # mirrored tile pairs in two rows
    for west, east in ((0, 1), (2, 3), (4, 5), (6, 7)):
        if west not in tiles or east not in tiles:
            continue
        (wx, wy, wo), (ex, ey, eo) = tiles[west], tiles[east]
        if MIRRORED.get(wo) != eo:
            faults.append(f"u_tile{east} ({eo}) is not the mirror of u_tile{west} ({wo})")
        if wy != ey:
            faults.append(f"u_tile{west} and u_tile{east} are not in one row")
        channel = ex - (wx + tile_w)
        if not 0 <= channel <= MAX_TILE_CHANNEL:
            faults.append(f"u_tile{west} and u_tile{east} face each other across {channel:.3f} um")

    # die shape, rows facing away from each other across a narrow channel
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    if abs(die_w / die_h / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append(f"die of {die_w:.3f} x {die_h:.3f} um has an aspect of {die_w / die_h:.3f}, not {ASPECT}")
    for west, east in ((0, 1), (2, 3), (4, 5), (6, 7)):
        north = west >= 4
        for tile in (west, east):
            if tile in tiles and (tiles[tile][2] in FACING_NORTH) != north:
                faults.append(f"u_tile{tile} ({tiles[tile][2]}) does not face the {'north' if north else 'south'} edge")
    for south in range(4):
        if south in tiles and south + 4 in tiles:
            gap = tiles[south + 4][1] - (tiles[south][1] + tile_h)
            if not 0 <= gap <= MAX_ROW_CHANNEL:
                faults.append(f"u_tile{south} and u_tile{south + 4} are {gap:.3f} um apart")

    # SRAM pins on the edge facing the tile, both SRAMs within the tile's height
    for (tile, word), (x, y, orient) in srams.items():
        if tile not in tiles:
            continue
        tx, ty, tile_orient = tiles[tile]
        pins_east = orient in ("FN", "S")
        if tile_orient in UNMIRRORED:
            if not pins_east or x + sram_w > tx:
                faults.append(f"SRAM {word} of tile {tile} does not face the tile's west edge")
        elif pins_east or x < tx + tile_w:
            faults.append(f"SRAM {word} of tile {tile} does not face the tile's east edge")
        if y < ty or y + sram_h > ty + tile_h:
            faults.append(f"SRAM {word} of tile {tile} reaches outside the tile's height")

    # pins on the south edge, in order west to east
    order = pin_order()
    missing = [name for name in order if name not in pins]
    if missing:
        faults.append(f"{len(missing)} ports not placed, such as {missing[0]}")
    else:
        off_edge = [name for name in order if pins[name][1] > 0.5]
        if off_edge:
            faults.append(f"{len(off_edge)} ports off the south edge, such as {off_edge[0]}")
        xs = [pins[name][0] for name in order]
        for index in range(1, len(xs)):
            if xs[index] <= xs[index - 1]:
                faults.append(f"{order[index]} is not east of {order[index - 1]}")
                break

    for fault in faults:
        print("FAIL", fault)
    if faults:
        sys.exit(1)
    channel = min(tiles[south + 4][1] - tiles[south][1] - tile_h for south in range(4))
    print(f"PASS floorplan: die {die_w:.3f} x {die_h:.3f} um (aspect {die_w / die_h:.3f}), 8 tiles, "
          f"row channel {channel:.3f} um, 16 SRAMs, {len(order)} south pins in order")


if __name__ == "__main__":
    main()
