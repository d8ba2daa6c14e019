#!/usr/bin/env python3
# ==============================================================================
# check_note_figures.py
# Integration notes' figures against a views run
# ==============================================================================

"""Usage: check_note_figures.py NOTES FIGURES

Compares every figure that the integration notes quote from the views run
with the figures file that the run wrote. Each table must be found under
its title, which names the run, and each sentence must be found with its
figures. A
figure quoted with fewer digits than the file has is compared at the digits
quoted."""

import re
import sys

import docutils.core
import docutils.nodes

CORNERS = ("slow", "typ", "fast")

# Title, the columns that name a row, and the figures of the row's other
# columns in order. A row's label fields fill the braces.
TABLES = [
    ("Worst slack with the fill", ("mode", "corner"),
     ["fill.{mode}.{corner}.setup", "fill.{mode}.{corner}.hold"]),
    ("Clock latency after the clock pin", ("corner",),
     ["latency.{corner}.pix_clk.mean", "latency.{corner}.pix_clk.earliest", "latency.{corner}.pix_clk.latest",
      "latency.{corner}.reg_clk.mean", "latency.{corner}.reg_clk.earliest", "latency.{corner}.reg_clk.latest"]),
    ("Model check", ("mode", "corner"),
     ["model.{mode}.{corner}.figures", "model.{mode}.{corner}.setup", "model.{mode}.{corner}.hold",
      "model.{mode}.{corner}.latency", "model.{mode}.{corner}.result"]),
    ("Crossings of the instance-context files", ("mode", "clock"),
     ["crossing.{mode}.{clock}.launch", "crossing.{mode}.{clock}.capture"]),
    ("Capture points of the shift crossings", ("clock",),
     ["capture.{clock}.listed", "capture.{clock}.slow", "capture.{clock}.typ", "capture.{clock}.fast",
      "capture.{clock}.near", "capture.{clock}.any", "points.{clock}"]),
    ("Hold of the shift netlist without the crossing exceptions", ("corner",),
     ["capture.all.{corner}", "capture.all.listed", "capture.pix_clk.{corner}.worst", "crossings.{corner}.others"]),
    ("Routed netlist in the trial", ("mode", "corner"),
     ["netlist.{mode}.{corner}.setup", "netlist.{mode}.{corner}.hold"]),
    ("Chip trial", ("mode", "corner"),
     ["chip.{mode}.{corner}.setup", "chip.{mode}.{corner}.hold", "chip.bare.{mode}.{corner}.timing",
      "chip.bare.{mode}.{corner}.setup", "chip.bare.{mode}.{corner}.hold", "chip.bare.{mode}.{corner}.loads"]),
]

# Rows whose label is not the figure's own name
LABELS = {"clock": {"``pix_clk``": "pix_clk", "``reg_clk``": "reg_clk",
                    "reg_clk to pix_clk": "reg_clk", "pix_clk to reg_clk": "pix_clk"}}

# Sentences, with one figure a group
SENTENCES = [
    (r"The router's \(run (\w+)\) +yes +([\d.]+)", ["run", "wire.total_pf"]),
    (r"3\.5 \+ ([\d.]+) = ([\d.]+) ns after the edge at ``pix_clk``, and the earliest ([\d.]+) ns",
     ["latency.slow.pix_clk.mean", "budget.slow.vin.latest", "latency.slow.pix_clk.mean"]),
    (r"sees their hold: ([-\d.]+) ns at the slow corner \(run (\w+)\)", ["capture.pix_clk.slow.worst", "run"]),
    (r"``\[pix_clk\]`` \((\d+) names\)", ["points.pix_clk"]),
    (r"[Tt]he (\d+) configuration registers that it clocks", ["gate.registers"]),
    (r"This gave (\d+) vias on ``VDD`` and (\d+) on ``VSS``, with every one of the (\d+) stripes",
     ["supply.VDD.vias", "supply.VSS.vias", "supply.stripes"]),
    (r"All (\d+) nets were routed", ["route.nets"]),
    (r"reserved track at y = ([\d.]+) um in the block", ["route.track_y"]),
    (r"asynchronous groups left all (\d+) capture points", ["chip.groups.untimed"]),
]

TOKEN = re.compile(r"[-+]?\d[\d,]*(?:\.\d+)?|\bpass\b|\bnone\b")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, value = line.split(None, 1)
                figures[name] = value.strip()
    return figures


def same(quoted, measured):
    if quoted == measured:
        return True
    try:
        quoted_value = float(quoted.replace(",", ""))
        measured_value = float(measured.replace(",", ""))
    except ValueError:
        return False
    digits = len(quoted.split(".")[1]) if "." in quoted else 0
    return abs(quoted_value - measured_value) <= 0.5 * 10 ** -digits + 1e-12


def arguments(argv, usage=__doc__):
    if len(argv) != 3:
        print(usage)
        sys.exit(2)
    return argv[1], argv[2]


def main():
    notes, figures_file = arguments(sys.argv)
    tables_checked, sentences_checked = TABLES, SENTENCES
    figures = read_figures(figures_file)
    run = figures.get("run")
    with open(notes) as handle:
        source = handle.read()
    tree = docutils.core.publish_doctree(source, settings_overrides={"halt_level": 2, "report_level": 5})

    problems = []
    compared = 0

    def compare(where, name, quoted):
        nonlocal compared
        if name not in figures:
            problems.append(f"{where}: the run gave no figure {name}")
            return
        compared += 1
        if not same(quoted, figures[name]):
            problems.append(f"MISMATCH {where}: {name} is {quoted} in the notes, {figures[name]} in run {run}")

    tables = {}
    for table in tree.findall(docutils.nodes.table):
        titles = [node.astext() for node in table.findall(docutils.nodes.title)]
        if titles:
            tables.setdefault(titles[0], table)
    for title, labels, templates in tables_checked:
        found = [name for name in tables if name.startswith(title + " (run")]
        if len(found) != 1:
            problems.append(f"table '{title} (run {run})' is not in the notes")
            continue
        name = found[0]
        if name != f"{title} (run {run})":
            problems.append(f"MISMATCH table '{name}' names another run than {run}")
        table = tables[name]
        rows = 0
        for row in table.findall(docutils.nodes.row):
            if isinstance(row.parent, docutils.nodes.thead):
                continue
            cells = [entry.astext().strip() for entry in row.findall(docutils.nodes.entry)]
            fields = {}
            for label, cell in zip(labels, cells):
                fields[label] = LABELS.get(label, {}).get(cell, cell)
            tokens = TOKEN.findall(" ".join(cells[len(labels):]))
            where = f"'{title}', {' '.join(cells[:len(labels)])}"
            if len(tokens) != len(templates):
                problems.append(f"{where}: {len(tokens)} figures where {len(templates)} are checked")
                continue
            for template, token in zip(templates, tokens):
                compare(where, template.format(**fields), token)
            rows += 1
        if not rows:
            problems.append(f"'{title}' has no row")

    flat = re.sub(r"\s+", " ", source)
    for pattern, names in sentences_checked:
        match = re.search(pattern, flat)
        if not match:
            problems.append(f"no sentence like '{pattern}' in the notes")
            continue
        for name, quoted in zip(names, match.groups()):
            compare(f"sentence '{match.group(0)[:40]}...'", name, quoted)

    for problem in problems:
        print(f"notes: {problem}")
    if problems:
        print(f"notes: {len(problems)} problems in {compared} figures compared with run {run} FAIL")
        sys.exit(1)
    if not compared:
        print(f"notes: no figure compared with run {run} FAIL")
        sys.exit(1)
    print(f"notes: {compared} figures in {notes} agree with run {run} PASS")


if __name__ == "__main__":
    main()
