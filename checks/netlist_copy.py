import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--drop-master", action="append", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    if "module " not in text:
        sys.exit(f"error: {args.netlist} holds no module")

    for port in args.drop_port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"error: output {port} declared {count} times")
        header = text.index("(", text.index("module "))
        end = text.index(");", header)
        names = [name.strip() for name in text[header + 1:end].split(",")]
        if port not in names:
            sys.exit(f"error: {port} is not in the port list")
        names.remove(port)
        text = text[:header + 1] + ",\n    ".join(names) + text[end:]

    dropped = 0
    for master in args.drop_master:
        instance = re.compile(rf"^\s*{master}\s+\S+\s*\([^;]*\);\s*\n|^\s*{master}\s+\S+\s*;\s*\n", re.M)
        text, count = instance.subn("", text)
        dropped += count

    open(args.output, "w").write(text)
    print(f"{args.output}: {len(args.drop_port)} ports made internal, {dropped} instances dropped")


if __name__ == "__main__":
    main()
