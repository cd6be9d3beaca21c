# deliberate test bug: one Metal1 rectangle is added to the change's GDS, as
# if the change had drawn a Metal1 patch

import os
import sys

import klayout.db as db

gds_file = os.environ.get("GDS", "build/djc_top_jet_mask/6_final.gds")
output_file = os.environ.get("OUTPUT", gds_file)
metal1 = (8, 0)

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
index = layout.layer(*metal1)

# Find a free spot near the middle of the core
# The rectangle must add area, so it is placed where no Metal1 shape of any
# datatype lies.
metal1_layers = [layer for layer, info in zip(layout.layer_indexes(), layout.layer_infos()) if info.layer == metal1[0]]
size = int(round(0.5 / layout.dbu))
step = int(round(0.19 / layout.dbu))
center = top.bbox().center()
spot = None
for row in range(40):
    for column in range(400):
        x = center.x + column * step
        y = center.y + row * step
        box = db.Box(x, y, x + size, y + size)
        if all(top.begin_shapes_rec_touching(layer, box.enlarged(1, 1)).at_end() for layer in metal1_layers):
            spot = box
            break
    if spot is not None:
        break
if spot is None:
    print(f"add_metal1_shape: no free spot for a Metal1 rectangle in {gds_file}")
    sys.exit(1)

top.shapes(index).insert(spot)
layout.write(output_file)
print(f"add_metal1_shape: added a {size * layout.dbu:.2f} um Metal1 square at "
      f"({spot.left * layout.dbu:.3f}, {spot.bottom * layout.dbu:.3f}) um of {top.name}, wrote {output_file}")
