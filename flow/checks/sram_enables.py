#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sram_enables.py : SRAM enable counts against expected accesses
# ------------------------------------------------------------------------------

import argparse
import re

import netlist

# One line per memory, tile and window of the bench:
#   SRAM <window> tile <t> <memory> enables <n> accesses <m>
# where enables is the tile's access counter (cycles with the enable asserted),
# accesses what the reference model expects, and mq the sum of mq0 and mq1.
LINE = re.compile(r"SRAM (.+?) tile (\d+) (vs0|vs1|mq0|mq1|mq) enables (\d+) accesses (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="SRAM enables against the accesses of a bench run.")
    parser.add_argument("log", help="log of the bench's workload run")
    options = parser.parse_args()

    rows = []
    ended = False
    with netlist.open_text(options.log) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text in ("BENCH PASS", "BENCH FAIL"):
                ended = True
            if not text.startswith("SRAM "):
                continue
            match = LINE.match(text)
            if not match:
                netlist.fail(f"{options.log}:{number}: cannot read '{text}'")
            rows.append((match.group(1), int(match.group(2)), match.group(3),
                         int(match.group(4)), int(match.group(5))))
    if not rows:
        netlist.fail(f"{options.log}: no SRAM count lines")
    if not ended:
        netlist.fail(f"{options.log}: the run did not end")

    enables = sum(row[3] for row in rows)
    accesses = sum(row[4] for row in rows)
    if accesses == 0:
        netlist.fail(f"{options.log}: no SRAM access in the run")
    extra = 0
    for window, tile, memory, enabled, expected in rows:
        if enabled != expected:
            print(f"note: {window} tile {tile} {memory}: {enabled} enables for {expected} accesses")
            extra += abs(enabled - expected)
    tiles = sorted({row[1] for row in rows})
    print(f"note: {len(rows)} counts over tiles {' '.join(map(str, tiles))}, "
          f"{enables} enables for {accesses} accesses")
    return netlist.result("sram_enable_mismatch", extra, "0", extra == 0, digits=0)


if __name__ == "__main__":
    netlist.run(main)
