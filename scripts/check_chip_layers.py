# ==============================================================================
# check_chip_layers.py
# No block shape on the chip's layers
# ==============================================================================

# Usage: klayout -zz -rd gds_file=GDS -rd top=TOP -rd map_file=MAP
#        -rd layers="TopVia2 TopMetal2" -r scripts/check_chip_layers.py
# Exits 1 when any cell under TOP draws on one of the layers.

import sys

import pya

for name in ("gds_file", "top", "map_file", "layers"):
    if name not in globals():
        sys.exit(f"chip layers: -rd {name} is missing")

# GDS numbers of the named layers, from the layer map
numbers = {}
with open(map_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] in layers.split() and fields[2].isdigit():
            numbers.setdefault(fields[0], set()).add(int(fields[2]))
missing = [name for name in layers.split() if name not in numbers]
if missing:
    sys.exit(f"chip layers: {', '.join(missing)} not in {map_file}")

layout = pya.Layout()
layout.read(gds_file)
design = layout.cell(top)
if design is None:
    sys.exit(f"chip layers: no cell {top} in {gds_file}")

# Every datatype of each layer, in every cell below the top
failures = 0
for name in layers.split():
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers[name]:
            continue
        count += sum(1 for _ in design.begin_shapes_rec(index))
    print(f"chip layers: {name:<10} {count} shapes")
    if count:
        failures += 1

if failures:
    print("chip layers: FAIL")
    sys.exit(1)
print("chip layers: PASS")
