import argparse
import importlib.util
import pathlib
import re
import sys
from collections import Counter, defaultdict

ROOT = pathlib.Path(__file__).resolve().parent.parent


def flow_module(name, path):
    spec = importlib.util.spec_from_file_location(name, ROOT / path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# the hub's pin order and the tile's sizing rules, as the flow has them
pin_order = flow_module("top_pins", "flow/top/pins.py").pin_order
tile_floorplan = flow_module("tile_floorplan", "flow/tile/floorplan.py")
CELL, read_sizes, scan_master = tile_floorplan.CELL, tile_floorplan.read_sizes, tile_floorplan.scan_master

# targets of the floorplan and scan, with the tolerances held here
TARGETS = {
    "tile": {"utilization": 0.58, "aspect": 3.0, "chains": 4, "max_layer": "M6"},
    "top": {"utilization": 0.52, "aspect": 1 / 1.6, "chains": 32, "max_layer": "M7"},
}
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.05
MAX_CHAIN = 1500
MAX_TILE_CHANNEL = 10.0
MAX_SLVT_SHARE = 0.25
EDGE_REACH = 0.5
LAYERS = [f"M{index}" for index in range(1, 10)] + ["Pad"]
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name and words[0] == "CLASS" and not pin:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
    return macros


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    return text[start.end():text.index(f"END {name}", start.end())]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                   text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups()[1:])
        rows.append((x / dbu, y / dbu, (x + max(count_x - 1, 0) * step_x) / dbu, (y + max(count_y - 1, 0) * step_y) / dbu))

    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS")):
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / dbu if place else 0.0,
            "y": int(place.group(3)) / dbu if place else 0.0,
            "orient": place.group(4) if place else "",
            "halo": tuple(int(value) / dbu for value in halo.groups()) if halo else None,
        }

    pins = {}
    for block in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        use = re.search(r"\+\s+USE\s+(\w+)", block)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", block)
        pins[unescape(name.group(1))] = {
            "at": (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1) if layer else "",
        }

    nets = {}
    wire_layers = {}
    for block in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = unescape(head.group(1))
        routing = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", block)
        connections = block[head.end():routing.start() if routing else len(block)]
        connections = connections.split("+ USE")[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        if routing:
            wire_layers[name] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\w+)", block[routing.start():]))
    return {"dbu": dbu, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers}


def read_config(path):
    """Exported settings of a flow configuration and of the files it includes from its own folder."""
    settings = {}
    folder = pathlib.Path(path).parent
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
        include = re.match(r"\s*-?include\s+\$\((TOP_FLOW|TILE_FLOW_DIR)\)/(\S+)", line)
        if include and (folder / include.group(2)).exists():
            settings.update(read_config(folder / include.group(2)))
    return settings


def script_default(path, option):
    match = re.search(rf'"--{option}".*?default=([\d.]+)', pathlib.Path(path).read_text())
    return float(match.group(1)) if match else None


class Check:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    height = 0.27
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows) + 0.054, max(row[3] for row in rows) + height)


def standard_cells(design, lef):
    cells = {}
    for name, component in design["components"].items():
        macro = lef.get(component["master"])
        if macro and macro["class"] == "CORE" and not PHYSICAL.match(component["master"]):
            cells[name] = component
    return cells


def blocks(design, lef):
    return {name: component for name, component in design["components"].items()
            if lef.get(component["master"], {}).get("class") == "BLOCK"}


def box(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# utilization and aspect
def check_outline(check, level, design, lef, lef_paths, netlist):
    target = TARGETS[level]
    core = core_box(design)
    if core is None:
        check.fail("the def has no rows, so the core is unknown")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    if netlist:
        cells = Counter()
        for line in open(netlist):
            match = CELL.match(line)
            if match:
                cells[match.group(1)] += 1
        sizes = read_sizes(lef_paths)
        missing = sorted({scan_master(name) for name in cells} - sizes.keys())
        if not cells or missing:
            check.fail(f"no cell area from {netlist}: {len(cells)} cell types, no size for {' '.join(missing[:5])}")
            return
        area = sum(count * sizes[scan_master(name)] for name, count in cells.items())
        basis = "synthesized cells with scan flops"
        if level == "top":
            area += sum((box(c, lef)[2] - box(c, lef)[0]) * (box(c, lef)[3] - box(c, lef)[1])
                        for c in blocks(design, lef).values())
            basis += " and macros"
    elif level == "tile":
        check.fail("the tile's utilization needs the synthesized netlist (--netlist)")
        return
    else:
        area = sum((box(c, lef)[2] - box(c, lef)[0]) * (box(c, lef)[3] - box(c, lef)[1])
                   for c in standard_cells(design, lef).values())
        area += sum((box(c, lef)[2] - box(c, lef)[0]) * (box(c, lef)[3] - box(c, lef)[1])
                    for c in blocks(design, lef).values())
        basis = "cells and macros"
    utilization = area / core_area
    check.note(f"utilization {utilization:.1%} ({basis} {area:.0f} um2 over a core of {core_area:.0f} um2), "
               f"target {target['utilization']:.0%} +- {UTILIZATION_TOLERANCE:.0%}")
    if abs(utilization - target["utilization"]) > UTILIZATION_TOLERANCE:
        check.fail(f"utilization {utilization:.1%} is off the target {target['utilization']:.0%} "
                   f"by more than {UTILIZATION_TOLERANCE:.0%}")

    x0, y0, x1, y1 = design["die"]
    aspect = (y1 - y0) / (x1 - x0)
    check.note(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, height over width {aspect:.3f}, target {target['aspect']:.3f}")
    if abs(aspect / target["aspect"] - 1) > ASPECT_TOLERANCE:
        check.fail(f"die height over width {aspect:.3f} is more than {ASPECT_TOLERANCE:.0%} off {target['aspect']:.3f}")


# keep-outs around macros
def check_halos(check, level, design, lef, settings):
    macros = blocks(design, lef)
    if not macros:
        check.note("no macros, so no keep-outs")
        return
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", settings.get("MACRO_PLACE_HALO", "0").split()[0]))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", str(halo_x)))
    if halo_x <= 0 or halo_y <= 0:
        check.fail(f"the flow sets no keep-out around macros (MACRO_ROWS_HALO_X {halo_x}, _Y {halo_y})")
    boxes = []
    for name, component in macros.items():
        left, bottom, right, top = box(component, lef)
        if component["halo"]:
            hl, hb, hr, ht = component["halo"]
        else:
            hl = hr = halo_x
            hb = ht = halo_y
        boxes.append((name, left - hl, bottom - hb, right + hr, top + ht))
    intruders = []
    for name, component in standard_cells(design, lef).items():
        cx0, cy0, cx1, cy1 = box(component, lef)
        for macro, mx0, my0, mx1, my1 in boxes:
            if cx0 < mx1 - 1e-6 and mx0 < cx1 - 1e-6 and cy0 < my1 - 1e-6 and my0 < cy1 - 1e-6:
                intruders.append(f"{name} at {macro}")
                break
    check.note(f"{len(macros)} macros with keep-outs of {halo_x} x {halo_y} um")
    if intruders:
        check.fail(f"{len(intruders)} cells inside a macro keep-out, such as {intruders[0]}")


def edge_of(at, die):
    x, y = at
    sides = []
    if x - die[0] < EDGE_REACH:
        sides.append("west")
    if die[2] - x < EDGE_REACH:
        sides.append("east")
    if y - die[1] < EDGE_REACH:
        sides.append("south")
    if die[3] - y < EDGE_REACH:
        sides.append("north")
    return sides


# pin sides and order
def check_pins(check, level, design):
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signals.items() if pin["at"] is None]
    if unplaced:
        check.fail(f"{len(unplaced)} pins not placed, such as {unplaced[0]}")
        return
    wrong = []
    for name, pin in signals.items():
        wanted = "west" if level == "tile" and name.startswith("rd_") else "south"
        if wanted not in edge_of(pin["at"], design["die"]):
            wrong.append(f"{name} (wanted {wanted})")
    if wrong:
        check.fail(f"{len(wrong)} pins on the wrong edge, such as {wrong[0]}")
    if level == "top":
        order = pin_order()
        missing = [name for name in order if name not in signals]
        extra = sorted(set(signals) - set(order))
        if missing or extra:
            check.fail(f"pins differ from the hub's order: missing {missing[:3]}, extra {extra[:3]}")
        else:
            xs = [signals[name]["at"][0] for name in order]
            for index in range(1, len(xs)):
                if xs[index] <= xs[index - 1]:
                    check.fail(f"{order[index]} is not east of {order[index - 1]}")
                    break
    west = sum(1 for pin in signals.values() if "west" in edge_of(pin["at"], design["die"]))
    check.note(f"{len(signals)} signal pins, {west} on the west edge, {len(signals) - west} elsewhere")


# tiles, srams and channels of the top
def check_macros(check, level, design, lef):
    if level != "top":
        return
    tiles, srams = {}, {}
    for name, component in design["components"].items():
        tile = re.search(r"(?:^|\W)u_tile(\d)$", name)
        sram = re.search(r"u_port(\d)\W+u_sram_(even|odd)\W+u_macro$", name)
        if component["master"] == "grebe_tile" and tile:
            tiles[int(tile.group(1))] = component
        elif component["master"] == "fakeram7_64x256" and sram:
            srams[(int(sram.group(1)), sram.group(2))] = component
    if sorted(tiles) != list(range(8)) or len(srams) != 16:
        check.fail(f"found {len(tiles)} tiles and {len(srams)} SRAMs, expected 8 and 16")
        return
    tile_w, tile_h = lef["grebe_tile"]["size"]
    sram_w, sram_h = lef["fakeram7_64x256"]["size"]

    channels = []
    for west, east in ((0, 1), (2, 3), (4, 5), (6, 7)):
        a, b = tiles[west], tiles[east]
        if MIRRORED.get(a["orient"]) != b["orient"]:
            check.fail(f"u_tile{east} ({b['orient']}) is not the mirror of u_tile{west} ({a['orient']})")
        if a["y"] != b["y"]:
            check.fail(f"u_tile{west} and u_tile{east} are not in one row")
        channel = b["x"] - (a["x"] + tile_w)
        channels.append(channel)
        if not 0 <= channel <= MAX_TILE_CHANNEL:
            check.fail(f"u_tile{west} and u_tile{east} face each other across {channel:.3f} um, "
                       f"limit {MAX_TILE_CHANNEL} um")
    check.note(f"channels between facing tiles {', '.join(f'{value:.2f}' for value in channels)} um")

    # sram pins and the tile's read pins lie on the west edge of the unflipped view
    for (tile, word), sram in sorted(srams.items()):
        host = tiles[tile]
        pins_east = sram["orient"] in ("FN", "S")
        if host["orient"] in ("N", "FS"):
            if not pins_east or sram["x"] + sram_w > host["x"]:
                check.fail(f"SRAM {word} of tile {tile} does not face the tile's west edge")
        elif pins_east or sram["x"] < host["x"] + tile_w:
            check.fail(f"SRAM {word} of tile {tile} does not face the tile's east edge")
        if sram["y"] < host["y"] or sram["y"] + sram_h > host["y"] + tile_h:
            check.fail(f"SRAM {word} of tile {tile} reaches outside the tile's height")


# scan chains traced through the nets
def trace_chains(design, lef, tile_chains, scan_in="scan_in", scan_out="scan_out"):
    components = design["components"]
    sinks = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    sinks[net].append((inst, pin))
            elif pin not in lef.get(components.get(inst, {}).get("master"), {}).get("outputs", ()):
                sinks[net].append((inst, pin))

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    def follow(net, depth=0):
        """Scan elements reached from a net through buffers and inverters, with their inversions."""
        reached = []
        for inst, pin in sinks.get(net, ()):
            name = master(inst)
            if inst == "PIN" and pin.startswith(scan_out + "["):
                reached.append(("out", pin, 0))
            elif name.startswith("SDF") and pin == "SI":
                reached.append(("flop", inst, 0))
            elif name == "grebe_tile" and pin.startswith(scan_in + "["):
                reached.append(("tile", (inst, pin), 0))
            elif depth < 40 and REPEATER.match(name) and pin == "A":
                output = net_of.get((inst, "Y"))
                if output:
                    inverts = 1 if "INV" in name else 0
                    reached += [(kind, target, inversions + inverts)
                                for kind, target, inversions in follow(output, depth + 1)]
        return reached

    chains = {}
    on_chain = set()
    faults = []
    ports = sorted((name for name in design["pins"] if name.startswith(scan_in + "[")),
                   key=lambda name: int(name[len(scan_in) + 1:-1]))
    for port in ports:
        index = int(port[len(scan_in) + 1:-1])
        net = net_of.get(("PIN", port))
        length = inversions = 0
        while True:
            reached = follow(net) if net else []
            if len(reached) != 1:
                faults.append(f"chain {index} {'ends' if not reached else 'forks'} after {length} flops")
                break
            kind, target, inverts = reached[0]
            inversions += inverts
            if kind == "out":
                if target != f"{scan_out}[{index}]":
                    faults.append(f"chain {index} ends at {target}")
                chains[index] = (length, inversions)
                break
            if kind == "flop":
                if target in on_chain:
                    faults.append(f"chain {index} meets {target} again")
                    break
                on_chain.add(target)
                length += 1
                inversions += 1
                net = net_of.get((target, "QN"))
            else:
                inst, pin = target
                sub = int(pin[len(scan_in) + 1:-1])
                if sub not in tile_chains:
                    faults.append(f"chain {index} enters {inst} at {pin}, whose chain is unknown")
                    break
                sub_length, sub_inversions = tile_chains[sub]
                length += sub_length
                inversions += sub_inversions
                net = net_of.get((inst, f"{scan_out}[{sub}]"))
    return chains, on_chain, faults


def check_scan(check, level, design, lef, settings, tile_chains):
    target = TARGETS[level]
    if level == "tile":
        if int(settings.get("SCAN_CHAINS", 0)) != target["chains"]:
            check.fail(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, target {target['chains']}")
        if int(settings.get("SCAN_MAX_LENGTH", 0)) > MAX_CHAIN:
            check.fail(f"SCAN_MAX_LENGTH is {settings.get('SCAN_MAX_LENGTH')}, over {MAX_CHAIN}")
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF[HL]Q", component["master"])]
    if plain:
        check.fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    chains, on_chain, faults = trace_chains(design, lef, tile_chains)
    for fault in faults:
        check.fail(fault)
    if len(chains) != target["chains"]:
        check.fail(f"{len(chains)} complete chains, target {target['chains']}")
    for index, (length, inversions) in sorted(chains.items()):
        if length > MAX_CHAIN:
            check.fail(f"chain {index} holds {length} flops, over {MAX_CHAIN}")
    off_chain = sorted(flops - on_chain)
    if off_chain:
        check.fail(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    lengths = ", ".join(f"{length}" for length, _ in (chains[index] for index in sorted(chains)))
    check.note(f"{len(flops)} scan flops, {len(chains)} chains of {lengths or 'none'}")
    return chains


def check_enables(check, design, lef, enable="scan_en"):
    components = design["components"]
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                driver[net] = ("PIN", pin)
            elif inst != "PIN" and pin in lef.get(components.get(inst, {}).get("master"), {}).get("outputs", ()):
                driver[net] = (inst, pin)
    net_of = {(inst, pin): net for net, connections in design["nets"].items() for inst, pin in connections}
    loose = []
    for name, component in components.items():
        if not component["master"].startswith("SDF"):
            continue
        net = net_of.get((name, "SE"))
        inversions = 0
        for _ in range(256):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                break
            buffer = components[source[0]]["master"]
            if not REPEATER.match(buffer):
                source = None
                break
            inversions += "INV" in buffer
            net = net_of.get((source[0], "A"))
        if source != ("PIN", enable) or inversions % 2:
            loose.append(name)
    if loose:
        check.fail(f"{len(loose)} scan flops whose SE is not driven from {enable} through buffers or inverter pairs, such as {loose[0]}")


# routing layer limit
def check_layers(check, level, design, settings):
    target = TARGETS[level]["max_layer"]
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting != target:
        check.fail(f"MAX_ROUTING_LAYER is {setting}, target {target}")
    limit = LAYERS.index(target)
    routed = design["wire_layers"]
    if not routed:
        check.note(f"MAX_ROUTING_LAYER {setting}; no signal wires yet")
        return
    above = [name for name, layers in routed.items()
             if any(layer in LAYERS and LAYERS.index(layer) > limit for layer in layers)]
    if above:
        check.fail(f"{len(above)} signal nets have wires above {target}, such as {above[0]}")
    if not above:
        check.note(f"{len(routed)} routed signal nets, none above {target}")


def check_vt(check, design, lef):
    cells = standard_cells(design, lef)
    if not cells:
        check.fail("no standard cells in the def")
        return
    slvt = sum(1 for component in cells.values() if component["master"].endswith("_SL"))
    share = slvt / len(cells)
    check.note(f"SLVT share {share:.1%} of {len(cells)} cells, limit {MAX_SLVT_SHARE:.0%}")
    if share > MAX_SLVT_SHARE:
        check.fail(f"SLVT share {share:.1%} is over {MAX_SLVT_SHARE:.0%}")


def check_settings(check, level, settings):
    if level != "tile":
        return
    script = ROOT / "flow" / "tile" / "floorplan.py"
    for option, key in (("utilization", "utilization"), ("aspect", "aspect")):
        value = script_default(script, option)
        if value is None or abs(value - TARGETS["tile"][key]) > 1e-9:
            check.fail(f"the tile's floorplan script sizes for {option} {value}, target {TARGETS['tile'][key]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--tile-def")
    args = parser.parse_args()

    check = Check()
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    unknown = sorted({c["master"] for c in design["components"].values()} - lef.keys())
    if unknown:
        check.fail(f"{len(unknown)} masters have no LEF, such as {unknown[0]}")
    else:
        tile_chains = {}
        if args.level == "top":
            if args.tile_def and pathlib.Path(args.tile_def).exists():
                tile_chains, _, _ = trace_chains(read_def(args.tile_def), lef, {})
            else:
                check.note("no tile def, so chains through the tiles are not followed")
        check_settings(check, args.level, settings)
        check_outline(check, args.level, design, lef, args.lef, args.netlist)
        check_halos(check, args.level, design, lef, settings)
        check_pins(check, args.level, design)
        check_macros(check, args.level, design, lef)
        check_scan(check, args.level, design, lef, settings, tile_chains)
        check_enables(check, design, lef)
        check_layers(check, args.level, design, settings)
        check_vt(check, design, lef)

    for note in check.notes:
        if note:
            print(f"  {note}")
    for fault in check.faults:
        print(f"FAIL {fault}")
    if check.faults:
        print(f"check-floorplan {args.level}: FAIL, {len(check.faults)} faults in {args.def_file}")
        sys.exit(1)
    print(f"check-floorplan {args.level}: PASS, {args.def_file}")


if __name__ == "__main__":
    main()
