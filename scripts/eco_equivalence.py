# ==============================================================================
# eco_equivalence.py
# Patched database netlist against the patched synthesis
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "cta_tile"))

from eco_forward_cones import (Netlist, boundary_key, endpoints, gate_names, is_output, kind,  # noqa: E402
                               pair_unnamed, INVERTER_PREFIXES)

# ------------------------------------------------------------------------------
# Clock of each register
# ------------------------------------------------------------------------------

# The clock gate or port that clocks a register, through the clock tree's
# buffers and inverters
def clock_source(netlist, gates, register):
    net = netlist.cells[register][1]["CLK"]
    while True:
        if net not in netlist.driver:
            return ("undriven", net)
        cell, pin = netlist.driver[net]
        if cell == "port":
            return ("port", pin)
        master = netlist.cells[cell][0]
        if kind(master) == "gate":
            return ("gate", gates[cell])
        if kind(master) == "buffer" or master.startswith(INVERTER_PREFIXES):
            net = next(iter(netlist.inputs(cell).values()))
            continue
        return ("logic", cell)


# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------

# The logic of a netlist between its boundaries, as a module whose inputs are
# the boundaries and whose outputs are the endpoints
def logic_module(name, tag, netlist, gates, outputs, inputs):
    wires = {}
    cells = []
    stack = list(outputs.values())
    while stack:
        net = stack.pop()
        if net in wires or net.startswith("1'b"):
            continue
        key = boundary_key(netlist, net, gates)
        if key is not None:
            wires[net] = f"b_{inputs.setdefault(key, len(inputs))}"
            continue
        wires[net] = f"{tag}_{len(wires)}"
        cell, _ = netlist.driver[net]
        cells.append(cell)
        stack.extend(netlist.inputs(cell).values())

    def wire(net):
        return net if net.startswith("1'b") else wires[net]

    body = []
    for text in wires.values():
        if not text.startswith("b_"):
            body.append(f"  wire {text};")
    for cell in sorted(set(cells)):
        master, pins = netlist.cells[cell]
        role = kind(master)
        if role in ("one", "zero"):
            output = next(value for port, value in pins.items() if is_output(port))
            body.append(f"  assign {wire(output)} = 1'b{1 if role == 'one' else 0};")
            continue
        if master == "assign":
            body.append(f"  assign {wire(pins['Y'])} = {wire(pins['A'])};")
            continue
        connections = ", ".join(f".{port}({wire(value)})" for port, value in sorted(pins.items())
                                if not is_output(port) or value in wires)
        body.append(f"  {master} {tag}_cell_{len(body)} ({connections});")
    # Two inversions keep an endpoint apart from its net, which the proof
    # would otherwise take as one signal in both netlists.
    for port, net in sorted(outputs.items()):
        body.append(f"  assign {port} = ~(~{wire(net)});")
    return name, body


def main():
    parser = argparse.ArgumentParser(description="equivalence of the patched database with the patched synthesis")
    parser.add_argument("--gold", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--gate", required=True, help="netlist written from the patched database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--folder", required=True, help="folder for the proof's files")
    parser.add_argument("--failed", help="file for the endpoints not proven, one a line")
    parser.add_argument("--yosys", default="yosys")
    options = parser.parse_args()

    gold = Netlist(options.gold)
    gate = Netlist(options.gate)
    pair_unnamed(gate, gold)
    gold_gates = gate_names(gold)
    gate_gates = gate_names(gate)
    failures = []

    # Registers by name, each on the same clock
    def registers(netlist):
        return {cell for cell, (master, _) in netlist.cells.items() if kind(master) == "register"}
    missing = registers(gold) ^ registers(gate)
    if missing:
        failures.append(f"{len(missing)} registers in one netlist only, e.g. {sorted(missing)[:3]}")
    clocks = [cell for cell in registers(gold) & registers(gate)
              if clock_source(gold, gold_gates, cell) != clock_source(gate, gate_gates, cell)]
    if clocks:
        failures.append(f"{len(clocks)} registers on another clock, e.g. {sorted(clocks)[:3]}")

    gold_ends = endpoints(gold, gold_gates)
    gate_ends = endpoints(gate, gate_gates)
    if set(gold_ends) != set(gate_ends):
        failures.append(f"endpoints differ, e.g. {sorted(set(gold_ends) ^ set(gate_ends))[:3]}")
    keys = sorted(set(gold_ends) & set(gate_ends))

    # Every endpoint as a function of registers, SRAM outputs, clock gates
    # and input ports, proved by Yosys on the kit's cell functions
    os.makedirs(options.folder, exist_ok=True)
    inputs = {}
    modules = [logic_module("gold_logic", "g", gold, gold_gates,
                            {f"e_{index}": gold_ends[key] for index, key in enumerate(keys)}, inputs),
               logic_module("gate_logic", "n", gate, gate_gates,
                            {f"e_{index}": gate_ends[key] for index, key in enumerate(keys)}, inputs)]
    ports = [f"b_{index}" for index in range(len(inputs))] + [f"e_{index}" for index in range(len(keys))]
    with open(f"{options.folder}/miter.v", "w") as out:
        for name, body in modules:
            out.write(f"module {name} ({', '.join(ports)});\n")
            for index in range(len(inputs)):
                out.write(f"  input b_{index};\n")
            for index in range(len(keys)):
                out.write(f"  output e_{index};\n")
            out.write("\n".join(body) + "\nendmodule\n\n")
    with open(f"{options.folder}/endpoints.txt", "w") as out:
        for index, key in enumerate(keys):
            out.write(f"e_{index} {' '.join(key)}\n")
    script = [f"read_liberty -ignore_miss_func {path}" for path in options.liberty] + [
        f"read_verilog {options.folder}/miter.v",
        "flatten",
        "equiv_make gold_logic gate_logic equivalence",
        "hierarchy -top equivalence",
        "equiv_struct",
        "equiv_simple",
        "equiv_induct",
        f"tee -o {options.folder}/status.txt equiv_status",
    ]
    with open(f"{options.folder}/prove.ys", "w") as out:
        out.write("\n".join(script) + "\n")
    unproven = []
    result = subprocess.run([options.yosys, "-q", "-l", f"{options.folder}/prove.log", "-s",
                             f"{options.folder}/prove.ys"])
    if result.returncode != 0:
        failures.append(f"yosys stopped with code {result.returncode}")
    else:
        status = open(f"{options.folder}/status.txt").read()
        unproven = sorted(set(re.findall(r"Unproven \$equiv .*?: \\(e_\d+)_gold ", status)),
                          key=lambda name: int(name[2:]))
        found = re.search(r"Found (\d+) \$equiv cells", status)
        if not found:
            failures.append("no equivalence result in the Yosys log")
        elif unproven:
            names = {f"e_{index}": " ".join(key) for index, key in enumerate(keys)}
            failures.append(f"{len(unproven)} endpoints not proven, e.g. {[names[name] for name in unproven[:3]]}")
        if options.failed:
            with open(options.failed, "w") as out:
                for name in unproven:
                    out.write(f"{' '.join(keys[int(name[2:])])}\n")

    print(f"eco equivalence: {len(keys)} endpoints, {len(registers(gold))} registers, "
          f"{len(inputs)} boundary inputs")
    if failures:
        for failure in failures:
            print(f"eco equivalence: FAIL: {failure}")
        sys.exit(1)
    print("eco equivalence: PASS")


if __name__ == "__main__":
    main()
