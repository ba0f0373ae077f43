import argparse
import re
import sys

# band of the SRAM clock lead over the memory-port registers, from static timing of the layout of release 1.2.
# The upper ends are set by the tile's read-data budget of 30 ps (flat timing), which is tighter than the top's
# hold against the tile's views (171.9 ps at SS, 175.2 ps at FF).
SLOW_LEAD_MIN = 0.0  # hold at the SRAM inputs at SS sets no lower end above zero (-12.0 ps, SRAM 3 odd ce_in)
SLOW_LEAD_MAX = 154.0  # the read word reaches u_tile2 before its 30 ps budget above a 154.9 ps lead (SRAM 2 even)
FAST_LEAD_MIN = 30.0  # hold at the SRAM inputs at FF fails below a 29.9 ps lead (SRAM 3 odd ce_in)
FAST_LEAD_MAX = 156.0  # the read word reaches u_tile2 before its 30 ps budget above a 156.4 ps lead (SRAM 2 even)
BANDS = {"slow": (SLOW_LEAD_MIN, SLOW_LEAD_MAX), "fast": (FAST_LEAD_MIN, FAST_LEAD_MAX)}
PORTS = 8

CORNER = re.compile(r"(\w+): \d+ registers, mean [-\d.]+ ps, from [-\d.]+ to [-\d.]+ ps$")
SRAM = re.compile(r"SRAM (\d+) (even|odd)\s+clock\s+([-\d.]+) ps, memory-port registers\s+([-\d.]+) ps, "
                  r"lead\s+([-\d.]+) ps$")
TILE = re.compile(r"u_tile\d+ clock pin\s+[-\d.]+ ps, \+ insertion [-\d.]+ =\s+[-\d.]+ ps, against the mean\s+[-+\d.]+ ps$")
PORT_REGISTERS = re.compile(r"\d+ port registers, from [-+\d.]+ to [-+\d.]+ ps of the mean, at most [-\d.]+ ps away$")
SLEW = re.compile(r"worst register clock pin slew [-\d.]+ ps$")


def fail(message):
    print(f"FAIL: sram-lead, {message}")
    sys.exit(1)


def read_section(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if "== clock arrivals" not in lines:
        fail(f"no clock arrivals section in {path}")
    start = lines.index("== clock arrivals") + 1
    section = []
    for number, line in enumerate(lines[start:], start + 1):
        if line.startswith("== "):
            break
        section.append((number, line.strip()))
    return section


def parse(section):
    leads = {}
    corner = None
    for number, line in section:
        if not line or TILE.match(line) or PORT_REGISTERS.match(line) or SLEW.match(line):
            continue
        match = CORNER.match(line)
        if match:
            corner = match.group(1)
            leads.setdefault(corner, {})
            continue
        match = SRAM.match(line)
        if not match or corner is None:
            fail(f"line {number} does not parse: {line}")
        port, word = int(match.group(1)), match.group(2)
        clock, registers, lead = (float(value) for value in match.group(3, 4, 5))
        # the three figures are rounded apart, so they may disagree by a tenth either way
        if abs(registers - clock - lead) > 0.15:
            fail(f"line {number}: lead {lead} ps is not the registers' {registers} ps less the clock's {clock} ps")
        if (port, word) in leads[corner]:
            fail(f"line {number}: SRAM {port} {word} given twice at {corner}")
        leads[corner][(port, word)] = (lead, number)
    return leads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    leads = parse(read_section(args.report))
    expected = {(port, word) for port in range(PORTS) for word in ("even", "odd")}
    misses = []
    judged = 0
    for corner, (low, high) in BANDS.items():
        found = leads.get(corner)
        if not found:
            fail(f"no {corner} corner in the clock arrivals section")
        missing = sorted(expected - set(found))
        if missing:
            fail(f"{corner}: no lead for " + ", ".join(f"SRAM {port} {word}" for port, word in missing))
        values = [lead for lead, _ in found.values()]
        judged += len(values)
        print(f"{corner}: {len(values)} SRAM leads from {min(values):.1f} to {max(values):.1f} ps, "
              f"band {low:.0f} to {high:.0f} ps")
        for (port, word), (lead, number) in sorted(found.items()):
            if lead < low:
                misses.append(f"{corner} SRAM {port} {word} lead {lead:.1f} ps below {low:.0f} ps (line {number})")
            elif lead > high:
                misses.append(f"{corner} SRAM {port} {word} lead {lead:.1f} ps above {high:.0f} ps (line {number})")

    for miss in misses:
        print(miss)
    if misses:
        fail(f"{len(misses)} of {judged} SRAM leads outside the band in {args.report}")
    print(f"PASS: sram-lead, every SRAM leads its memory-port registers within the band at slow and fast ({args.report})")


if __name__ == "__main__":
    main()
