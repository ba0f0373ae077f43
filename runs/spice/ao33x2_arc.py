#!/usr/bin/env python3
"""Transistor-level delay of the kit's AO33x2 (RVT) from a falling B2 to a falling Y at SS."""
import argparse
import os
import re
import subprocess
import sys

SUPPLY = 0.63
TEMPERATURE = 100
# every sensitizing state of A1 to A3 with B1 and B3 high, as the kit's arcs are conditioned;
# A1 shares its net with B1 on the slice, so only the first three occur there
STATES = [("A1 !A2 !A3", (1, 0, 0)), ("A1 A2 !A3", (1, 1, 0)), ("A1 !A2 A3", (1, 0, 1)),
          ("!A1 !A2 !A3", (0, 0, 0)), ("!A1 A2 A3", (0, 1, 1))]


def cell_copy(netlist, cell, out):
    """The cell's subcircuit with its transistors named for the compact model's devices."""
    # the cell and its extracted parasitic subcircuits (PM_CELL%NET)
    text = open(netlist).read()
    found = re.findall(r"^\.subckt (?:PM_)?%s[\s%%].*?^\.ends" % re.escape(cell), text, re.S | re.M | re.I)
    if not any(block.lower().startswith(f".subckt {cell.lower()} ") for block in found):
        sys.exit(f"FAIL: no subcircuit {cell} in {netlist}")
    # the compact model takes fins, not a width
    lines = [re.sub(r"\s[Ww]=\S+", "", "N" + line) if re.match(r"M\w*\s", line) else line
             for line in "\n".join(found).splitlines()]
    open(out, "w").write("\n".join(lines) + "\n")


def deck(args, name, levels, path):
    ramp = args.slew / 0.8
    start = 50.0
    a1, a2, a3 = (SUPPLY * level for level in levels)
    open(path, "w").write(f"""AO33x2 B2 fall to Y, {name}, slew {args.slew} ps, load {args.load} fF
.include {args.models}
.include {args.cell}
.temp {TEMPERATURE}
VDD VDD 0 {SUPPLY}
VSS VSS 0 0
VA1 A1 0 {a1}
VA2 A2 0 {a2}
VA3 A3 0 {a3}
VB1 B1 0 {SUPPLY}
VB3 B3 0 {SUPPLY}
VB2 B2 0 PWL(0 {SUPPLY} {start}p {SUPPLY} {start + ramp}p 0)
X1 VSS VDD A3 A2 A1 B1 B2 B3 Y AO33x2_ASAP7_75t_R
CL Y 0 {args.load}f
.tran 0.05p 400p
.measure tran delay TRIG v(B2) VAL={SUPPLY / 2} FALL=1 TARG v(Y) VAL={SUPPLY / 2} FALL=1
.measure tran slew TRIG v(Y) VAL={SUPPLY * 0.9} FALL=1 TARG v(Y) VAL={SUPPLY * 0.1} FALL=1
.end
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slew", type=float, default=35.8)
    parser.add_argument("--load", type=float, default=0.53)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    args.models = os.path.join(kit, "models", "ngspice", "7nm_SS.pm")
    args.cell = os.path.join(args.work, "ao33x2.sp")
    cell_copy(os.path.join(kit, "netlist", "asap7sc7p5t_28_R.sp"), "AO33x2_ASAP7_75t_R", args.cell)
    # the compact model is loaded from the deck's own folder
    open(os.path.join(args.work, ".spiceinit"), "w").write(
        f"osdi {os.path.join(kit, 'models', 'osdi', 'bsimcmg.osdi')}\n")
    for name, levels in STATES:
        path = os.path.join(args.work, name.replace("!", "n").replace(" ", "_") + ".sp")
        deck(args, name, levels, path)
        run = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=args.work,
                             capture_output=True, text=True, timeout=600)
        values = dict(re.findall(r"^(delay|slew)\s*=\s*([-0-9.eE+]+)", run.stdout, re.M))
        if run.returncode or len(values) != 2:
            sys.exit(f"FAIL: ngspice on {path}, exit {run.returncode}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        print(f"{name:12s} delay {float(values['delay']) * 1e12:7.2f} ps  Y slew {float(values['slew']) * 1e12:7.2f} ps")


if __name__ == "__main__":
    main()
