# ==============================================================================
# copy_base_fill.py
# Activ and GatPoly fill taken from another GDS
# ==============================================================================

# Usage: klayout -zz -rd gds_file=OUT -rd top=TOP -rd source=FILLED.gds IN.gds -r scripts/copy_base_fill.py
# A metal-only change keeps the base layers, so its GDS takes the fill of
# those layers from the layout that it changes, shape for shape.

import os
import sys

import pya

view = pya.CellView.active()
if not view.is_valid():
    sys.exit("base fill: no layout was given")
layout = view.layout()
design = layout.cell(top)
if design is None:
    sys.exit(f"base fill: no cell {top} in the layout")

filled = pya.Layout()
filled.read(os.path.abspath(source))
origin = filled.cell(top)
if origin is None:
    sys.exit(f"base fill: no cell {top} in {source}")
if origin.bbox() != design.bbox():
    sys.exit(f"base fill: {source} has another outline than the layout")

for number, name in ((1, "Activ"), (5, "GatPoly")):
    target = design.shapes(layout.layer(number, 22))
    if not target.is_empty():
        sys.exit(f"base fill: the layout already has {name} fill")
    shapes = origin.shapes(filled.layer(number, 22))
    if shapes.is_empty():
        sys.exit(f"base fill: {source} has no {name} fill")
    target.insert(shapes)
    print(f"base fill: {name} {target.size()} shapes taken from {source}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(os.path.abspath(gds_file), options)
print(f"base fill: wrote {os.path.abspath(gds_file)}")
