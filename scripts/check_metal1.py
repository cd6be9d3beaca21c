# Metal1 of a metal-only change

import os
import re
import subprocess
import sys
import tomllib

import klayout.db as db

failures = []


def fail(message):
    print(f"metal1: FAIL {message}")
    sys.exit(1)


def setting(name):
    if name not in os.environ:
        fail(f"set {name}")
    return os.environ[name]


reference_file = setting("REFERENCE_GDS")
change_file = setting("GDS")
database = setting("DATABASE")
config_file = setting("CONFIG")
layer_map = os.path.join(setting("PDK_ROOT"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
for path in [reference_file, change_file, database, config_file, layer_map]:
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")

# Take the Metal1 layer number from the kit's layer map
numbers = set()
with open(layer_map) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "Metal1" and fields[2].isdigit():
            numbers.add(int(fields[2]))
if len(numbers) != 1:
    fail(f"found Metal1 under {len(numbers)} layer numbers in {layer_map}")
metal1 = numbers.pop()


def read_layout(path):
    print(f"metal1: reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


reference, reference_top = read_layout(reference_file)
change, change_top = read_layout(change_file)
if reference_top.name != change_top.name:
    fail(f"top cells differ: {reference_top.name} and {change_top.name}")
if reference.dbu != change.dbu:
    fail(f"database units differ: {reference.dbu} and {change.dbu} um")
dbu = reference.dbu


def flat_region(layout, top, datatype):
    index = layout.find_layer(metal1, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# Compare every Metal1 datatype, flattened and merged
# Texts carry no shape, so a datatype that holds only labels gives empty
# regions on both sides.
datatypes = sorted({info.datatype for layout in (reference, change)
                    for info in layout.layer_infos() if info.layer == metal1})
if not datatypes:
    fail(f"no Metal1 ({metal1}/*) layer in either GDS")
print(f"metal1: layer {metal1}, datatypes {datatypes}")
print(f"metal1: {'layer':>8} {'shapes 1.4':>11} {'shapes new':>11} {'merged 1.4':>11} {'merged new':>11} {'xor um2':>10}")
union_reference = db.Region()
union_change = db.Region()
for datatype in datatypes:
    before = flat_region(reference, reference_top, datatype)
    after = flat_region(change, change_top, datatype)
    union_reference += before
    union_change += after
    shapes = (before.count(), after.count())
    before.merge()
    after.merge()
    difference = before ^ after
    area = difference.area() * dbu * dbu
    print(f"metal1: {f'{metal1}/{datatype}':>8} {shapes[0]:11d} {shapes[1]:11d} "
          f"{before.count():11d} {after.count():11d} {area:10.4f}")
    if not difference.is_empty():
        box = difference.bbox()
        failures.append(f"Metal1 {metal1}/{datatype} differs by {area:.4f} um2 in {difference.count()} "
                        f"shapes, first near ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um")
if union_reference.is_empty():
    fail(f"no Metal1 shape in {reference_file}")
shapes = (union_reference.count(), union_change.count())
union_reference.merge()
union_change.merge()
difference = union_reference ^ union_change
area = difference.area() * dbu * dbu
print(f"metal1: {'merged':>8} {shapes[0]:11d} {shapes[1]:11d} "
      f"{union_reference.count():11d} {union_change.count():11d} {area:10.4f}")
if not difference.is_empty():
    failures.append(f"merged Metal1 differs by {area:.4f} um2")

# Read the excepted nets from the change's sign-off configuration
try:
    with open(config_file, "rb") as file:
        config = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {config_file}: {error}")
names = config.get("frozen", {}).get("except", [])
if not isinstance(names, list) or not names:
    fail(f"{config_file} names no net under frozen.except")
print(f"metal1: {len(names)} excepted names in {config_file}")

# Look at the excepted nets' wiring in the change's database
command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("THREADS", "4"),
           os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_metal1_nets.tcl")]
environment = dict(os.environ, DATABASE=database, NETS="\n".join(names))
try:
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"cannot run openroad: {error}")
lines = [line for line in result.stdout.splitlines() if line.startswith("metal1 nets:")]
for line in lines:
    print(line)
verdict = lines[-1] if lines else ""
if verdict.startswith("metal1 nets: FAIL"):
    failures.append(verdict.removeprefix("metal1 nets: FAIL "))
elif result.returncode != 0 or not verdict.startswith("metal1 nets: PASS"):
    print(result.stdout[-2000:] + result.stderr[-2000:])
    failures.append(f"the net check stopped with exit code {result.returncode} and no verdict")

# Report the verdict
if failures:
    fail("; ".join(failures))
print(f"metal1: PASS Metal1 of {change_file} equals {reference_file} (xor 0 um2), "
      f"and the excepted nets carry no Metal1 wire or patch")
