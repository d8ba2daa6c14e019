#!/usr/bin/env python3
# ==============================================================================
# scan_netlist_mutations.py
# Netlists with a broken scan chain
# ==============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import trace_chains  # noqa: E402


def chain_order(index, instances, driver):
    source, flops, fault = trace_chains.trace(index, instances, driver, "scan_mode", {})
    if fault or source != index:
        sys.exit(f"mutations: chain {index} of the good netlist does not trace ({fault})")
    return flops[::-1]


def scan_data_of(text, instance):
    match = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\([^;]*?\.SCD\(\s*([^()]*?)\s*\)", text, re.M)
    return match.group(1)


def set_scan_data(text, instance, net):
    # An escaped name ends at white space, so it must not touch the bracket
    if net.startswith("\\"):
        net += " "
    pattern = re.compile(r"(^\s*\w+\s+" + re.escape(instance) + r"\s*\([^;]*?\.SCD\()\s*[^()]*?\s*(\))", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"mutations: no SCD pin on {instance}")
    return text


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    with open(netlist) as source:
        good = source.read()
    instances, driver = trace_chains.read_netlist(netlist)
    cases = {}

    # Cut: a flop in the middle of chain 3 shifts in a constant
    order = chain_order(3, instances, driver)
    cases["cut"] = set_scan_data(good, order[len(order) // 2], "1'b0")

    # Swap: the links into the middle flops of chains 0 and 1 are exchanged,
    # which keeps both lengths and crosses the chains
    first_order = chain_order(0, instances, driver)
    second_order = chain_order(1, instances, driver)
    position = len(first_order) // 2
    first, second = first_order[position], second_order[position]
    first_net = scan_data_of(good, first)
    second_net = scan_data_of(good, second)
    cases["swap"] = set_scan_data(set_scan_data(good, first, second_net), second, first_net)

    # Skip: a flop of chain 5 takes the scan data of the flop ahead of it,
    # which leaves that flop out and shortens the chain by one
    order = chain_order(5, instances, driver)
    middle = len(order) // 2
    cases["skip"] = set_scan_data(good, order[middle], scan_data_of(good, order[middle - 1]))

    for name, text in cases.items():
        os.makedirs(os.path.join(out, name), exist_ok=True)
        with open(os.path.join(out, name, os.path.basename(netlist)), "w") as copy:
            copy.write(text)
        print(f"mutations: {name} written")


if __name__ == "__main__":
    main()
