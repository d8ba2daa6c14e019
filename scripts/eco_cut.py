#!/usr/bin/env python3
# ==============================================================================
# eco_cut.py
# Lower wires of a net that lead to one pin alone
# ==============================================================================

# Usage: eco_cut.py DEF NET X1 Y1 X2 Y2 ORDER LAYER...
# with the pin's box in database units, ORDER the metal layers from the
# bottom, comma-separated, and the held layers after it. From the pin, the
# net's wiring is followed while it runs on free layers as a single chain,
# and stops at the first point where it branches or meets a via or wire of a
# held layer. Prints a line for each kept statement ("keep LAYER ..."), for
# each cut one ("cut LAYER ..."), and the point where the cut ends
# ("end LAYER X Y"). Exits 1 when the pin is not reached or nothing is cut.

import re
import sys
from collections import defaultdict

path, net = sys.argv[1], sys.argv[2]
box = [int(value) for value in sys.argv[3:7]]
order = sys.argv[7].split(",")
held = set(sys.argv[8:])

text = open(path).read()
start = text.find("\nNETS ")
section = text[start:text.find("END NETS", start)]
match = re.search(r"\n\s*- " + re.escape(net) + r" (.*?);", section, re.S)
if not match or "+ ROUTED" not in match.group(1):
    sys.exit(f"eco_cut: no routed net {net} in {path}")
body = match.group(1).split("+ ROUTED", 1)[1]


# Statements: wires, vias and patches, each with the points it joins
def point(word, last):
    x, y = word
    return (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))


statements = []
for raw in re.split(r"\n\s*NEW ", body):
    words = " ".join(raw.split())
    if not words:
        continue
    layer = words.split()[0]
    if layer not in order:
        sys.exit(f"eco_cut: unknown layer in '{words}'")
    coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", words.split(" RECT ")[0])
    points = []
    last = (None, None)
    for coord in coords:
        last = point(coord, last)
        points.append(last)
    kind = "wire"
    if " RECT " in words:
        kind = "rect"
    elif re.search(r"\) [A-Za-z]\S*$", words):
        kind = "via"
    statements.append({"text": words, "layer": layer, "kind": kind, "points": points})


def layers_of(statement):
    index = order.index(statement["layer"])
    if statement["kind"] == "via":
        return {order[index], order[index + 1]}
    return {order[index]}


def nodes_of(statement):
    nodes = []
    for layer in sorted(layers_of(statement)):
        for p in statement["points"]:
            nodes.append((layer, p))
    return nodes


# Points on a wire's inside join it too
def on_wire(statement, layer, p):
    if statement["kind"] != "wire" or statement["layer"] != layer or len(statement["points"]) != 2:
        return False
    (x1, y1), (x2, y2) = statement["points"]
    return min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2)


incident = defaultdict(set)
for index, statement in enumerate(statements):
    for node in nodes_of(statement):
        incident[node].add(index)
for node in list(incident):
    for index, statement in enumerate(statements):
        if on_wire(statement, node[0], node[1]):
            incident[node].add(index)

free = lambda s: not (layers_of(s) & held)
inside = lambda p: box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3]

# Walk from the pin's via or wire on the lowest layer
starts = [node for node in incident if node[0] == order[0] and inside(node[1])]
if not starts:
    sys.exit(f"eco_cut: no wire of {net} reaches the pin's box")
cut = set()
front = list(starts)
seen = set(front)
end = None
while front:
    node = front.pop()
    ways = [i for i in incident[node] if statements[i]["kind"] != "rect" and i not in cut]
    if node not in starts and len(ways) != 1:
        end = node
        break
    step = [i for i in ways if free(statements[i])]
    if len(step) != len(ways):
        end = node
        break
    for i in ways:
        cut.add(i)
        for other in nodes_of(statements[i]):
            if other not in seen:
                seen.add(other)
                front.append(other)
if end is None or not cut:
    sys.exit(f"eco_cut: the wire of {net} from the pin does not end on a branch or a held layer")

# Patches go with the points they stand on
for index, statement in enumerate(statements):
    if statement["kind"] == "rect" and index not in cut:
        node = (statement["layer"], statement["points"][0])
        if node != end and all(i in cut for i in incident[node] if statements[i]["kind"] != "rect"):
            cut.add(index)

for index, statement in enumerate(statements):
    print(("cut " if index in cut else "keep ") + statement["text"])
print(f"end {end[0]} {end[1][0]} {end[1][1]}")
