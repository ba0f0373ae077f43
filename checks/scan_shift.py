import argparse
import pathlib
import re
import sys

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLAVOURS = ("R", "L", "SL")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
EXTRA_CYCLES = 256
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")


def identifiers(text):
    return re.sub(r"\\(\S+)\s", lambda match: match.group(1).replace("[", "<").replace("]", ">") + " ", text)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = identifiers(re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            for direction, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\])?\s*([^;]+);", body):
                for port in names.split(","):
                    ports[port.strip()] = (direction, width)
            instances = []
            for cell, inst, pins in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((\s*\..*?)\)\s*;", body, re.M | re.S):
                connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
                instances.append((cell, inst, connections))
            assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)
            modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    return modules


def port_bits(module, name):
    direction, width = module["ports"][name]
    if not width:
        return [name]
    high, low = map(int, re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width).groups())
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def expand(sub, connections):
    """Bit by bit connections of a submodule instance, from whole buses and concatenations."""
    bits = {}
    for pin, net in connections.items():
        if pin not in sub["ports"] or not sub["ports"][pin][1]:
            bits[pin] = net
            continue
        names = port_bits(sub, pin)
        if net.startswith("{"):
            items = [item.strip() for item in net.strip("{}").split(",")]
        else:
            items = [f"{net}[{index}]" for index in range(len(names) - 1, -1, -1)]
        for name, item in zip(reversed(names), items):
            bits[name] = item
    return bits


def trace(modules, top, known):
    """Length and inversions of each chain of a module, through the chains of its submodules."""
    module = modules[top]
    module["instances"] = [(cell, inst, expand(modules[cell], connections) if cell in modules else connections)
                           for cell, inst, connections in module["instances"]]
    sinks = {}
    for cell, inst, connections in module["instances"]:
        sub = modules.get(cell)
        for pin, net in connections.items():
            output = sub["ports"].get(pin.split("[")[0], ("",))[0] == "output" if sub else pin in CELL_OUTPUTS
            if not output:
                sinks.setdefault(net, []).append((cell, inst, pin))
    for target, source in module["assigns"]:
        sinks.setdefault(source, []).append(("assign", target, "A"))
    nets_of = {}
    for cell, inst, connections in module["instances"]:
        for pin, net in connections.items():
            nets_of[(inst, pin)] = net

    def follow(net, depth=0):
        reached = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            reached.append(("out", net, 0))
        for cell, inst, pin in sinks.get(net, ()):
            if cell == "assign":
                reached += follow(inst, depth + 1) if depth < 40 else []
            elif cell.startswith("SDF") and pin == "SI":
                reached.append(("flop", inst, 0))
            elif cell in modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                reached.append(("sub", (cell, inst, pin), 0))
            elif depth < 40 and REPEATER.match(cell) and pin == "A":
                output = nets_of.get((inst, "Y"))
                if output:
                    inverts = 1 if "INV" in cell else 0
                    reached += [(kind, item, count + inverts) for kind, item, count in follow(output, depth + 1)]
        return reached

    chains, faults = {}, []
    for port in port_bits(module, "scan_in"):
        index = int(port[8:-1])
        net, length, inversions, seen = port, 0, 0, set()
        while True:
            reached = follow(net)
            if len(reached) != 1:
                faults.append(f"{top} chain {index} {'ends' if not reached else 'forks'} after {length} flops")
                break
            kind, item, count = reached[0]
            inversions += count
            if kind == "out":
                if item != f"scan_out[{index}]":
                    faults.append(f"{top} chain {index} ends at {item}")
                chains[index] = (length, inversions)
                break
            if kind == "flop":
                if item in seen:
                    faults.append(f"{top} chain {index} loops at {item}")
                    break
                seen.add(item)
                length += 1
                inversions += 1
                net = nets_of.get((item, "QN"))
            else:
                cell, inst, pin = item
                sub_index = int(pin[8:-1])
                if (cell, sub_index) not in known:
                    faults.append(f"{top} chain {index} enters {inst}, whose chain {sub_index} is unknown")
                    break
                sub_length, sub_inversions = known[(cell, sub_index)]
                length += sub_length
                inversions += sub_inversions
                net = nets_of.get((inst, f"scan_out[{sub_index}]"))
            if net is None:
                faults.append(f"{top} chain {index} has an open output after {length} flops")
                break
    return chains, faults


def cell_models(cells_dir, own_models, out):
    files = []
    for name in KIT_FILES:
        text = (pathlib.Path(cells_dir) / name).read_text()
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for flavour in FLAVOURS:
            path = out / "cells" / f"{pathlib.Path(name).stem}_{flavour}.v"
            path.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(path)
    text = pathlib.Path(own_models).read_text()
    for flavour in FLAVOURS:
        path = out / "cells" / f"scan_cells_{flavour}.sv"
        path.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        files.append(path)
    return files


def bench(module, top, chains, seed):
    cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES
    count = len(chains)
    lengths = ", ".join(str(chains[index][0]) for index in range(count))
    inverts = ", ".join(str(chains[index][1] % 2) for index in range(count))
    connections = []
    for port, (direction, width) in module["ports"].items():
        if port in ("clk",):
            connections.append(f".{port}(clk)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif port == "rst_n" and direction == "input":
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    ports = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int unsigned state [CHAINS];

  {top} dut (
    {ports}
  );

  function automatic bit agrees(int chain, int length, bit invert);
    for (int t = length - 1; t < CYCLES; t++)
      if (seen[chain][t] != (sent[chain][t - length + 1] ^ invert)) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int failed = 0;
    for (int k = 0; k < CHAINS; k++) state[k] = 32'h9e3779b9 * (k + 1) + {seed};

    // shift
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] ^= state[k] << 13;
        state[k] ^= state[k] >> 17;
        state[k] ^= state[k] << 5;
        sent[k][t] = state[k][0];
        scan_in[k] = state[k][0];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) seen[k][t] = scan_out[k];
    end

    // compare
    for (int k = 0; k < CHAINS; k++) begin
      if (agrees(k, LENGTH[k], INVERT[k])) begin
        $display("SCAN chain %0d: %0d flops, %0s, %0d bits compared", k, LENGTH[k],
                 INVERT[k] ? "inverted" : "not inverted", CYCLES - LENGTH[k] + 1);
      end else begin
        int found = -1;
        bit found_invert = 1'b0;
        for (int length = 1; length <= CYCLES - {EXTRA_CYCLES // 2}; length++)
          for (int invert = 0; invert < 2; invert++)
            if (found < 0 && agrees(k, length, invert[0])) begin
              found = length;
              found_invert = invert[0];
            end
        $display("SCAN FAIL chain %0d: expected %0d flops %0s, shifted out as %0s", k, LENGTH[k],
                 INVERT[k] ? "inverted" : "not inverted",
                 found < 0 ? "no chain" : $sformatf("%0d flops %0s", found, found_invert ? "inverted" : "not inverted"));
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    missing = [path for path in args.netlist + args.model if not pathlib.Path(path).exists()]
    if missing:
        sys.exit(f"scan-shift: FAIL, missing {' '.join(missing)}")
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan-shift: FAIL, no module {args.top} in {' '.join(args.netlist)}")

    # chains of the submodules first, then of the top
    known, faults = {}, []
    for name in modules:
        if name != args.top and "scan_in" in modules[name]["ports"]:
            chains, found = trace(modules, name, {})
            faults += found
            known.update({(name, index): chain for index, chain in chains.items()})
    chains, found = trace(modules, args.top, known)
    faults += found
    expected = len(port_bits(modules[args.top], "scan_in"))
    if faults or len(chains) != expected:
        for fault in faults:
            print(f"SCAN FAIL {fault}")
        sys.exit(f"scan-shift: FAIL, {len(chains)} of {expected} chains traced in the netlist")

    out = pathlib.Path(args.out)
    (out / "cells").mkdir(parents=True, exist_ok=True)
    files = cell_models(args.cells, pathlib.Path(__file__).parent / "scan_cells.sv", out)
    (out / "scan_shift_tb.sv").write_text(bench(modules[args.top], args.top, chains, args.seed))
    listing = [str(path) for path in files] + args.model + args.netlist + [str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(listing) + "\n")
    for index, (length, inversions) in sorted(chains.items()):
        print(f"traced chain {index}: {length} flops, {inversions} inversions")


if __name__ == "__main__":
    main()
