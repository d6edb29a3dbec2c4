#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py : SLVT share of standard cells
# ------------------------------------------------------------------------------

import argparse

import netlist


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of the standard cells.")
    parser.add_argument("files", nargs="+", help="netlists or DEF files, the top level first")
    parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram.*", "fakeregfile.*"],
                        help="regular expression of macro names, which are not counted")
    parser.add_argument("--level", default="", help="level named in the result, such as tile")
    options = parser.parse_args()
    figure = f"{options.level}_slvt_share_pct" if options.level else "slvt_share_pct"

    cells, top, _ = netlist.read_designs(options.files)
    counts = netlist.count_cells(cells, top, options.macro)

    # Taps, fillers and decaps carry no logic, so they are left out.
    standard = 0
    by_threshold = {}
    for cell, number in counts.items():
        tag = netlist.threshold(cell)
        if tag is None or netlist.PHYSICAL.match(cell):
            continue
        standard += number
        by_threshold[tag] = by_threshold.get(tag, 0) + number
    if standard == 0:
        netlist.fail(f"{top}: no standard cells")

    share = 100.0 * by_threshold.get("SL", 0) / standard
    print(f"note: {top}: {standard} standard cells, " +
          ", ".join(f"{tag} {number}" for tag, number in sorted(by_threshold.items())))
    return netlist.result(figure, share, f"<={options.limit:g}", share <= options.limit)


if __name__ == "__main__":
    netlist.run(main)
