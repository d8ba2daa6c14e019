# ==============================================================================
# fill_gds.py
# Activ and GatPoly fill of a streamed GDS
# ==============================================================================

# Usage: klayout -zz -rd gds_file=OUT -rd top=TOP -rd filler=LYM IN.gds -r scripts/fill_gds.py

import os
import sys

import pya

view = pya.CellView.active()
if not view.is_valid():
    sys.exit("fill: no layout was given")
layout = view.layout()
design = layout.cell(top)
if design is None:
    sys.exit(f"fill: no cell {top} in the layout")

# The kit's filler fills inside the seal ring alone, so a ring is drawn around
# the block for the run and taken out after it
seal = layout.layer(39, 0)
if not design.shapes(seal).is_empty():
    sys.exit(f"fill: {top} already has shapes on the seal ring layer")
die = design.bbox()
ring = pya.Region(die.enlarged(1000, 1000)) - pya.Region(die)
design.shapes(seal).insert(ring)

cells_before = {cell.cell_index() for cell in layout.each_cell()}
pya.Macro(os.path.abspath(filler)).run()
design.shapes(seal).clear()

# Sign-off wants fill as shapes of the top cell, with no cell of its own
patterns = [cell for cell in layout.each_cell() if cell.cell_index() not in cells_before]
if not patterns:
    sys.exit("fill: the filler added nothing")
names = {cell.cell_index() for cell in patterns}
for instance in list(design.each_inst()):
    if instance.cell_index in names:
        instance.flatten()
for cell in patterns:
    layout.delete_cell(cell.cell_index())

for number, name in ((1, "Activ"), (5, "GatPoly")):
    shapes = design.shapes(layout.layer(number, 22))
    area = pya.Region(shapes).area() * layout.dbu ** 2
    print(f"fill: {name} {shapes.size()} shapes, {100 * area / (die.area() * layout.dbu ** 2):.1f}% of the block")
    if shapes.is_empty():
        sys.exit(f"fill: no {name} fill")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(os.path.abspath(gds_file), options)
print(f"fill: wrote {os.path.abspath(gds_file)}")
