#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drc_windows.py : die windows that sampled DRC runs covered
# ------------------------------------------------------------------------------
# Sign-off's DRC on ASAP7 checks a draw of the die's 10 um windows, and each
# run with its own --seed draws others. Each window's cut-out holds every
# shape near the window whole, so the window is found from the median of its
# via centres. Run with the klayout Python module.

import argparse
import glob
import math
import os
import sys

import klayout.db as db

VIA_LAYERS = (21, 25)


def centres(layout, top, wanted):
    xs, ys = [], []
    for index in layout.layer_indexes():
        if not wanted(layout.get_info(index).layer):
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < 1.0 and box.height() < 1.0:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    return xs, ys


def window_of(path, columns, lines, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # Vias of the first metals lie in every window of cells; a window over
    # the top's straps alone falls back on any small shape.
    xs, ys = centres(layout, top, lambda layer: layer in VIA_LAYERS)
    if not xs:
        xs, ys = centres(layout, top, lambda layer: True)
    if not xs:
        sys.exit(f"drc_windows.py: no small shape in {path}")
    xs.sort()
    ys.sort()
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    return (min(columns - 1, int(x // (width / columns))), min(lines - 1, int(y // (height / lines))))


def main():
    parser = argparse.ArgumentParser(description="Windows covered by sampled DRC runs.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--list", action="store_true", help="print each covered window")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    options = parser.parse_args()

    width, height = options.die
    columns, lines = math.ceil(width / 10), math.ceil(height / 10)
    covered = set()
    for run in options.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc_windows.py: no window cut-outs in {run}/drc")
        windows = {window_of(path, columns, lines, width, height) for path in files}
        covered |= windows
        print(f"{run}: {len(files)} windows drawn, {len(windows)} found, {len(covered)} of {columns * lines} in all so far")
    print(f"covered {len(covered)} of {columns * lines} windows ({100.0 * len(covered) / (columns * lines):.1f}%)")
    if options.list:
        for column, line in sorted(covered):
            print(f"window {column} {line}")


if __name__ == "__main__":
    main()
