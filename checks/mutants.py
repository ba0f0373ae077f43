import argparse
import pathlib
import re
import sys


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"error: no {what} to change")
    return result


# one flop off its chain, and one read request pin on the south edge
def broken_def(text):
    text = replace_once(text, r"\( (\S+) SI \) ", "", "scan input connection")
    pin = re.search(r"^\s+- rd_addr_even\[0\] \+ NET.*?;", text, re.M | re.S)
    if not pin:
        sys.exit("error: no pin rd_addr_even[0]")
    moved = re.sub(r"(FIXED|PLACED) \( -?\d+ -?\d+ \)", r"\1 ( 20000 100 )", pin.group(0))
    return text[:pin.start()] + moved + text[pin.end():]


def gate_changed(text):
    return replace_once(text, r"^(\s*)AND2x2_ASAP7_75t_(\w+) ", r"\1OR2x2_ASAP7_75t_\2 ", "AND2x2")


def enable_low(text):
    start = re.search(r"^\s*SDFHx\d_ASAP7_75t_\w+ ", text, re.M)
    if not start:
        sys.exit("error: no scan flop")
    end = text.index(";", start.end())
    flop = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start.start():end])
    return text[:start.start()] + flop + text[end:]


def loose_sdc(text):
    text = "\n".join(line for line in text.splitlines() if not re.match(r"\s*set_output_delay.*-max", line))
    return text + "\nset_false_path -to [get_pins no_such_cell/D]\n"


def no_valid_reset(text):
    return replace_once(text, r"^\s*part_valid <= 1'b0;\n", "", "reset of part_valid")


MUTANTS = {
    "def": broken_def,
    "gate": gate_changed,
    "enable": enable_low,
    "sdc": loose_sdc,
    "reset": no_valid_reset,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(MUTANTS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    text = pathlib.Path(args.source).read_text()
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(MUTANTS[args.kind](text))


if __name__ == "__main__":
    main()
