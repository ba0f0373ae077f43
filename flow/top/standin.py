import argparse
import pathlib

WIDTH = 45.036
HEIGHT = 136.08

M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
PIN_HALF = 0.012
PIN_DEPTH = 0.192

STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4

# south edge, west to east in R0
SOUTH_PINS = [
    ("clk", "input", 1),
    ("rst_n", "input", 1),
    ("tile_id", "input", 3),
    ("seq_run", "input", 1),
    ("seq_start", "input", 1),
    ("seq_block", "input", 4),
    ("seq_apply", "input", 1),
    ("ring_in_valid", "input", 1),
    ("ring_in_data", "input", 32),
    ("scan_en", "input", 1),
    ("scan_in", "input", 4),
    ("scan_out", "output", 4),
    ("part_valid", "output", 1),
    ("part_data", "output", 120),
    ("ring_out_valid", "output", 1),
    ("ring_out_data", "output", 32),
]

WEST_PINS = [
    ("rd_enable", "output", 1),
    ("rd_addr_even", "output", 6),
    ("rd_addr_odd", "output", 6),
    ("rd_data_even", "input", 256),
    ("rd_data_odd", "input", 256),
]


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def west_tracks():
    # read data meets at the middle, even word above, so a stacked pair can face it
    middle = round((HEIGHT / 2 - M4_OFFSET) / M4_PITCH)
    tracks = {}
    for index in range(256):
        tracks[f"rd_data_even[{index}]"] = middle + 2 + index
        tracks[f"rd_data_odd[{index}]"] = middle - 1 - index
    # address pins face the memory-port registers in the pockets
    for index in range(6):
        tracks[f"rd_addr_even[{index}]"] = middle + 300 + 2 * index
        tracks[f"rd_addr_odd[{index}]"] = middle - 300 - 2 * index
    tracks["rd_enable"] = middle + 320
    return tracks


def south_tracks():
    names = [bit for name, _, width in SOUTH_PINS for bit in bits(name, width)]
    first = round((2.0 - M5_OFFSET) / M5_PITCH)
    return {name: first + 4 * index for index, name in enumerate(names)}


def write_lef(path):
    directions = {}
    for name, direction, width in SOUTH_PINS + WEST_PINS:
        for bit in bits(name, width):
            directions[bit] = direction
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO grebe_tile",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    def pin(bit, layer, rect, use="SIGNAL"):
        lines.extend([
            f"  PIN {bit}",
            f"    DIRECTION {directions[bit].upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
            "    END",
            f"  END {bit}",
        ])

    for bit, track in west_tracks().items():
        y = M4_OFFSET + track * M4_PITCH
        pin(bit, "M4", (0, y - PIN_HALF, PIN_DEPTH, y + PIN_HALF))
    for bit, track in south_tracks().items():
        x = M5_OFFSET + track * M5_PITCH
        pin(bit, "M5", (x - PIN_HALF, 0, x + PIN_HALF, PIN_DEPTH))

    # supply straps across the tile on M6
    for net, use, start in (("VDD", "POWER", 1.35), ("VSS", "GROUND", 4.05)):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"])
        y = start
        while y + STRAP_WIDTH < HEIGHT - 1.0:
            lines.append(f"        RECT 0.500 {y:.3f} {WIDTH - 0.5:.3f} {y + STRAP_WIDTH:.3f} ;")
            y += STRAP_PITCH
        lines.extend(["    END", f"  END {net}"])

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT {PIN_DEPTH + 0.1:.3f} {PIN_DEPTH + 0.1:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines.extend(["  END", "END grebe_tile", "END LIBRARY", ""])
    pathlib.Path(path).write_text("\n".join(lines))


def write_liberty(path, corner):
    # slow figures at SS; the fast view divides them
    scale = 1.0 if corner == "slow" else 0.55
    setup, hold, clock_to_output = 35 * scale, 8 * scale, 70 * scale
    read_setup = 45 * scale
    lines = [
        f"library (grebe_tile_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  leakage_power_unit : "1pW" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        "  nom_process : 1 ;",
        f"  nom_voltage : {0.63 if corner == 'slow' else 0.77} ;",
        f"  nom_temperature : {100 if corner == 'slow' else 25} ;",
        "  default_max_transition : 320 ;",
        f"  voltage_map (VDD, {0.63 if corner == 'slow' else 0.77}) ;",
        "  voltage_map (VSS, 0) ;",
    ]
    widths = sorted({width for _, _, width in SOUTH_PINS + WEST_PINS if width > 1})
    for width in widths:
        lines.extend([
            f"  type (bus{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ])
    lines.extend([
        "  cell (grebe_tile) {",
        f"    area : {WIDTH * HEIGHT:.2f} ;",
        "    is_macro_cell : true ;",
        "    dont_touch : true ;",
        "    dont_use : true ;",
    ])

    def body(name, direction):
        if name == "clk":
            return ["      direction : input ;", "      clock : true ;", "      capacitance : 20 ;"]
        if direction == "input":
            margin = read_setup if name.startswith("rd_data") else setup
            return [
                "      direction : input ;",
                "      capacitance : 0.6 ;",
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : setup_rising ;",
                f"        rise_constraint (scalar) {{ values (\"{margin:.1f}\") ; }}",
                f"        fall_constraint (scalar) {{ values (\"{margin:.1f}\") ; }}",
                "      }",
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : hold_rising ;",
                f"        rise_constraint (scalar) {{ values (\"{hold:.1f}\") ; }}",
                f"        fall_constraint (scalar) {{ values (\"{hold:.1f}\") ; }}",
                "      }",
            ]
        return [
            "      direction : output ;",
            "      max_capacitance : 40 ;",
            "      timing () {",
            '        related_pin : "clk" ;',
            "        timing_type : rising_edge ;",
            f"        cell_rise (scalar) {{ values (\"{clock_to_output:.1f}\") ; }}",
            f"        cell_fall (scalar) {{ values (\"{clock_to_output:.1f}\") ; }}",
            f"        rise_transition (scalar) {{ values (\"{20 * scale:.1f}\") ; }}",
            f"        fall_transition (scalar) {{ values (\"{20 * scale:.1f}\") ; }}",
            "      }",
        ]

    for name, direction, width in SOUTH_PINS + WEST_PINS:
        if width == 1:
            lines.append(f"    pin ({name}) {{")
        else:
            lines.extend([f"    bus ({name}) {{", f"      bus_type : bus{width} ;"])
        lines.extend(body(name, direction))
        lines.append("    }")
    lines.extend(["    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }",
                  "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"])
    lines.extend(["  }", "}", ""])
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    folder = pathlib.Path(parser.parse_args().folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_lef(folder / "grebe_tile.lef")
    write_liberty(folder / "grebe_tile_slow.lib", "slow")
    write_liberty(folder / "grebe_tile_fast.lib", "fast")


if __name__ == "__main__":
    main()
