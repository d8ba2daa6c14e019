#!/usr/bin/env python3
# ==============================================================================
# views_figures.py
# Figures that one views run measured
# ==============================================================================

"""Usage: views_figures.py VIEWS_DIR RUN OUT

Reads the logs and tables that make views leaves in VIEWS_DIR and writes
one figure a line, as name and value, in the form that the integration
notes quote it. Stops on any figure that it cannot find."""

import csv
import glob
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


class Missing(Exception):
    pass


def text(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def find(pattern, source, path, count=1):
    found = re.findall(pattern, source, re.M)
    if len(found) < count:
        raise Missing(f"{path} has no line like '{pattern}'")
    return found


def signed(value, digits=3):
    return f"{float(value):+.{digits}f}"


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    views, run, out = sys.argv[1:]
    figures = [("run", run)]

    def put(name, value):
        figures.append((name, str(value)))

    # Clock latency: mean of the hand-off, earliest and latest of the
    # models' clock tree paths at the smallest slew and load
    for corner in CORNERS:
        means = {}
        for mode in MODES:
            path = os.path.join(views, f"latency_{mode}_{corner}.txt")
            means[mode] = dict(line.split() for line in text(path).split("\n") if line.strip())
        if means["func"] != means["shift"]:
            raise Missing(f"the latencies of func and shift differ at {corner}")
        path = os.path.join(views, "check", f"model_func_{corner}.tsv")
        rows = [line.split("\t") for line in text(path).split("\n") if line]
        for clock in ("pix_clk", "reg_clk"):
            put(f"latency.{corner}.{clock}.mean", f"{float(means['func'][clock]):.3f}")
            for kind, name in (("min_latency", "earliest"), ("max_latency", "latest")):
                values = [row[3] for row in rows
                          if row[:3] == [kind, clock, "min_slew,min_load"]]
                if len(values) != 1:
                    raise Missing(f"{path} has no {kind} of {clock} at min_slew,min_load")
                put(f"latency.{corner}.{clock}.{name}", values[0])
    slow_mean = float(dict(figures)["latency.slow.pix_clk.mean"])
    put("budget.slow.vin.latest", f"{3.5 + slow_mean:.3f}")

    # Parasitics
    path = os.path.join(views, "extract.log")
    source = text(path)
    shapes, nets, total = find(r"^extract: (\d+) fill shapes, (\d+) nets, ([\d.]+) pF", source, path)[0]
    put("wire.fill_shapes", f"{int(shapes):,}")
    put("wire.total_pf", total)

    # Slack with the fill
    path = os.path.join(views, "slack_with_fill.txt")
    for line in text(path).split("\n"):
        fields = line.split()
        if len(fields) == 4 and fields[0] in MODES:
            corner = [key for key, name in CORNERS.items() if name == fields[1]][0]
            put(f"fill.{fields[0]}.{corner}.setup", signed(fields[2]))
            put(f"fill.{fields[0]}.{corner}.hold", signed(fields[3]))

    # Model check: the worst difference of each kind at any port and point
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(views, f"check_model_{mode}_{corner}.log")
            source = text(path)
            timed = find(rf"^models: {mode} {corner}: (\d+) figures timed .* PASS$", source, path)[0]
            worst = {}
            for kind in ("setup", "hold", "min_latency", "max_latency", "mean_latency"):
                worst[kind] = float(find(rf"^models: {mode} {corner}: all\s+{kind}\s+worst ([-+][\d.]+) ns",
                                         source, path)[0])
            latency = max((worst[kind] for kind in ("min_latency", "max_latency", "mean_latency")), key=abs)
            put(f"model.{mode}.{corner}.figures", timed)
            put(f"model.{mode}.{corner}.setup", signed(worst["setup"], 4))
            put(f"model.{mode}.{corner}.hold", signed(worst["hold"], 4))
            put(f"model.{mode}.{corner}.latency", signed(latency, 4))
            put(f"model.{mode}.{corner}.result", "pass")

    # Routed netlist in the trial, with the block as top
    for mode in MODES:
        for corner, name in CORNERS.items():
            path = os.path.join(views, f"trial_netlist_{mode}_{name}.log")
            source = text(path)
            find(r"^trial: PASS$", source, path)
            for kind in ("setup", "hold"):
                slack = find(rf"^trial: {mode}\s+{name}\s+worst {kind}\s+slack\s+(\S+) ns", source, path)[0]
                put(f"netlist.{mode}.{corner}.{kind}", signed(slack))

    # Shift crossings without their exceptions, and the capture-point file
    path = os.path.join(views, "capture_summary.tsv")
    with open(path) as handle:
        for row in csv.reader((line for line in handle if not line.startswith("#")), delimiter="\t"):
            clock, corner, listed, misses, worst = row
            if (f"capture.{clock}.listed", listed) not in figures:
                put(f"capture.{clock}.listed", listed)
            put(f"capture.{clock}.{corner}", misses)
            if worst != "-":
                put(f"capture.{clock}.{corner}.worst", f"{float(worst):.3f}")
    for corner in CORNERS:
        total = sum(int(value) for name, value in figures if name.endswith(f".{corner}")
                    and name.startswith("capture.") and name.count(".") == 2)
        put(f"capture.all.{corner}", total)
    listed = dict((name, value) for name, value in figures if name.startswith("capture.") and name.endswith(".listed"))
    put("capture.all.listed", sum(int(value) for value in listed.values()))
    path = os.path.join(views, "crossing_cases.log")
    source = text(path)
    for corner, name in CORNERS.items():
        find(rf"^case crossings_{name}: failed as expected .* at no other endpoint$", source, path)
        put(f"crossings.{corner}.others", "none")
    path = os.path.join(views, "mayapple_cac_capture_points.txt")
    section = None
    counts = {}
    for line in text(path).split("\n"):
        if line.startswith("["):
            section = line.strip("[]")
            counts[section] = 0
        elif line and not line.startswith("#") and section:
            counts[section] += 1
    for clock in ("pix_clk", "reg_clk"):
        put(f"points.{clock}", counts.get(clock, 0))
    path = os.path.join(views, "capture_shift.log")
    put("gate.registers", find(r"^capture: shift \S+ clocks (\d+) registers$", text(path), path)[0])

    # Crossings of the instance-context files
    for mode in MODES:
        path = os.path.join(views, "crossings_func.tsv" if mode == "func" else "crossings_shift_hold.tsv")
        rows = [line.split("\t") for line in text(path).split("\n") if line and not line.startswith("#")]
        for source_clock, target_clock in (("reg_clk", "pix_clk"), ("pix_clk", "reg_clk")):
            for kind in ("launch", "capture"):
                put(f"crossing.{mode}.{source_clock}.{kind}",
                    sum(1 for row in rows if row[:3] == [kind, source_clock, target_clock]))
        put(f"crossing.{mode}.outputs", sum(1 for row in rows if row[0] == "output"))
        put(f"crossing.{mode}.reset_ends", sum(1 for row in rows if row[0] == "reset_end"))

    # Chip trial, with the instance-context files and without them
    for mode in MODES:
        for corner, name in CORNERS.items():
            path = os.path.join(views, f"chip_current_instance_{mode}_{name}.log")
            source = text(path)
            find(r"^chip trial: PASS$", source, path)
            for kind in ("setup", "hold"):
                slack = find(rf"^chip trial: {mode}\s+{name}\s+worst {kind}\s+slack\s+(\S+) ns", source, path)[0]
                put(f"chip.{mode}.{corner}.{kind}", signed(slack))
    path = os.path.join(views, f"chip_prefix_func_{CORNERS['slow']}.log")
    find(r"^chip trial: PASS$", text(path), path)
    put("chip.prefix.func.slow", "pass")
    path = os.path.join(views, "chip_cases.log")
    source = text(path)
    for mode in MODES:
        for corner, name in CORNERS.items():
            timing, setup, hold, load = find(
                rf"^case chip_bare_{mode}_{name}: failed as expected without the instance file: timing at (\d+)"
                rf" points \((\d+) setup, (\d+) hold\), no load limit at (\d+) outputs", source, path)[0]
            put(f"chip.bare.{mode}.{corner}.timing", timing)
            put(f"chip.bare.{mode}.{corner}.setup", setup)
            put(f"chip.bare.{mode}.{corner}.hold", hold)
            put(f"chip.bare.{mode}.{corner}.loads", load)
    put("chip.groups.untimed", find(r"^case chip_groups_\S+: failed as expected: (\d+) of", source, path)[0])

    # Supplies and routing of the trial top
    path = os.path.join(views, "trial_R0_func_slow_1p08V_125C.log")
    source = text(path)
    stripes = 0
    for net in ("VDD", "VSS"):
        vias, count = find(rf"^trial: {net} (\d+) vias from TopMetal2, (\d+) block stripes, 0 without", source, path)[0]
        put(f"supply.{net}.vias", vias)
        stripes += int(count)
    put("supply.stripes", stripes)
    path = os.path.join(views, "trial_route.log")
    source = text(path)
    put("route.nets", find(r"^route trial: (\d+) nets routed, 0 open, 0 router violations", source, path)[0])
    track = find(r"^route trial: cross_west crosses .* \(block y = ([\d.]+)\)", source, path)[0]
    put("route.track_y", f"{float(track):.2f}")

    rule = "# " + "=" * 78
    with open(out, "w") as handle:
        handle.write(f"{rule}\n# {os.path.basename(out)}\n# Generated by scripts/views_figures.py from {views}\n{rule}\n\n")
        for name, value in figures:
            handle.write(f"{name:<40} {value}\n")
    print(f"figures: {len(figures)} figures of run {run} written to {out} PASS")


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        print(f"figures: {error} FAIL")
        sys.exit(1)
