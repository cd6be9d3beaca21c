#!/usr/bin/env python3
"""Antenna check on the final GDS, with the SRAMs' own gates and wires

Sign-off's antenna check and the router's check_antennas read the cells'
and macros' abstracts, which give the SRAM pins gate and metal areas far
from the layout's. This check runs the kit's KLayout antenna deck on the
final GDS, where the gates and wires inside each macro are drawn, in a
stricter copy made at run time. The kit's deck takes a gate as protected
wherever its net holds more than 0.16 um2 of diffusion, however high the
metal that joins it; the copy counts each layer's metal only until a
diode or driver is joined on that layer or below, as the process sees it
while it etches the layers in turn. The copy is written to the output
folder, never to the repository, and is made by four substitutions in the
kit's deck, each of which must match exactly once.

The kit's limit for the cumulative metal ratio is 200. A gate above 200 is
listed; the check fails on a ratio above 220 (the 10% that may stand on
this deck's measure) and on any marker of another rule.

Usage: check_antenna_gds.py GDS TOPCELL OUTPUT_DIR [ODB]

With ODB, the final database, each marker is named by the instance that
holds it. The run fails if klayout is missing, the deck can't be copied,
the run fails or times out, or the report has a marker or value that this
script does not read.
"""

import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

LIMIT = 200.0
ALLOWANCE = 220.0
TIMEOUT_S = int(os.environ.get("ANTENNA_TIMEOUT_S", "7200"))
THREADS = os.environ.get("THREADS", "8")

# The cumulative ratio that each metal rule compares with the limit
RATIO_OF = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}
LAYER_ORDER = list(RATIO_OF)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, output):
    """Write the stricter copy of the kit's antenna deck"""
    text = open(kit_deck).read()
    deck_dir = os.path.dirname(kit_deck)
    edits = [
        # No gate counts as protected as a whole
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # Each layer's ratio is read with the diodes joined so far ...
        (r"\{ var =>", '{ "d" => diode, var =>'),
        # ... and is zero once one is joined
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
        # The deck's own folder, for its rule values
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda _match, literal=replacement: literal, text)
        if count != 1:
            fail(f"the kit's antenna deck {kit_deck} matched '{pattern}' {count} times, not once; "
                 "the stricter copy can't be made")
    with open(output, "w") as channel:
        channel.write(text)


def read_report(path):
    """Markers of the report as (category, polygon, values)"""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        fail(f"the report {path} has no items or categories section")
    names = [c.findtext("name") for c in categories.iter("category")]
    if not any(name.startswith("Ant.b_") for name in names):
        fail(f"the report {path} has no Ant.b rule; the deck did not run its metal rules")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                fail(f"unread value '{text}' in a marker of {category}")
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail(f"a marker of {category} has no polygon")
        markers.append((category, polygon, values))
    return names, markers


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def owners(odb, points, output_dir):
    """The instance that holds each point, read from the final database"""
    if not points:
        return {}
    point_file = os.path.join(output_dir, "marker_points.txt")
    owner_file = os.path.join(output_dir, "marker_owners.txt")
    with open(point_file, "w") as channel:
        for x, y in points:
            channel.write(f"{x} {y}\n")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_owners.tcl")
    env = dict(os.environ, DATABASE=odb, POINTS=point_file, OUTPUT=owner_file)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(owner_file):
        fail(f"openroad could not name the markers' instances: {result.stdout[-2000:]}{result.stderr[-2000:]}")
    found = {}
    for line in open(owner_file):
        x, y, name = line.rstrip("\n").split(" ", 2)
        found[(float(x), float(y))] = name
    if len(found) != len(set(points)):
        fail(f"openroad named {len(found)} of {len(set(points))} marker places")
    return found


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: check_antenna_gds.py GDS TOPCELL OUTPUT_DIR [ODB]")
    gds, top, output_dir = sys.argv[1:4]
    gds = os.path.abspath(gds)
    output_dir = os.path.abspath(output_dir)
    odb = sys.argv[4] if len(sys.argv) == 5 else None
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    if odb is not None and not os.path.isfile(odb):
        fail(f"no database {odb}")
    if shutil.which("klayout") is None:
        fail("no klayout on PATH")
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech",
                            "klayout", "tech", "drc", "rule_decks", "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck {kit_deck}")

    os.makedirs(output_dir, exist_ok=True)
    deck = os.path.join(output_dir, "strict_antenna.drc")
    report = os.path.join(output_dir, "antenna.lyrdb")
    log = os.path.join(output_dir, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    strict_deck(kit_deck, deck)

    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={THREADS}"]
    print("running: " + " ".join(command), flush=True)
    try:
        with open(log, "w") as channel:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the antenna deck did not end within {TIMEOUT_S} s (log {log})")
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        fail(f"klayout ended with code {result.returncode} after {minutes:.1f} min (log {log})")
    log_text = open(log).read()
    if "ERROR" in log_text:
        fail(f"the deck's log {log} holds an error")
    if "Executing rule Ant.i" not in log_text:
        fail(f"the deck's log {log} does not reach its last rule")
    if not os.path.exists(report):
        fail(f"klayout wrote no report {report}")

    names, markers = read_report(report)
    print(f"deck run in {minutes:.1f} min on {gds} ({top}), {len(names)} rules, {len(markers)} markers")

    # One entry for each gate: its first metal rule broken and its worst ratio
    gates = {}
    others = []
    for category, polygon, values in markers:
        if category not in RATIO_OF:
            others.append((category, polygon))
            continue
        key = RATIO_OF[category]
        if key not in values:
            fail(f"a marker of {category} has no value {key}")
        ratio = values[key]
        entry = gates.setdefault(polygon, {"first": category, "ratio": ratio, "worst": category})
        if LAYER_ORDER.index(category) < LAYER_ORDER.index(entry["first"]):
            entry["first"] = category
        if ratio > entry["ratio"]:
            entry["ratio"] = ratio
            entry["worst"] = category

    places = {polygon: centre(polygon) for polygon in list(gates) + [p for _, p in others]}
    named = owners(odb, sorted(set(places.values())), output_dir) if odb else {}

    over = 0
    within = 0
    for polygon, entry in sorted(gates.items(), key=lambda item: -item[1]["ratio"]):
        x, y = places[polygon]
        owner = named.get((x, y), "-")
        kind = "over 220" if entry["ratio"] > ALLOWANCE else "200 to 220"
        if entry["ratio"] > ALLOWANCE:
            over += 1
        else:
            within += 1
        print(f"  {kind:10s} ratio {entry['ratio']:7.1f} on {entry['worst'][6:]:9s} (over 200 from "
              f"{entry['first'][6:]}) gate at ({x:.3f}, {y:.3f}) in {owner}")
    for category, polygon in others:
        x, y = places[polygon]
        print(f"  {category} marker at ({x:.3f}, {y:.3f}) in {named.get((x, y), '-')}")

    print(f"gates over the ratio limit of 200: {len(gates)}, of them {over} over 220; "
          f"markers of other rules: {len(others)}")
    if over or others:
        fail(f"{over} gates over an antenna ratio of 220 and {len(others)} markers of other rules "
             f"in {gds}")
    print(f"PASS: no gate over an antenna ratio of 220, {within} from 200 to 220, "
          f"no marker of another rule")


if __name__ == "__main__":
    main()
