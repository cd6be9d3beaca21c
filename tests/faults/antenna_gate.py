# deliberate test bug: a small layout with one transistor gate whose poly
# joins a 200 um Metal1 wire through one contact and no diode, so that its
# Metal1 antenna ratio is about 460 against the kit's limit of 200

import os

import klayout.db as db

output_file = os.environ.get("OUTPUT", "build/faults/antenna_gate.gds")
layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def box(name, x1, y1, x2, y2):
    index = layout.layer(*layers[name])
    top.shapes(index).insert(db.DBox(x1, y1, x2, y2))


# Gate: 0.13 um of poly across 1.0 um of active, 0.13 um2
box("Activ", 0.0, 0.0, 1.0, 1.0)
box("GatPoly", 0.435, -0.2, 0.565, 1.2)
# Poly pad on the field above the active, with one contact
box("GatPoly", 0.3, 1.2, 0.7, 1.6)
box("Cont", 0.42, 1.32, 0.58, 1.48)
# Metal1 over the contact and a 200 um wire of 0.3 um, 60 um2
box("Metal1", 0.3, 1.25, 0.7, 1.55)
box("Metal1", 0.3, 1.25, 200.3, 1.55)

os.makedirs(os.path.dirname(output_file) or ".", exist_ok=True)
layout.write(output_file)
print(f"antenna_gate: wrote {output_file}, top cell antenna_fault")
