#!/usr/bin/env python3
"""Power breakdown by unit and register group, with clock-gate enable rates."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"power breakdown: FAIL: {message}")
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            # The annotation loop after the values is not data
            if line.startswith("set \"::so::activity"):
                fail(f"unparsed activity line: {line[:80]}")
            continue
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def register_group(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_of(instance):
    match = re.match(r"(g_cone|g_lane)\[(\d+)\]\.(\w+)", instance)
    if match:
        kind = {"g_cone": "cone", "g_lane": "lane"}[match.group(1)]
        return f"{kind} {match.group(2)} {match.group(3)}"
    return instance.split(".")[0] if "." in instance else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of a power run")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    run = Path(args.run)
    for part in ["report.json", "power/instances.tsv", "power/clocks.log", "activity/activity.tcl"]:
        if not (run / part).is_file():
            fail(f"missing {run / part}")

    # Read sign-off's figures, instances and clock-group cells
    figures = json.loads((run / "report.json").read_text()).get("figures", {})
    for key in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]:
        if key not in figures:
            fail(f"report has no {key}")
    groups = {}
    for line in (run / "power/clocks.log").read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[2]] = words[1]
    instances = []
    with open(run / "power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("instances.tsv has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            instances.append((fields[0], fields[1], float(fields[-1]) * 1e3))
    activity = read_activity(run / "activity/activity.tcl")

    print("## Groups (sign-off figures, mW)")
    for key in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "leakage_power_mw"]:
        print(f"{key:28s} {figures.get(key, float('nan')):8.3f}")

    # Sum by unit and by register group
    units = collections.Counter()
    unit_count = collections.Counter()
    registers = collections.Counter()
    register_count = collections.Counter()
    tree = collections.Counter()
    tree_count = collections.Counter()
    for name, cell, milliwatts in instances:
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            continue
        if cell.startswith("RM_IHPSG13"):
            key = "SRAM macros"
        elif groups.get(name) == "clock":
            kind = "clock gates" if "lgcp" in cell else ("balancing loads" if name.startswith("clkload") else "clock buffers")
            tree[(kind, cell)] += milliwatts
            tree_count[(kind, cell)] += 1
            key = "clock tree (" + kind + ")"
        elif groups.get(name) == "sequential":
            registers[register_group(name)] += milliwatts
            register_count[register_group(name)] += 1
            key = unit_of(name) or "other registers"
        else:
            key = "logic and repair buffers (not named by unit)"
        units[key] += milliwatts
        unit_count[key] += 1
    total = sum(units.values())
    print(f"\n## Units (instances.tsv, {total:.3f} mW in all)")
    for key, milliwatts in units.most_common(args.top):
        print(f"{key:48s} {unit_count[key]:6d} cells {milliwatts:8.3f} mW")
    print("\n## Register groups (all cones or lanes together)")
    for key, milliwatts in registers.most_common(args.top):
        print(f"{key:56s} {register_count[key]:5d} {milliwatts:8.3f} mW")
    print("\n## Clock tree cells")
    for key, milliwatts in tree.most_common():
        print(f"{key[0]:18s} {key[1]:20s} {tree_count[key]:5d} {milliwatts:8.3f} mW")

    # Enable rates of the clock gates
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail("no clk activity")
    clock_toggles = activity["clk"][0]
    print("\n## Clock gates: enable rate (gated clock edges per clk edge)")
    gates = sorted(name[:-5] for name in activity if name.endswith(".GCLK"))
    if not gates:
        fail("no clock gate in the activity")
    for gate in gates:
        toggles = activity[gate + ".GCLK"][0]
        source = activity.get(gate + ".CLK", (clock_toggles, 0))[0]
        if source <= 0:
            print(f"{gate:56s} clock stopped")
            continue
        print(f"{gate:56s} {toggles / source:7.2%}")

    # Enable rates of candidate groups from their registered events
    # An enable a | a_delayed is true in a cycle with the event or just after
    # it, which is the duty plus the falling edges per cycle.
    print("\n## Candidate enables (event or the cycle after it)")
    cycles_per_second = clock_toggles / 2
    for pattern in [r".*xb_hit\$_DFF_P_\.Q$", r".*jet_count_unit\.counted\$.*\.Q$"]:
        for name in sorted(n for n in activity if re.match(pattern, n)):
            toggles, duty = activity[name]
            rate = duty + toggles / 2 / cycles_per_second
            print(f"{name[:-2]:56s} event {duty:7.2%}  event or next {rate:7.2%}")


if __name__ == "__main__":
    main()
