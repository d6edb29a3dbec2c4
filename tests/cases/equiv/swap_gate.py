#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# swap_gate.py : netlist copy with one AND gate made an OR
# ------------------------------------------------------------------------------
# usage: swap_gate.py NETLIST COPY [OUTPUT]
#
# The AND nearest to the outputs (or to the output bus OUTPUT) is taken, so
# that the checker can trace the difference in a few cycles. Gates swapped
# behind the cluster's ring outputs left it without an answer after 4 to 14
# minutes, which fails the check but shows no trace.

import re
import sys
from collections import deque

source, target = sys.argv[1:3]
start_bus = sys.argv[3] if len(sys.argv) > 3 else None
text = open(source).read()

# ------------------------------------------------------------------------------
# Cells and their nets
# ------------------------------------------------------------------------------
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
cell_pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

driver = {}
inputs = {}
kinds = {}
places = {}
for cell in cell_pattern.finditer(text):
    kind, name, pins = cell.group(1), cell.group(2), cell.group(3)
    kinds[name] = kind
    places[name] = cell.span(1)
    inputs[name] = []
    for pin, net in pin_pattern.findall(pins):
        net = net.strip()
        if pin in OUTPUT_PINS:
            driver[net] = name
        else:
            inputs[name].append((pin, net))

ports = []
for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
    if match.group(1):
        high, low = int(match.group(2)), int(match.group(3))
        ports += [f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    else:
        ports.append(match.group(4))

# ------------------------------------------------------------------------------
# Nearest AND2 behind an output
# ------------------------------------------------------------------------------
# Walk back through logic and the data pins of flops. Clock gates and macros
# end a path, and scan is held off. The scan outputs are not compared, so they
# are left out.
chosen = None
seen = set()
starts = [port for port in ports if not port.startswith("scan_out")]
if start_bus:
    starts = [port for port in starts if port.split("[")[0] == start_bus]
    if not starts:
        sys.exit(f"swap_gate.py: {source} has no output {start_bus}")
queue = deque(sorted(starts))
while queue and chosen is None:
    net = queue.popleft()
    name = driver.get(net)
    if name is None or name in seen:
        continue
    seen.add(name)
    kind = kinds[name]
    if kind.startswith("AND2x2_"):
        chosen = name
    elif kind.startswith(("DFF", "SDF")):
        queue.extend(net for pin, net in inputs[name] if pin == "D")
    elif not kind.startswith("ICG"):
        queue.extend(net for pin, net in inputs[name] if pin != "CLK")

if chosen is None:
    sys.exit(f"swap_gate.py: no AND2x2 lies behind an output of {source}")

# OR2x2 has the same pins A, B and Y.
start, end = places[chosen]
kind = kinds[chosen]
swapped = kind.replace("AND2x2_", "OR2x2_", 1)
text = text[:start] + swapped + text[end:]
open(target, "w").write(text)
print(f"swap_gate.py: {chosen} {kind} made {swapped} in {target}")
