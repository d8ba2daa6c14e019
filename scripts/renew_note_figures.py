#!/usr/bin/env python3
# ==============================================================================
# renew_note_figures.py
# Integration notes' figures rewritten from a views run
# ==============================================================================

"""Usage: renew_note_figures.py NOTES FIGURES

Rewrites in place every figure that scripts/check_note_figures.py compares,
in the same tables and sentences, with the figures file of the views run,
at the digits that the notes quote, and names that run in the tables'
titles. A figure that no longer fits its table column stops the rewrite."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_note_figures as check  # noqa: E402


def formatted(quoted, measured):
    if quoted.endswith(","):
        return formatted(quoted[:-1], measured) + ","
    if not re.fullmatch(r"[-+]?\d[\d,]*(?:\.\d+)?", quoted):
        return measured
    try:
        value = float(measured.replace(",", ""))
    except ValueError:
        return measured
    digits = len(quoted.split(".")[1]) if "." in quoted else 0
    text = f"{value:,.{digits}f}" if "," in quoted else f"{value:.{digits}f}"
    if quoted.startswith("+") and value >= 0:
        text = "+" + text
    return text


def renew_tables(lines, figures, run, tables):
    for title, labels, templates in tables:
        heads = [i for i, line in enumerate(lines) if re.match(rf"\.\. table:: {re.escape(title)} \(run \w+\)$", line)]
        if len(heads) != 1:
            sys.exit(f"renew: table '{title}' found {len(heads)} times")
        head = heads[0]
        lines[head] = re.sub(r"\(run \w+\)$", f"(run {run})", lines[head])
        borders = [i for i in range(head + 1, len(lines)) if re.fullmatch(r"\s*=[= ]*", lines[i])][:3]
        if len(borders) != 3:
            sys.exit(f"renew: table '{title}' has no simple-table borders")
        spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
        for index in range(borders[1] + 1, borders[2]):
            line = lines[index].ljust(spans[-1][1])
            cells = [line[start:end].strip() for start, end in spans]
            if not cells[0]:
                sys.exit(f"renew: table '{title}' has a row of more than one line")
            fields = {label: check.LABELS.get(label, {}).get(cell, cell) for label, cell in zip(labels, cells)}
            values = [template.format(**fields) for template in templates]
            positions = []
            for column, (start, end) in enumerate(spans[len(labels):], len(labels)):
                for match in check.TOKEN.finditer(line[start:end]):
                    positions.append((column, start + match.start(), start + match.end()))
            if len(positions) != len(values):
                sys.exit(f"renew: table '{title}', row '{' '.join(cells[:len(labels)])}' has {len(positions)} figures")
            for (column, start, end), name in reversed(list(zip(positions, values))):
                if name not in figures:
                    sys.exit(f"renew: the run gave no figure {name}")
                new = formatted(line[start:end], figures[name])
                rest = line[end:]
                if len(new) < end - start:
                    rest = " " * (end - start - len(new)) + rest
                elif len(new) > end - start:
                    spare = len(rest) - len(rest.lstrip(" "))
                    if spare - (len(new) - (end - start)) < 2 and rest.strip():
                        sys.exit(f"renew: {new} does not fit its column in table '{title}'")
                    rest = rest[len(new) - (end - start):]
                line = line[:start] + new + rest
            lines[index] = line.rstrip()


def renew_sentences(source, figures, sentences):
    for pattern, names in sentences:
        loose = pattern.replace(" +", r"\s+").replace(" ", r"\s+")
        match = re.search(loose, source)
        if not match:
            sys.exit(f"renew: no sentence like '{pattern}'")
        for group in range(len(names), 0, -1):
            name = names[group - 1]
            if name not in figures:
                sys.exit(f"renew: the run gave no figure {name}")
            start, end = match.span(group)
            source = source[:start] + formatted(source[start:end], figures[name]) + source[end:]
    return source


def main():
    notes, figures_file = check.arguments(sys.argv, __doc__)
    tables, sentences = check.TABLES, check.SENTENCES
    figures = check.read_figures(figures_file)
    run = figures.get("run")
    if not run:
        sys.exit(f"renew: {figures_file} names no run")
    with open(notes) as handle:
        lines = handle.read().split("\n")
    renew_tables(lines, figures, run, tables)
    source = renew_sentences("\n".join(lines), figures, sentences)
    with open(notes, "w") as handle:
        handle.write(source)
    print(f"renew: {notes} takes the figures of run {run}")


if __name__ == "__main__":
    main()
