#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_changes.py : die windows where two DEFs of one block differ
# ------------------------------------------------------------------------------
# Lists the 10 um windows that hold a component whose master, place or
# orientation differs between the two files, or any wire of a net whose
# routing differs, so that DRC of unchanged windows can carry over.

import argparse
import math
import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"layout_changes.py: {path} is no DEF with units")
    units = int(units.group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"layout_changes.py: no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = (words[2], place.groups() if place else None)
    expected = int(re.search(r"\nCOMPONENTS (\d+) ;", text).group(1))
    if len(components) != expected:
        sys.exit(f"layout_changes.py: {len(components)} of {expected} COMPONENTS read in {path}")
    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        section = re.search(rf"\n{name} (\d+) ;(.*?)\nEND {name}", text, re.S)
        if not section:
            sys.exit(f"layout_changes.py: no {name} in {path}")
        entries = re.split(r"\n\s*- ", section.group(2))[1:]
        if len(entries) != int(section.group(1)):
            sys.exit(f"layout_changes.py: {len(entries)} of {section.group(1)} {name} read in {path}")
        for entry in entries:
            nets[(name, entry.split()[0])] = entry
    return units, components, nets


def paths(entry):
    # each wire path of a net, with '*' taken from the point before
    found = []
    for piece in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER|SHIELD)\b", entry)[1:]:
        path = []
        last = [None, None]
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece):
            values = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            if None not in values:
                path.append(tuple(values))
                last = values
        if path:
            found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Windows where two DEFs of one block differ.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()

    units, before_cells, before_nets = read_def(options.before)
    _, after_cells, after_nets = read_def(options.after)
    width, height = options.die
    columns, lines = math.ceil(width / 10), math.ceil(height / 10)

    def window(x, y):
        return (min(columns - 1, max(0, int(x / units // 10))), min(lines - 1, max(0, int(y / units // 10))))

    # A window's cut-out also holds the shapes just outside it, so each
    # change counts in every window within a micron of it.
    margin = units

    def mark(x0, y0, x1, y1, into=None):
        (c0, r0) = window(x0 - margin, y0 - margin)
        (c1, r1) = window(x1 + margin, y1 + margin)
        for column in range(c0, c1 + 1):
            for line in range(r0, r1 + 1):
                changed.add((column, line))
                if into is not None:
                    into.add((column, line))

    changed = set()
    cell_windows = set()
    cells = 0
    for name in set(before_cells) | set(after_cells):
        old, new = before_cells.get(name), after_cells.get(name)
        if old == new:
            continue
        cells += 1
        for entry in (old, new):
            if entry and entry[1]:
                x, y = int(entry[1][0]), int(entry[1][1])
                mark(x, y, x + 2 * units, y + units, cell_windows)
    wired = 0
    for key in set(before_nets) | set(after_nets):
        old, new = before_nets.get(key, ""), after_nets.get(key, "")
        if old == new:
            continue
        wired += 1
        for entry in (old, new):
            for path in paths(entry):
                for (x0, y0), (x1, y1) in zip(path, path[1:] or path):
                    mark(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    print(f"components changed {cells}, nets with other wiring {wired}")
    print(f"windows with changed cells {len(cell_windows)}, changed in all {len(changed)} of {columns * lines}")
    for column, line in sorted(changed):
        print(f"window {column} {line}{' cells' if (column, line) in cell_windows else ''}")


if __name__ == "__main__":
    main()
