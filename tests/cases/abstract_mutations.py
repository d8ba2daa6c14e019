#!/usr/bin/env python3
# ==============================================================================
# abstract_mutations.py
# Bad copies of the LEF abstract
# ==============================================================================

# Usage: abstract_mutations.py ABSTRACT OUT_DIR
# Writes one spoiled copy of the abstract a case, as OUT_DIR/abstract_NAME.lef.

import re
import sys

source, out_dir = sys.argv[1], sys.argv[2]
text = open(source).read()
if "\n  OBS\n" not in text:
    sys.exit(f"abstract_mutations: no OBS section in {source}")


def add_obstruction(text, layer, rect):
    return text.replace("\n  OBS\n", f"\n  OBS\n    LAYER {layer} ;\n      RECT  {rect} ;\n", 1)


def write(name, mutated):
    if mutated == text:
        sys.exit(f"abstract_mutations: case {name} changed nothing")
    with open(f"{out_dir}/abstract_{name}.lef", "w") as handle:
        handle.write(mutated)


# A stripe laid over the reserved track at y = 840.000
write("track_closed", add_obstruction(text, "Metal5", "100.000 839.900 400.000 840.100"))

# Nothing of the block may stand on the chip's own layer
write("chip_layer", add_obstruction(text, "TopMetal2", "0.000 0.000 50.000 50.000"))

# A supply stripe buried under an obstruction
stripe = re.search(r"PIN VDD.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
if not stripe:
    sys.exit("abstract_mutations: no VDD stripe")
write("supply_buried", add_obstruction(text, "TopMetal1", " ".join(stripe.groups())))

# The Metal4 obstruction split, which opens a channel 2 um wide across the die
metal4 = re.search(r"(    LAYER Metal4 ;\n)      RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n", text)
if not metal4:
    sys.exit("abstract_mutations: no Metal4 obstruction")
x1, y1, x2, y2 = (float(value) for value in metal4.groups()[1:])
middle = (y1 + y2) / 2
split = (f"{metal4.group(1)}      RECT  {x1:.3f} {y1:.3f} {x2:.3f} {middle - 1:.3f} ;\n"
         f"      RECT  {x1:.3f} {middle + 1:.3f} {x2:.3f} {y2:.3f} ;\n")
write("opening", text.replace(metal4.group(0), split, 1))

# One west edge pin moved 0.84 um north, two Metal3 tracks
pin = re.search(r"(PIN vin_data\[0\].*?LAYER Metal3 ;\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.S)
if not pin:
    sys.exit("abstract_mutations: no Metal3 shape of vin_data[0]")
x1, y1, x2, y2 = (float(value) for value in pin.groups()[1:])
moved = f"{pin.group(1)}{x1:.3f} {y1 + 0.84:.3f} {x2:.3f} {y2 + 0.84:.3f}"
write("pin_moved", text[:pin.start()] + moved + text[pin.end():])
