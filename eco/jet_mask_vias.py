# Release 1.5: Via1 on release 1.4's Metal1

import os
import sys

import klayout.db as kdb
import odb


def fail(message):
    print(f"jet_mask vias: FAIL {message}")
    sys.exit(1)


def setting(name):
    if name not in os.environ or not os.environ[name]:
        fail(f"set {name}")
    return os.environ[name]


start_file = setting("START_DATABASE")
routed_file = setting("ROUTED_DATABASE")
output_file = setting("OUTPUT_DATABASE")
report_file = setting("REPORT")
for path in [start_file, routed_file]:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")


def read_database(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read the database {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return database, chip.getBlock()


old_db, old_block = read_database(start_file)
new_db, new_block = read_database(routed_file)
tech = new_db.getTech()
metal1 = tech.findLayer("Metal1")
metal2 = tech.findLayer("Metal2")
via1_layer = tech.findLayer("Via1")
if None in (metal1, metal2, via1_layer):
    fail("the technology has no Metal1, Metal2 or Via1")
dbu = new_block.getDbUnitsPerMicron()

# Spacing of the technology LEF: Metal2 0.21 um, 0.24 um beside a shape
# 0.39 um wide or wider (its spacing table), and 0.22 um between Via1 cuts
metal2_spacing = metal2.getSpacing()
metal2_wide_spacing = round(0.24 * dbu)
metal2_wide = round(0.39 * dbu)
cut_spacing = via1_layer.getSpacing()
if metal2_spacing <= 0 or cut_spacing <= 0:
    fail("the technology gives Metal2 or Via1 no spacing")

report = []


def note(line):
    print(f"jet_mask vias: {line}")
    report.append(line)


# Wires
# The router writes each wire as separate paths: a segment, a via at a
# point, or a patch at a point. A wire is read into such items and written
# back from them.
ops = odb.dbWireDecoder


def decode(wire, net_name, strict):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    layer = None
    width = None
    kind = None
    last = None
    while True:
        op = decoder.next()
        if op == ops.END_DECODE:
            break
        if op == ops.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            kind = decoder.getWireType()
            last = None
        elif op == ops.RULE:
            if strict:
                fail(f"{net_name} has a non-default rule")
            width = decoder.getRule().getWidth()
        elif op in (ops.POINT, ops.POINT_EXT):
            if op == ops.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
                if strict:
                    fail(f"{net_name} has a wire extension")
            point = (x, y, ext)
            if last is not None:
                items.append(("wire", layer, width, kind, last, point))
            last = point
        elif op == ops.TECH_VIA:
            via = decoder.getTechVia()
            if last is None:
                fail(f"{net_name} has a via with no point")
            items.append(("via", via, kind, (last[0], last[1])))
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
            width = layer.getWidth()
        elif op == ops.RECT:
            if last is None:
                fail(f"{net_name} has a patch with no point")
            # The binding's getRect returns nothing, so the four offsets are
            # read from the wire's data behind the patch's opcode.
            at = decoder.getJunctionId()
            if at + 3 >= wire.length() or wire.getOpcode(at) & 0x1F != 0x0E or \
                    any(wire.getOpcode(at + step) & 0x1F != 0x0B for step in (1, 2, 3)):
                fail(f"cannot read a patch of {net_name}")
            rect = tuple(wire.getData(at + step) for step in range(4))
            items.append(("rect", layer, kind, (last[0], last[1]), rect))
        elif op in (ops.ITERM, ops.BTERM):
            pass
        else:
            if strict:
                fail(f"{net_name} has a wire opcode {op} that this step does not read")
            items.append(("unknown", op))
    return items


def encode(wire, items):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        if item[0] == "wire":
            _, layer, width, kind, first, second = item
            if width != layer.getWidth():
                fail("cannot write a wire of a non-default width")
            encoder.newPath(layer, kind)
            encoder.addPoint(first[0], first[1])
            encoder.addPoint(second[0], second[1])
        elif item[0] == "via":
            _, via, kind, (x, y) = item
            encoder.newPath(via.getBottomLayer(), kind)
            encoder.addPoint(x, y)
            encoder.addTechVia(via)
        elif item[0] == "rect":
            _, layer, kind, (x, y), rect = item
            encoder.newPath(layer, kind)
            encoder.addPoint(x, y)
            encoder.addRect(*rect)
        else:
            fail(f"cannot write a wire item {item[0]}")
    encoder.end()


def item_shapes(item):
    """(layer name, kdb.Box) of each shape of a wire item"""
    if item[0] == "wire":
        _, layer, width, kind, first, second = item
        half = width // 2
        ends = []
        for point in (first, second):
            ends.append(half if point[2] is None else point[2])
        (x1, y1), (x2, y2) = first[:2], second[:2]
        if y1 == y2:
            left, right = (x1, ends[0]), (x2, ends[1])
            if x1 > x2:
                left, right = right, left
            return [(layer.getName(), kdb.Box(left[0] - left[1], y1 - half, right[0] + right[1], y1 + half))]
        if x1 == x2:
            low, high = (y1, ends[0]), (y2, ends[1])
            if y1 > y2:
                low, high = high, low
            return [(layer.getName(), kdb.Box(x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))]
        fail("a diagonal wire")
    if item[0] == "via":
        _, via, kind, (x, y) = item
        return [(box.getTechLayer().getName(), kdb.Box(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                for box in via.getBoxes()]
    if item[0] == "rect":
        _, layer, kind, (x, y), rect = item
        return [(layer.getName(), kdb.Box(x + rect[0], y + rect[1], x + rect[2], y + rect[3]))]
    fail(f"a wire item {item[0]} of unknown shape")


def via_box(via, layer_name, point):
    for box in via.getBoxes():
        if box.getTechLayer().getName() == layer_name:
            return kdb.Box(box.xMin() + point[0], box.yMin() + point[1], box.xMax() + point[0], box.yMax() + point[1])
    fail(f"{via.getName()} has no {layer_name} shape")


def is_via1(item):
    return item[0] == "via" and item[1].getBottomLayer().getName() == "Metal1"


# Cells' own shapes, placed
def place_box(inst, box):
    orient = inst.getOrient()
    x0, y0 = inst.getOrigin()
    xs = [box.xMin(), box.xMax()]
    ys = [box.yMin(), box.yMax()]
    if orient in ("MX", "R180"):
        ys = [-value for value in ys]
    elif orient not in ("R0", "MY"):
        fail(f"{inst.getName()} has orientation {orient}, which this step does not place")
    if orient in ("MY", "R180"):
        xs = [-value for value in xs]
    return kdb.Box(min(xs) + x0, min(ys) + y0, max(xs) + x0, max(ys) + y0)


def pin_boxes(iterm, layer_name):
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                boxes.append(place_box(iterm.getInst(), box))
    return boxes


def cell_boxes(inst, layer_name):
    boxes = []
    for iterm in inst.getITerms():
        boxes += pin_boxes(iterm, layer_name)
    for box in inst.getMaster().getObstructions():
        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
            boxes.append(place_box(inst, box))
    return boxes


def region(boxes):
    result = kdb.Region()
    for box in boxes:
        result.insert(box)
    result.merge()
    return result


def pin_vias(items, iterm):
    """The Via1 items whose cut lies on the pin's Metal1"""
    pin = region(pin_boxes(iterm, "Metal1"))
    found = []
    for index, item in enumerate(items):
        if is_via1(item):
            cut = region([via_box(item[1], "Via1", item[3])])
            if not (cut & pin).is_empty():
                found.append(index)
    return found


def um(value):
    return f"{value / dbu:.3f}"


def where(point):
    return f"({um(point[0])}, {um(point[1])})"


# Release 1.4's wires on a pin
def old_net_items(net):
    return old_wiring[net.getName()]


# Find the nets that the router wired anew
# They are the changed nets and any neighbour that the router moved.
def item_key(item):
    if item[0] == "wire":
        _, layer, width, kind, first, second = item
        return ("wire", layer.getName(), width) + tuple(sorted([first, second]))
    if item[0] == "via":
        return ("via", item[1].getName(), item[3])
    if item[0] == "rect":
        return ("rect", item[1].getName(), item[3], item[4])
    return ("unknown", item[1])


def wiring(block):
    result = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        items = decode(wire, net.getName(), False) if wire is not None else []
        result[net.getName()] = items
    return result


old_wiring = wiring(old_block)
new_wiring = wiring(new_block)
changed = []
for name, items in sorted(new_wiring.items()):
    before = old_wiring.get(name)
    if before is None or sorted(map(item_key, before)) != sorted(map(item_key, items)):
        changed.append(name)
gone = sorted(set(old_wiring) - set(new_wiring))
if gone:
    fail(f"{len(gone)} nets of release 1.4 are gone, first {gone[0]}")
if not changed:
    fail("no net differs from release 1.4, so this is not the routed change")
note(f"{len(changed)} nets wired anew: {' '.join(changed)}")

# Decide each pin's via
# The router puts a via's Metal1 enclosure (0.29 by 0.21 um) where its
# access point lies, often on a pin's edge, so that on a reconnected pin the
# enclosure can stand out of the pin, or an old via that stood out is not
# put back. Either changes the Metal1 mask. Where a pin's own Metal1 with
# its vias differs from release 1.4's, its via goes back to release 1.4's
# place and type on that pin, or, on a pin that release 1.4 left open, to
# the nearest place inside the pin.
tech_vias = {via.getName(): via for via in tech.getVias()}
plain_via1 = [tech_vias[name] for name in ("Via1_YY", "Via1_XY", "Via1_YX", "Via1_XX") if name in tech_vias]
if len(plain_via1) != 4:
    fail("the technology lacks one of Via1_YY, Via1_XY, Via1_YX and Via1_XX")
grid = tech.getManufacturingGrid() or 5

edits = {}
pins_checked = 0
for name in changed:
    net = new_block.findNet(name)
    if net is None:
        fail(f"no net {name} in {routed_file}")
    wire = net.getWire()
    if wire is None:
        fail(f"{name} has no wire")
    items = decode(wire, name, True)
    moves = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin_name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if not pin_boxes(iterm, "Metal1"):
            continue
        pins_checked += 1
        new_vias = pin_vias(items, iterm)
        if not new_vias:
            fail(f"{name} lands no Via1 on {pin_name}")
        old_inst = old_block.findInst(inst.getName())
        if old_inst is None or old_inst.getMaster().getName() != inst.getMaster().getName():
            fail(f"{inst.getName()} is not the same cell in {start_file}")
        old_iterm = old_inst.findITerm(iterm.getMTerm().getName())
        old_net = old_iterm.getNet()
        old_vias = []
        if old_net is not None:
            before_items = old_net_items(old_net)
            old_vias = [before_items[index] for index in pin_vias(before_items, old_iterm)]
        own = cell_boxes(inst, "Metal1")
        before = region(own + [via_box(item[1], "Metal1", item[3]) for item in old_vias])
        after = region(own + [via_box(items[index][1], "Metal1", items[index][3]) for index in new_vias])
        if (before ^ after).is_empty():
            continue
        if len(new_vias) != 1 or len(old_vias) > 1:
            fail(f"{pin_name} of {name} has {len(new_vias)} new and {len(old_vias)} old vias; this step moves one")
        index = new_vias[0]
        landed = items[index]
        if old_vias:
            # Back to release 1.4's via on this pin
            target = (old_vias[0][1], old_vias[0][3], "release 1.4's via")
            candidates = [target]
        else:
            # Inside the pin, nearest first
            pin = region(pin_boxes(iterm, "Metal1"))
            bounds = pin.bbox()
            candidates = []
            for via in plain_via1:
                x = bounds.left - bounds.left % grid
                while x <= bounds.right:
                    y = bounds.bottom - bounds.bottom % grid
                    while y <= bounds.top:
                        if region([via_box(via, "Metal1", (x, y))]).inside(pin).count() == 1:
                            distance = abs(x - landed[3][0]) + abs(y - landed[3][1])
                            candidates.append((distance, via.getName() != landed[1].getName(), via.getName(), x, y))
                        y += grid
                    x += grid
            candidates.sort()
            candidates = [(tech_vias[entry[2]], (entry[3], entry[4]), "inside the pin") for entry in candidates]
            if not candidates:
                fail(f"no Via1 fits inside {pin_name}")
        moves.append((iterm, pin_name, index, candidates))
    if moves:
        edits[name] = (net, items, moves)
note(f"{pins_checked} pins of {len(changed)} changed nets compared with release 1.4; "
     f"{sum(len(entry[2]) for entry in edits.values())} vias to move on {len(edits)} nets")


# Jogs
# A Metal2 path joins the new via to the router's point, straight or by
# either corner. Where a path leaves a notch beside the via's pad, a patch
# over both pads is added to it, and then one that also covers the net's
# own Metal2 within a spacing of the pads. The path stays under a patch,
# because extraction does not join a net through patches.
def jog_items(kind, via, point, landed, own_boxes):
    (x1, y1), (x2, y2) = point, landed[3]
    width = metal2.getWidth()
    options = []
    if point == landed[3]:
        options.append([])
    elif x1 == x2 or y1 == y2:
        options.append([("wire", metal2, width, kind, (x1, y1, None), (x2, y2, None))])
    else:
        options.append([("wire", metal2, width, kind, (x1, y1, None), (x1, y2, None)),
                        ("wire", metal2, width, kind, (x1, y2, None), (x2, y2, None))])
        options.append([("wire", metal2, width, kind, (x1, y1, None), (x2, y1, None)),
                        ("wire", metal2, width, kind, (x2, y1, None), (x2, y2, None))])
    if point != landed[3] and (x1 == x2 or y1 == y2):
        pads = via_box(via, "Metal2", point) + via_box(landed[1], "Metal2", landed[3])
        reach = pads.enlarged(metal2_spacing, metal2_spacing)
        cover = kdb.Box(pads)
        for box in own_boxes:
            if box.touches(reach):
                cover += box & reach
        for patch in (pads, cover):
            option = [("wire", metal2, width, kind, (x1, y1, None), (x2, y2, None)),
                      ("rect", metal2, kind, (x2, y2),
                       (patch.left - x2, patch.bottom - y2, patch.right - x2, patch.top - y2))]
            if option not in options:
                options.append(option)
    return options


# Other shapes near the edits, on Metal2 and Via1
windows = kdb.Region()
for net, items, moves in edits.values():
    for iterm, pin_name, index, candidates in moves:
        points = [items[index][3]] + [candidate[1] for candidate in candidates[:50]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        windows.insert(kdb.Box(min(xs), min(ys), max(xs), max(ys)).enlarged(2 * dbu, 2 * dbu))
windows.merge()
others = {"Metal2": {}, "Via1": {}}


def keep_shape(owner, layer_name, box):
    if layer_name in others and windows.interacting(region([box])).count() > 0:
        others[layer_name].setdefault(owner, []).append(box)


if not windows.is_empty():
    window_box = windows.bbox()
    reach = 3 * dbu
    for net in new_block.getNets():
        name = net.getName()
        if not net.isSpecial():
            for item in new_wiring[name]:
                if item[0] != "unknown":
                    points = [item[4], item[5]] if item[0] == "wire" else [item[3]]
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    if max(xs) < window_box.left - reach or min(xs) > window_box.right + reach or \
                            max(ys) < window_box.bottom - reach or min(ys) > window_box.top + reach:
                        continue
                if item[0] == "unknown":
                    fail(f"{name} near an edit has a wire opcode {item[1]} that this step does not read")
                for layer_name, box in item_shapes(item):
                    if box.overlaps(window_box) or box.touches(window_box):
                        keep_shape(name, layer_name, box)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via is None:
                        fail(f"a via of {name} has no definition")
                    x, y = sbox.getViaXY()
                    for shape in via.getBoxes():
                        keep_shape(name, shape.getTechLayer().getName(),
                                   kdb.Box(shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y))
                else:
                    keep_shape(name, sbox.getTechLayer().getName(),
                               kdb.Box(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    for inst in new_block.getInsts():
        box = inst.getBBox()
        if not kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()).overlaps(window_box):
            continue
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() is not None else f"{inst.getName()}/{iterm.getMTerm().getName()}"
            for layer_name in ("Metal2", "Via1"):
                for shape in pin_boxes(iterm, layer_name):
                    keep_shape(owner, layer_name, shape)
        for layer_name in ("Metal2", "Via1"):
            for box in inst.getMaster().getObstructions():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    keep_shape(f"{inst.getName()} obstruction", layer_name, place_box(inst, box))


def clearance(net_name, shapes, removed_cut):
    """The smallest margin of new shapes against other nets' shapes, in dbu"""
    worst = None
    for layer_name, box in shapes:
        for owner, boxes in others[layer_name].items():
            for other in boxes:
                if owner == net_name and layer_name == "Metal2":
                    continue
                if layer_name == "Via1" and owner == net_name and other == removed_cut:
                    continue
                if layer_name == "Via1":
                    need = cut_spacing
                else:
                    need = metal2_wide_spacing if min(other.width(), other.height()) >= metal2_wide else metal2_spacing
                dx = max(other.left - box.right, box.left - other.right, 0)
                dy = max(other.bottom - box.top, box.bottom - other.top, 0)
                gap = (dx * dx + dy * dy) ** 0.5
                if dx == 0 and dy == 0:
                    gap = -1
                margin = gap - need
                if worst is None or margin < worst[0]:
                    worst = (margin, owner, layer_name)
    return worst


def same_net_clean(net_name, shapes, removed_pad):
    """No notch or narrow neck in the net's own Metal2 near the edit"""
    new_boxes = [box for layer_name, box in shapes if layer_name == "Metal2"]
    near = region(new_boxes + [removed_pad]).sized(metal2_spacing)
    local = near.bbox().enlarged(dbu, dbu)
    own = [box for box in others["Metal2"].get(net_name, []) if box != removed_pad and box.touches(local)]
    merged = region(own + new_boxes)
    problems = merged.space_check(metal2_spacing) + merged.width_check(metal2.getWidth())
    return problems.polygons().interacting(near).is_empty()


# Move the vias
moved = 0
for name, (net, items, moves) in edits.items():
    removed = set()
    added = []
    for iterm, pin_name, index, candidates in moves:
        landed = items[index]
        kind = landed[2]
        removed_cut = via_box(landed[1], "Via1", landed[3])
        removed_pad = via_box(landed[1], "Metal2", landed[3])
        chosen = None
        tried = 0
        for via, point, origin in candidates:
            for jog in jog_items(kind, via, point, landed, others["Metal2"].get(name, [])):
                tried += 1
                new_via = ("via", via, kind, point)
                shapes = [shape for item in [new_via] + jog for shape in item_shapes(item)
                          if shape[0] in ("Metal2", "Via1")]
                worst = clearance(name, shapes, removed_cut)
                if (worst is None or worst[0] >= 0) and same_net_clean(name, shapes, removed_pad):
                    chosen = (via, point, origin, jog, worst)
                    break
            if chosen is not None or tried >= 200:
                break
        if chosen is None:
            fail(f"no clear place for the Via1 of {name} on {pin_name} ({tried} tried)")
        via, point, origin, jog, worst = chosen
        removed.add(index)
        added += [("via", via, kind, point)] + jog
        # New shapes are obstacles for the next move
        others["Metal2"][name] = [box for box in others["Metal2"].get(name, []) if box != removed_pad]
        others["Via1"][name] = [box for box in others["Via1"].get(name, []) if box != removed_cut]
        for item in [("via", via, kind, point)] + jog:
            for layer_name, box in item_shapes(item):
                if layer_name in others:
                    others[layer_name].setdefault(name, []).append(box)
        if jog and jog[-1][0] == "rect":
            joint = f"Metal2 jog under a patch {um(jog[-1][4][2] - jog[-1][4][0])} by {um(jog[-1][4][3] - jog[-1][4][1])} um"
        else:
            joint = f"Metal2 jog {um(sum(abs(item[4][0] - item[5][0]) + abs(item[4][1] - item[5][1]) for item in jog))} um"
        margin = "none near" if worst is None else f"{um(worst[0])} um to {worst[1]} on {worst[2]}"
        note(f"{name} on {pin_name}: {landed[1].getName()} at {where(landed[3])} moved to "
             f"{via.getName()} at {where(point)} ({origin}), {joint}, spacing margin {margin}")
        moved += 1
    kept = [item for position, item in enumerate(items) if position not in removed]
    encode(net.getWire(), kept + added)
    # Read the wire back and compare
    again = decode(net.getWire(), name, True)

    def signature(item_list):
        result = []
        for item in item_list:
            result.append(tuple(sorted((layer_name, box.left, box.bottom, box.right, box.top)
                                       for layer_name, box in item_shapes(item))))
        return sorted(result)

    if signature(again) != signature(kept + added):
        fail(f"{name}'s wire reads back differently after writing")

# Check every changed pin again
for name in changed:
    net = new_block.findNet(name)
    items = decode(net.getWire(), name, True)
    for iterm in net.getITerms():
        if not pin_boxes(iterm, "Metal1"):
            continue
        if not pin_vias(items, iterm):
            fail(f"{name} lost its Via1 on {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")

odb.write_db(new_db, output_file)
note(f"{moved} vias moved; written {output_file}")
with open(report_file, "w") as file:
    file.write("# Via1 of the changed nets on release 1.4's Metal1 (eco/jet_mask_vias.py)\n")
    file.write("\n".join(report) + "\n")
