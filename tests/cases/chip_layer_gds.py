# ==============================================================================
# chip_layer_gds.py
# Small layouts for the chip-layer check's cases
# ==============================================================================

# Usage: klayout -zz -rd out=FOLDER -rd top=TOP -r tests/cases/chip_layer_gds.py
# Writes clean.gds (Metal5 and TopMetal1 alone), top_metal2.gds (a TopMetal2
# box in the top cell) and top_via2.gds (a TopVia2 cut in a cell below it).

import os

import pya


def write(name, extra):
    layout = pya.Layout()
    layout.dbu = 0.001
    design = layout.create_cell(top)
    below = layout.create_cell(top + "_part")
    design.insert(pya.CellInstArray(below.cell_index(), pya.Trans(pya.Point(0, 0))))
    design.shapes(layout.layer(67, 0)).insert(pya.Box(0, 0, 10000, 1000))
    below.shapes(layout.layer(126, 0)).insert(pya.Box(0, 0, 8000, 20000))
    for cell, layer, datatype in extra:
        target = design if cell == "top" else below
        target.shapes(layout.layer(layer, datatype)).insert(pya.Box(1000, 1000, 2000, 2000))
    layout.write(os.path.join(out, name))


write("clean.gds", [])
write("top_metal2.gds", [("top", 134, 0)])
write("top_via2.gds", [("below", 133, 0)])
