#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# register_names.py
# Names of one-bit array registers on both sides
# ------------------------------------------------------------------------------

import json
import re
import sys

DRIVER = re.compile(r"^(?:\$flatten\\(.+)\.)?\$driver\$(.+)\[(\d+)\]$")
FLOP = re.compile(r"^\s*sg13g2_\w*df\w*\s+\\?(\S+?)\$_\w+\s*\(")


def rtl_bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append(f"{name}[{index}]")
    return names


def misnumbered(module):
    names = rtl_bit_names(module)
    found = []
    for cell_name, cell in module["cells"].items():
        if "dff" not in cell["type"]:
            continue
        match = DRIVER.search(cell_name)
        if not match or len(cell["connections"]["Q"]) != 1:
            continue
        scope, array, element = match.group(1), match.group(2), int(match.group(3))
        if scope:
            array = f"{scope}.{array}"
        wanted = f"{array}[{element}]"
        given = [n for n in names[cell["connections"]["Q"][0]] if n.startswith(array + "[")]
        if given and wanted not in given:
            found.append((wanted, given[0]))
    return sorted(found)


def netlist_registers(path):
    with open(path) as netlist:
        return [m.group(1) for m in (FLOP.match(line) for line in netlist) if m]


def compare():
    with open(sys.argv[1]) as source:
        module = json.load(source)["modules"][sys.argv[2]]
    flops = netlist_registers(sys.argv[3])
    if not flops:
        raise ValueError(f"no flip-flop found in {sys.argv[3]}")

    print(f"synthesized netlist: {len(flops)} registers")
    wrong = misnumbered(module)
    if wrong:
        print(f"{'RTL reading':<24} {'RTL element':<24} netlist register of that name")
    for element, name in wrong:
        held = name if name in flops else "none"
        print(f"{name:<24} {element:<24} {held}")
    return 1 if wrong else 0


# Exit 1 only for a misnumbered element, so that a case that can't be read is no catch
def main():
    if len(sys.argv) != 4:
        print("usage: register_names.py RTL_JSON TOP NETLIST", file=sys.stderr)
        return 2
    try:
        return compare()
    except (OSError, KeyError, ValueError) as error:
        print(f"register_names.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
