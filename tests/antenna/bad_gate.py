# One gate on a long wire without a diode
# usage: klayout -zz -rd layers=LYP -rd gds=OUT -rd top=CELL -r bad_gate.py
import sys
import xml.etree.ElementTree as ElementTree

import pya

# Layer numbers from the kit's layer table
needed = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2"]
numbers = {}
for entry in ElementTree.parse(layers).getroot().iter("properties"):  # noqa: F821 (set by -rd)
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    layer, _, purpose = name.partition(".")
    if layer in needed and purpose == "drawing":
        number, datatype = source.split("@")[0].split("/")
        numbers[layer] = (int(number), int(datatype))
missing = [layer for layer in needed if layer not in numbers]
if missing:
    sys.exit(f"bad_gate.py: no drawing layer for {missing} in {layers}")  # noqa: F821

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(top)  # noqa: F821


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(*numbers[layer])
    cell.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


# Transistor, 0.5 um wide and 0.13 um long, source and drain left open
box("Activ", 0.0, 0.0, 0.73, 0.5)
box("GatPoly", 0.3, -0.18, 0.43, 1.14)
box("GatPoly", 0.2, 0.8, 0.54, 1.14)

# Gate contact and Metal1 stub
box("Cont", 0.29, 0.89, 0.45, 1.05)
box("Metal1", 0.2, 0.82, 2.0, 1.12)
box("Via1", 1.6, 0.875, 1.79, 1.065)

# Metal2 wire, 500 um long
box("Metal2", 1.5, 0.82, 501.5, 1.12)

layout.write(gds)  # noqa: F821
print(f"Wrote {gds}: gate 0.065 um2, Metal2 150 um2, layers {numbers}")  # noqa: F821
