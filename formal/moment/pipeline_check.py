#!/usr/bin/env python3
"""Structure of the moment unit pipeline, read from a Yosys JSON netlist."""

import json
import sys

REGISTERS = {"$dff"}
CONTROL_REGISTERS = {"$aldff", "$adff"}
GATE = "sg13g2_slgcp_1"
STAGES = 5

# Register-file bits that the frame register takes in with each word, and
# the frame word bits that each of them reaches
SIDE_INPUTS = {"jet_mask": {39}}


def load(path):
    design = json.load(open(path))
    module = design["modules"]["djc_moment"]
    return module


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "output" or port == "Q":
                for bit in bits:
                    driven[bit] = (name, port)
    inputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                inputs[bit] = name
    return driven, inputs


def sources(module, driven, inputs, bits):
    """Registers and input ports that reach the given bits through logic."""
    found = set()
    seen = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in inputs:
            found.add(("input", inputs[bit]))
            continue
        if bit not in driven:
            raise SystemExit(f"undriven bit {bit}")
        name, port = driven[bit]
        cell = module["cells"][name]
        if cell["type"] in REGISTERS | CONTROL_REGISTERS or cell["type"] == GATE:
            found.add(("register", name))
            continue
        directions = cell.get("port_directions", {})
        for other, other_bits in cell["connections"].items():
            if directions.get(other, "input") == "input" and other != "Q":
                stack.extend(b for b in other_bits if isinstance(b, int))
    return found


def main():
    module = load(sys.argv[1])
    driven, inputs = drivers(module)
    cells = module["cells"]
    problems = []

    # Find the gate and the registers on its clock
    gates = [name for name, cell in cells.items() if cell["type"] == GATE]
    if len(gates) != 1:
        raise SystemExit(f"expected one clock gate, found {len(gates)}")
    gate = cells[gates[0]]
    gated_clock = gate["connections"]["GCLK"]
    data = {name for name, cell in cells.items() if cell["type"] in REGISTERS}
    control = {name for name, cell in cells.items() if cell["type"] in CONTROL_REGISTERS}
    storage = ("$dff", "$sdff", "$adff", "$aldff", "$dlatch", "$ff", "$mem")
    unknown = {cell["type"] for cell in cells.values() if cell["type"].startswith(storage)} - REGISTERS - CONTROL_REGISTERS
    if unknown:
        problems.append(f"unexpected storage cells {sorted(unknown)}")
    for name in sorted(data):
        if cells[name]["connections"]["CLK"] != gated_clock:
            problems.append(f"{name} is not on the gated clock")
        if cells[name]["parameters"].get("CLK_POLARITY", "1")[-1] != "1":
            problems.append(f"{name} is not rising-edge")

    # Give each data register its stage
    stage = {}
    pending = set(data)
    while pending:
        progress = False
        for name in sorted(pending):
            reach = sources(module, driven, inputs, cells[name]["connections"]["D"])
            registers = {item for kind, item in reach if kind == "register"}
            ports = {item for kind, item in reach if kind == "input"}
            if registers - data:
                problems.append(f"{name} is fed by control register or gate {sorted(registers - data)}")
            if registers and ports:
                problems.append(f"{name} mixes inputs {sorted(ports)} and registers")
            if not registers:
                stage[name] = 1
            elif registers <= set(stage):
                depths = {stage[item] for item in registers}
                if len(depths) != 1:
                    problems.append(f"{name} is fed by stages {sorted(depths)}")
                stage[name] = max(depths) + 1
            else:
                continue
            pending.discard(name)
            progress = True
        if not progress:
            problems.append(f"feedback among {sorted(pending)}")
            break

    # Check the frame word
    word = module["netnames"]["frame_word"]["bits"]
    reach = sources(module, driven, inputs, word)
    registers = {item for kind, item in reach if kind == "register"}
    if not registers <= data or {stage.get(item) for item in registers} != {STAGES}:
        problems.append("frame word is not read from the last stage alone")

    # Hold each input of the frame word to its own bits
    read_by = {}
    for index, bit in enumerate(word):
        for kind, item in sources(module, driven, inputs, [bit]):
            if kind == "input":
                read_by.setdefault(item, set()).add(index)
    for port, bits in sorted(read_by.items()):
        if port not in SIDE_INPUTS:
            problems.append(f"frame word reads input {port}")
        elif bits != SIDE_INPUTS[port]:
            problems.append(f"{port} reaches frame word bits {sorted(bits)}")
    for port in sorted(set(SIDE_INPUTS) - set(read_by)):
        problems.append(f"{port} reaches no frame word bit")

    # Check that no data reaches the valid chain, masks and gate
    allowed = {"in_valid", "in_start", "rst_n", "scan_en", "clk"}
    for name in sorted(control):
        if "frame_data_out" in name:
            continue
        connections = cells[name]["connections"]
        reach = sources(module, driven, inputs, connections["D"] + connections.get("AD", []) + connections.get("ALOAD", []))
        for kind, item in reach:
            if (kind == "input" and item not in allowed) or (kind == "register" and item not in control):
                problems.append(f"{name} depends on {item}")
    reach = sources(module, driven, inputs, gate["connections"]["GATE"] + gate["connections"]["SCE"] + gate["connections"]["CLK"])
    for kind, item in reach:
        if (kind == "input" and item not in allowed) or (kind == "register" and item not in control):
            problems.append(f"clock gate depends on {item}")

    # Check the frame output register
    output = [name for name in control if "frame_data_out" in name]
    if len(output) != 1:
        problems.append("frame output register not found")
    else:
        reach = sources(module, driven, inputs, cells[output[0]]["connections"]["D"])
        extra = {item for kind, item in reach if (kind == "input" and item not in SIDE_INPUTS) or (kind == "register" and item not in data and item not in control)}
        if extra:
            problems.append(f"frame output register reads {sorted(extra)}")

    counts = [sum(1 for value in stage.values() if value == depth) for depth in range(1, STAGES + 1)]
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL {sys.argv[1]}")
        return 1
    print(f"PASS {len(data)} registers in stages of {counts}, one gated clock, control free of data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
