#!/usr/bin/env python3
# ==============================================================================
# check_clock_wires.py
# Clock nets of a metal-only change against the base
# ==============================================================================

"""Usage: check_clock_wires.py BASE_DEF CHANGED_DEF

Fails unless every net that the base DEF marks USE CLOCK stands in the
changed DEF with the same connections and the same routing, statement for
statement, and fails if the base holds no clock net."""

import sys


def clock_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets, True
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            if name is not None:
                lines.append(text)
                if text.endswith(";"):
                    body = "\n".join(lines)
                    if "+ USE CLOCK" in body:
                        nets[name] = body
                    name = None
    return nets, False


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    base, base_complete = clock_nets(sys.argv[1])
    changed, changed_complete = clock_nets(sys.argv[2])
    problems = []
    if not base_complete or not changed_complete:
        problems.append("a DEF has no complete NETS section")
    if not base:
        problems.append(f"{sys.argv[1]} holds no clock net")
    differ = sorted(name for name in base if changed.get(name) != base[name])
    for name in differ[:10]:
        problems.append(f"{name} {'is missing' if name not in changed else 'has other connections or wires'}")
    if len(differ) > 10:
        problems.append(f"and {len(differ) - 10} more clock nets")
    for problem in problems:
        print(f"clock wires: {problem}")
    if problems:
        print(f"clock wires: {len(differ)} of {len(base)} clock nets differ FAIL")
        sys.exit(1)
    print(f"clock wires: all {len(base)} clock nets keep their connections and wires PASS")


if __name__ == "__main__":
    main()
