#!/usr/bin/env python3
# ==============================================================================
# trace_chains.py
# Scan chains of a netlist, traced from each output
# ==============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\w*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REPORT_LINE = re.compile(r"scan: chain\s+(\d+)\s+(\S+)\s+(\d+) flops")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        connections = dict(CONNECTION.findall(pins))
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    return instances, driver


# Repair leaves buffers and inverter pairs on chain nets. Returns the net
# ahead of them and whether they invert.
def through_buffers(net, instances, driver):
    inverted = False
    for _ in range(64):
        if net not in driver:
            break
        name, _ = driver[net]
        cell, pins = instances[name]
        if INVERTER_CELL.match(cell):
            inverted = not inverted
        elif not BUFFER_CELL.match(cell):
            break
        net = pins["A"]
    return net, inverted


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------


def trace(index, instances, driver, mode_port, owner):
    """Walks from scan_out[index] back to a scan input; returns (source, flops, fault)."""
    out_net = f"scan_out[{index}]"
    gate_net, inverted = through_buffers(out_net, instances, driver)
    if gate_net not in driver:
        return None, [], f"{out_net} has no driver"
    gate, _ = driver[gate_net]
    cell, pins = instances[gate]

    # The output gate is an AND, or a NAND that repair remapped behind an
    # inverter
    inputs = [through_buffers(net, instances, driver) for pin, net in pins.items() if pin not in OUTPUT_PINS]
    data = [(net, flip) for net, flip in inputs if net != mode_port]
    mode = [flip for net, flip in inputs if net == mode_port]
    gate_cell = re.fullmatch(r"sg13g2_(n?)and2_\d+", cell)
    if not gate_cell or mode != [False] or len(data) != 1 or inverted != bool(gate_cell.group(1)):
        return None, [], f"{out_net} is driven by {cell} {gate}, not by an AND with {mode_port}"

    net, inverted = data[0]
    flops = []
    while True:
        if net not in driver:
            source = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not source:
                return None, flops, f"net {net} has no driver"
            if inverted:
                return None, flops, "inverts the shifted data"
            return int(source.group(1)), flops, None
        name, pin = driver[net]
        cell, pins = instances[name]
        if "SCD" not in pins or pin != "Q":
            return None, flops, f"reaches {cell} {name} pin {pin}"
        if name in owner:
            return None, flops, f"flop {name} is already on chain {owner[name]}"
        owner[name] = index
        flops.append(name)
        net, flip = through_buffers(pins["SCD"], instances, driver)
        inverted ^= flip


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = REPORT_LINE.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--mode-port", default="scan_mode")
    parser.add_argument("--report", help="flow log with the stitched chain lengths")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--lengths", required=True, help="expected lengths to write, one line")
    args = parser.parse_args()

    instances, driver = read_netlist(args.netlist)
    scan_flops = [name for name, (cell, pins) in instances.items() if "SCD" in pins]
    if not scan_flops:
        print(f"trace: no scan flops in {args.netlist}")
        return 2

    # Trace
    owner = {}
    faults = []
    traced = {}
    rows = []
    for index in range(args.chains):
        source, flops, fault = trace(index, instances, driver, args.mode_port, owner)
        if fault:
            faults.append(f"chain {index}: {fault} after {len(flops)} flops")
        elif source != index:
            faults.append(f"chain {index}: scan_out[{index}] is fed from scan_in[{source}]")
        else:
            traced[index] = len(flops)
        first = flops[-1] if flops else "-"
        last = flops[0] if flops else "-"
        rows.append((index, "-" if source is None else source, len(flops), first, last))
    unchained = len(scan_flops) - len(owner)
    if unchained:
        faults.append(f"{unchained} of {len(scan_flops)} scan flops are on no chain")

    # Expected lengths, from the flow's report where there is one
    expected = dict(traced)
    origin = "traced"
    if args.report:
        reported = read_report(args.report)
        if sorted(reported) != list(range(args.chains)):
            print(f"trace: {args.report} gives chains {sorted(reported)}, not 0 to {args.chains - 1}")
            return 2
        for index, length in reported.items():
            if index in traced and traced[index] != length:
                faults.append(f"chain {index}: traced {traced[index]} flops, the flow reports {length}")
        expected = reported
        origin = "reported"

    # Table
    with open(args.table, "w") as table:
        table.write(f"{'chain':<6} {'scan_in':<8} {'traced':>7} {'expected':>9}  first flop / last flop\n")
        for index, source, count, first, last in rows:
            length = expected.get(index, "-")
            table.write(f"{index:<6} {source!s:<8} {count:>7} {length!s:>9}  {first} / {last}\n")
        table.write(f"\nscan flops {len(scan_flops)}, on chains {len(owner)}, expected lengths {origin}\n")
        for fault in faults:
            table.write(f"fault: {fault}\n")
    with open(args.lengths, "w") as lengths:
        if len(expected) == args.chains:
            lengths.write(" ".join(str(expected[index]) for index in range(args.chains)) + "\n")

    for fault in faults:
        print(f"trace: {fault}")
    print(f"trace: {len(owner)} of {len(scan_flops)} scan flops on {args.chains} chains, "
          f"lengths {origin}: {' '.join(str(expected.get(i, '-')) for i in range(args.chains))}")
    if len(expected) != args.chains:
        return 2
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
