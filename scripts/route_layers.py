#!/usr/bin/env python3
# ==============================================================================
# route_layers.py
# Nets of a DEF whose routes reach the given layers
# ==============================================================================

# Usage: route_layers.py DEF ORDER LAYER... with ORDER the metal layers from
# the bottom, comma-separated. A via counts on the layer below and the one
# above it. Prints one net name a line.

import re
import sys

path, order, held = sys.argv[1], sys.argv[2].split(","), set(sys.argv[3:])
unknown = held - set(order)
if unknown:
    sys.exit(f"route_layers: {sorted(unknown)} not in the layer order")

text = open(path).read()
start = text.find("\nNETS ")
end = text.find("END NETS", start)
if start < 0 or end < 0:
    sys.exit(f"route_layers: no NETS section in {path}")

count = 0
for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
    name, body = match.groups()
    if "+ ROUTED" not in body:
        continue
    reached = False
    for statement in re.split(r"\+ ROUTED|\n\s*NEW ", body.split("+ ROUTED", 1)[1]):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        if layer not in order:
            sys.exit(f"route_layers: net {name} has a route on unknown layer {layer}")
        layers = {layer}
        tail = words[-1]
        if not tail.endswith(")") and not tail.startswith("RECT") and re.match(r"[A-Za-z]", tail) and tail != "*":
            below = order.index(layer)
            if below + 1 < len(order):
                layers.add(order[below + 1])
        if layers & held:
            reached = True
            break
    if reached:
        print(name)
        count += 1
print(f"route_layers: {count} nets reach {', '.join(sorted(held))}", file=sys.stderr)
