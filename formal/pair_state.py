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
UNRESET = {"$dff", "$dffe"}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="miter")
parser.add_argument("--low", action="append", default=[])
parser.add_argument("--free-unreset", action="store_true")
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
# kind with one reset value: where the mutant removes a reset or changes its
# value, the gate copy's flip-flop starts free, while the gold copy's is
# held by its reset. A pair of different reset values would contradict the
# reset in the first step and prove the miter vacuously. Latches are left
# free, since the clock gates open them on the low clock phase before any
# edge. Bits that opt_merge has shared need no pair, and inputs named with
# --low are assumed low in the first step. With --free-unreset, flip-flops
# that have neither a reset nor an initial value are left free in both
# copies.

# Name every bit after the public wires that carry it
names = {}
for name, net in netnames.items():
    if name.startswith("$"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names.setdefault(bit, []).append((name, index))

# Find the bits that carry an initial value
initialized = set()
for net in netnames.values():
    if "init" in net["attributes"]:
        initialized.update(bit for bit in net["bits"] if isinstance(bit, int))

# Collect the state bits, the kind of cell that holds each and its reset value
state_bits = []
kind = {}
reset_value = {}
for name, cell in cells.items():
    if cell["type"] not in FLIP_FLOPS | LATCHES:
        continue
    for index, bit in enumerate(cell["connections"]["Q"]):
        if isinstance(bit, int):
            state_bits.append(bit)
            kind[bit] = cell["type"]
            reset_value[bit] = tuple(
                (parameter, str(cell["parameters"][parameter])[::-1][index])
                for parameter in ("ARST_VALUE", "SRST_VALUE")
                if parameter in cell["parameters"]
            ) + tuple(
                (port, cell["connections"][port][index])
                for port in ("AD",)
                if port in cell["connections"]
            )

# Pair each gold bit with the state bit of the same name in the gate copy
state_set = set(state_bits)
gold = []
gate = []
covered = set()
unpaired = []
left_free = set()
pairs = set()
free = 0
unreset_free = 0


def unreset(bit):
    return kind[bit] in UNRESET and bit not in initialized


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
        if arguments.free_unreset and (unreset(bit) or unreset(twin[index])):
            if bit not in left_free:
                unreset_free += 1
            left_free.add(bit)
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
        if reset_value[bit] != reset_value[twin[index]]:
            if bit not in left_free:
                unpaired.append(f"{name}[{index}] resets to {reset_value[bit]}, its twin to {reset_value[twin[index]]}")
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
if arguments.free_unreset:
    print(f"pair_state: {unreset_free} unreset flip-flop bits free in each copy")
for label in unpaired:
    print(f"pair_state: left free: {label}")
