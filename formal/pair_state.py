#!/usr/bin/env python3
# Initial state shared by the copies of a miter

import argparse
import json
import sys

FLIP_FLOPS = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$aldff", "$aldffe", "$dffsr", "$dffsre", "$anyinit",
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="miter")
parser.add_argument("--low", action="append", default=[])
arguments = parser.parse_args()

with open(arguments.source) as stream:
    design = json.load(stream)
module = design["modules"][arguments.top]
cells = module["cells"]
netnames = module["netnames"]


def fail(message):
    print(f"pair_state: {message}")
    sys.exit(1)


# Flip-flop bits of the gold copy are paired by name with those of the gate
# copy and assumed equal in the first step, so that both copies start from
# one arbitrary state. A pair is made only where both flip-flops are of one
# kind: where the mutant removes a reset, the gate copy's flip-flop starts
# free, while the gold copy's is held by its reset. Latches are left free,
# since the clock gates open them on the low clock phase before any edge.
# Bits that opt_merge has shared need no pair, and inputs named with --low
# are assumed low in the first step.

# Name every bit after the public wires that carry it
names = {}
for name, net in netnames.items():
    if name.startswith("$"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names.setdefault(bit, []).append((name, index))

# Collect the state bits and the kind of cell that holds each
state_bits = []
kind = {}
for name, cell in cells.items():
    if cell["type"] not in FLIP_FLOPS | LATCHES:
        continue
    for bit in cell["connections"]["Q"]:
        if isinstance(bit, int):
            state_bits.append(bit)
            kind[bit] = cell["type"]

# Pair each gold bit with the state bit of the same name in the gate copy
state_set = set(state_bits)
gold = []
gate = []
covered = set()
unpaired = []
left_free = set()
pairs = set()
free = 0
for bit in state_bits:
    for name, index in names.get(bit, []):
        if not name.startswith("gold."):
            continue
        twin_name = "gate." + name[len("gold."):]
        twin = netnames.get(twin_name, {"bits": []})["bits"]
        if index >= len(twin) or twin[index] not in state_set:
            if bit not in left_free:
                unpaired.append(f"{name}[{index}] has no state twin")
            left_free.add(bit)
            covered.add(bit)
            continue
        covered.update((bit, twin[index]))
        if twin[index] == bit:
            continue
        if kind[bit] in LATCHES:
            if bit not in left_free:
                free += 1
            left_free.add(bit)
            continue
        if kind[bit] != kind[twin[index]]:
            if bit not in left_free:
                unpaired.append(f"{name}[{index}] is {kind[bit]}, its twin {kind[twin[index]]}")
            left_free.add(bit)
            continue
        if (bit, twin[index]) not in pairs:
            pairs.add((bit, twin[index]))
            gold.append(bit)
            gate.append(twin[index])

# Every state bit of the gate copy must be paired or shared
for bit in state_bits:
    if bit in covered:
        continue
    labels = names.get(bit)
    if not labels:
        fail("a state bit carries no public name")
    for name, index in labels:
        if name.startswith("gate."):
            fail(f"{name}[{index}] has no twin")

# Add the initial-state assumption
next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


first = new_bit()
cells["pair_initstate"] = {
    "hide_name": 0, "type": "$initstate", "parameters": {}, "attributes": {},
    "port_directions": {"Y": "output"}, "connections": {"Y": [first]},
}
netnames["pair_first_cycle"] = {"hide_name": 0, "bits": [first], "attributes": {}}

left = list(gold)
right = list(gate)
for port in arguments.low:
    if port not in netnames:
        fail(f"no input {port}")
    bits = netnames[port]["bits"]
    left += bits
    right += ["0"] * len(bits)

if left:
    equal = new_bit()
    width = len(left)
    cells["pair_equal"] = {
        "hide_name": 0, "type": "$eq", "attributes": {},
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": left, "B": right, "Y": [equal]},
    }
    cells["pair_assume"] = {
        "hide_name": 0, "type": "$assume", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [equal], "EN": [first]},
    }
    netnames["pair_initial_equal"] = {"hide_name": 0, "bits": [equal], "attributes": {}}

with open(arguments.target, "w") as stream:
    json.dump(design, stream)

print(f"pair_state: {len(gold)} flip-flop bits paired, {free} latch bits free, {len(arguments.low)} inputs low at start")
for label in unpaired:
    print(f"pair_state: left free: {label}")
