# ==============================================================================
# stream_gds.py
# GDS of a routed DEF with the kit's cell layouts
# ==============================================================================

# Usage: klayout -zz -rd def_file=DEF -rd gds_file=OUT -rd lyt_file=LYT
#        -rd map_file=MAP -rd lef_files="LEF ..." -rd cell_files="GDS ..."
#        -rd top=TOP -r scripts/stream_gds.py

import os
import sys

import pya

def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
cell_files = [os.path.abspath(path) for path in cell_files.split()]

technology = pya.Technology()
technology.load(os.path.abspath(lyt_file))

# The technology names its LEF and map files relative to the DEF, so both are
# given here in full to keep the vias and pins of the routes
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = os.path.abspath(map_file)
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream: no cell {top} in {def_file}")

# Cells of the DEF are empty placeholders, which the kit's layouts fill
placeholders = {layout.cell(index).name for index in design.called_cells()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_files:
    layout.read(path, merge)

missing = sorted(name for name in placeholders
                 if layout.cell(name).is_empty() and layout.cell(name).child_instances() == 0)
if missing:
    sys.exit(f"stream: {len(missing)} cells without a layout, such as {missing[0]}")

# The kit's libraries bring every cell of theirs; only the design's tree stays
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"stream: wrote {gds_file} with {len(placeholders)} cells under {top}")
