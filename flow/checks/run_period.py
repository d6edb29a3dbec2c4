#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_period.py : core clock period of simulation runs
# ------------------------------------------------------------------------------

import argparse
import re

import netlist

# The testbench and the four-state bench print the period that they ran at.
PERIOD = re.compile(r"\bclk period (\d+(?:\.\d+)?) ns\b")


def main():
    parser = argparse.ArgumentParser(description="Simulation runs at another core clock period.")
    parser.add_argument("logs", nargs="+", help="logs of the runs")
    parser.add_argument("--period-ns", type=float, required=True, help="period that every run must take")
    options = parser.parse_args()

    wrong = 0
    for path in options.logs:
        periods = set()
        with netlist.open_text(path) as handle:
            for line in handle:
                match = PERIOD.search(line)
                if match:
                    periods.add(float(match.group(1)))
        if not periods:
            netlist.fail(f"{path}: no core clock period")
        if any(abs(period - options.period_ns) > 5e-4 for period in periods):
            print(f"note: {path} ran at {' '.join(f'{period:g}' for period in sorted(periods))} ns")
            wrong += 1
    print(f"note: {len(options.logs)} runs, {len(options.logs) - wrong} at {options.period_ns:g} ns")
    return netlist.result("run_period_mismatch", wrong, "0", wrong == 0, digits=0)


if __name__ == "__main__":
    netlist.run(main)
