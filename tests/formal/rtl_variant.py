#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rtl_variant.py : RTL copy with one term of an assignment held constant
# ------------------------------------------------------------------------------
# The term must stand exactly once, as a whole name, in the signal's one
# continuous assignment. With --module the file's one module is renamed, so
# that the copy can stand beside the original.

import argparse
import re
import sys


def fail(message):
    print(f"rtl_variant: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy of an RTL file with one term of an assignment held constant.")
    parser.add_argument("source", help="RTL file")
    parser.add_argument("signal", help="signal whose assignment holds the term")
    parser.add_argument("term", help="term to hold, such as update_valid or ~rx_ready")
    parser.add_argument("value", choices=["0", "1"], help="value of the term")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--module", help="new name of the file's module")
    options = parser.parse_args()

    text = open(options.source).read()

    if options.module:
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            fail(f"{len(modules)} modules in {options.source}, expected one")
        text = re.sub(rf"^module\s+{modules[0]}\b", f"module {options.module}", text, flags=re.M)

    assignments = list(re.finditer(rf"\bassign\s+{re.escape(options.signal)}\s*=([^;]*);", text))
    if len(assignments) != 1:
        fail(f"{len(assignments)} continuous assignments of {options.signal}, expected one")
    assignment = assignments[0]

    terms = list(re.finditer(rf"(?<![\w~!]){re.escape(options.term)}(?!\w)", assignment.group(1)))
    if len(terms) != 1:
        fail(f"{options.term} stands {len(terms)} times in the assignment of {options.signal}, expected once")
    start = assignment.start(1) + terms[0].start()
    end = assignment.start(1) + terms[0].end()
    text = text[:start] + f"1'b{options.value}" + text[end:]

    open(options.output, "w").write(text)
    changed = re.search(rf"\bassign\s+{re.escape(options.signal)}\s*=[^;]*;", text).group(0)
    print(f"note: {' '.join(changed.split())}")


if __name__ == "__main__":
    main()
