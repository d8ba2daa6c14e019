#!/usr/bin/env python3
# ==============================================================================
# model_output_load.py
# Outputs' max_capacitance of the timing models set to the checked load
# ==============================================================================

"""Usage: model_output_load.py MAX_LOAD MODEL.lib...

Writes MAX_LOAD (pF) as the max_capacitance of every output pin of each
model, in place. A pin whose own limit is lower keeps it."""

import re
import sys

if len(sys.argv) < 3:
    sys.exit(__doc__)
max_load = float(sys.argv[1])
if max_load <= 0:
    sys.exit(f"model load: {sys.argv[1]} is no load in pF")

for model in sys.argv[2:]:
    text = open(model).read()

    # Each pin's group runs to the next pin, and its own attributes come first
    starts = [match.start() for match in re.finditer(r'\n\s*pin\("[^"]+"\)\s*\{', text)]
    if not starts:
        sys.exit(f"model load: no pin in {model}")
    starts.append(len(text))
    parts = [text[:starts[0]]]
    outputs = 0
    lowered = 0
    for start, end in zip(starts, starts[1:]):
        group = text[start:end]
        pin = re.search(r'pin\("([^"]+)"\)', group).group(1)
        direction = re.search(r"direction : (\w+);", group)
        if direction and direction.group(1) == "output":
            limit = re.search(r"max_capacitance : ([0-9.eE+-]+);", group)
            if not limit:
                sys.exit(f"model load: output {pin} of {model} has no max_capacitance")
            if float(limit.group(1)) > max_load:
                group = group[:limit.start(1)] + f"{max_load:.5f}" + group[limit.end(1):]
                lowered += 1
            outputs += 1
        parts.append(group)
    if not outputs:
        sys.exit(f"model load: no output pin in {model}")

    open(model, "w").write("".join(parts))
    print(f"model load: {model}: max_capacitance of {lowered} of {outputs} outputs set to {max_load:.5f} pF")
