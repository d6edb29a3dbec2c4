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

# The bench's quiet points, each window running from its own mark to the next
MARK = re.compile(r"SRAM_MARK (\S+) (\d+(?:\.\d+)?)$")
MARK_NAMES = ("setup", "idle", "busy1", "peak", "end")
WINDOWS = MARK_NAMES[:-1]

# One line per macro and window of the netlist run:
#   SRAM_PIN <window> <from ns> <to ns> <pin> <n> [<pin> <n>] <instance>
PIN_LINE = re.compile(r"SRAM_PIN (\S+) (\d+(?:\.\d+)?) (\d+(?:\.\d+)?) ((?:[a-z_]+ \d+ )+)(\S.*)$")
MACRO = re.compile(r"u_(vs0|vs1|mq0|mq1)_t(\d+)\.u_(ram|regfile)\b")
MEMORIES = ("vs0", "vs1", "mq0", "mq1")
TILES = range(8)
PINS = {"ram": ("ce_in",), "regfile": ("wen_in", "ren_in")}


def read_bench(path):
    rows = []
    marks = {}
    ended = False
    with netlist.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text in ("BENCH PASS", "BENCH FAIL"):
                ended = True
            if text.startswith("SRAM_MARK"):
                match = MARK.match(text)
                if not match or match.group(1) not in MARK_NAMES or match.group(1) in marks:
                    netlist.fail(f"{path}:{number}: cannot read '{text}'")
                marks[match.group(1)] = float(match.group(2))
            elif text.startswith("SRAM "):
                match = LINE.match(text)
                if not match:
                    netlist.fail(f"{path}:{number}: cannot read '{text}'")
                rows.append((match.group(1), int(match.group(2)), match.group(3),
                             int(match.group(4)), int(match.group(5))))
    if not rows:
        netlist.fail(f"{path}: no SRAM count lines")
    if not ended:
        netlist.fail(f"{path}: the run did not end")
    return rows, marks


def counters(options, rows):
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


def read_pins(path):
    counts = {}
    with netlist.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text.startswith("SRAM_PIN"):
                continue
            match = PIN_LINE.match(text)
            macro = MACRO.search(match.group(5)) if match else None
            if not macro:
                netlist.fail(f"{path}:{number}: cannot read '{text}'")
            window = match.group(1)
            memory, tile, kind = macro.group(1), int(macro.group(2)), macro.group(3)
            fields = match.group(4).split()
            pins = dict(zip(fields[0::2], map(int, fields[1::2])))
            if (window not in WINDOWS or tile not in TILES or kind != ("ram" if memory.startswith("vs") else "regfile")
                    or tuple(pins) != PINS[kind] or len(pins) * 2 != len(fields)):
                netlist.fail(f"{path}:{number}: unexpected line '{text}'")
            if (window, tile, memory) in counts:
                netlist.fail(f"{path}:{number}: a second line for {window} tile {tile} {memory}")
            counts[(window, tile, memory)] = (float(match.group(2)), float(match.group(3)), pins)
    return counts


def pins(options, rows, marks):
    missing = [name for name in MARK_NAMES if name not in marks]
    if missing:
        netlist.fail(f"{options.log}: no SRAM_MARK line for {' '.join(missing)}, "
                     "so the pin counts have no windows")
    times = [marks[name] for name in MARK_NAMES]
    if times != sorted(times) or len(set(times)) != len(times):
        netlist.fail(f"{options.log}: the SRAM marks are out of order")

    # the model's accesses, and what each pin of the macro should show
    expected = {}
    for window, tile, memory, _, accesses in rows:
        if memory not in MEMORIES or window not in WINDOWS:
            netlist.fail(f"{options.log}: unexpected count of {window} tile {tile} {memory}")
        if memory.startswith("vs"):
            expected[(window, tile, memory)] = {"ce_in": accesses}
        elif accesses % 2:
            netlist.fail(f"{options.log}: {window} tile {tile} {memory}: "
                         f"{accesses} accesses are not a write and a read per message")
        else:
            expected[(window, tile, memory)] = {"wen_in": accesses // 2, "ren_in": accesses // 2}
    keys = [(window, tile, memory) for window in WINDOWS for tile in TILES for memory in MEMORIES]
    absent = [key for key in keys if key not in expected]
    if absent:
        netlist.fail(f"{options.log}: no model count for {' '.join(map(str, absent[0]))}")
    if not any(sum(ports.values()) for ports in expected.values()):
        netlist.fail(f"{options.log}: no SRAM access in the run")

    counts = read_pins(options.pins)
    absent = [key for key in keys if key not in counts]
    if absent:
        window, tile, memory = absent[0]
        netlist.fail(f"{options.pins}: no pin count for {len(absent)} macro windows, "
                     f"the first {window} tile {tile} {memory}")

    mismatch = 0
    shown = 0
    for window in WINDOWS:
        enabled = 0
        accesses = 0
        for tile in TILES:
            for memory in MEMORIES:
                start, end, seen = counts[(window, tile, memory)]
                opened = marks[window]
                closed = marks[MARK_NAMES[MARK_NAMES.index(window) + 1]]
                if abs(start - opened) > 0.05 or abs(end - closed) > 0.05:
                    netlist.fail(f"{options.pins}: {window} tile {tile} {memory} counted from {start} to {end} ns, "
                                 f"the bench's marks are {opened} and {closed} ns")
                for pin, count in seen.items():
                    wanted = expected[(window, tile, memory)][pin]
                    enabled += count
                    accesses += wanted
                    if count != wanted:
                        mismatch += abs(count - wanted)
                        if shown < 12:
                            print(f"note: {window} tile {tile} {memory} {pin}: {count} enabled edges, "
                                  f"{wanted} expected")
                        shown += 1
        print(f"note: {window} from {marks[window]:.1f} ns: {enabled} enabled edges at the pins of "
              f"{len(TILES) * len(MEMORIES)} macros for {accesses} accesses")
    if shown > 12:
        print(f"note: {shown - 12} more pin counts differ")
    return netlist.result("sram_pin_mismatch", mismatch, "0", mismatch == 0, digits=0)


def main():
    parser = argparse.ArgumentParser(description="SRAM enables against the accesses of a bench run.")
    parser.add_argument("log", help="log of the bench's workload run")
    parser.add_argument("--pins", help="log of the netlist run that counted the macros' pins")
    options = parser.parse_args()

    rows, marks = read_bench(options.log)
    if options.pins:
        return pins(options, rows, marks)
    return counters(options, rows)


if __name__ == "__main__":
    netlist.run(main)
