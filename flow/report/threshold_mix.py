#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# threshold_mix.py : cells and leakage by threshold voltage
# ------------------------------------------------------------------------------
# Each cell's leakage is its Liberty figure without a state condition, the
# library's own mean over its states. A netlist after --copies counts that many
# times, as the tile does in the cluster.

import argparse
import gzip
import re
import sys
from collections import Counter

THRESHOLDS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}

parser = argparse.ArgumentParser()
parser.add_argument('--lib', nargs='+', required=True, help='Liberty files of one corner')
parser.add_argument('--netlist', action='append', required=True, help='NETLIST or NETLIST:COPIES')
parser.add_argument('--title', default='')
arguments = parser.parse_args()


def liberty_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


# unit, then each cell's unconditioned leakage on its supply pin
leakage = {}
for path in arguments.lib:
    text = liberty_text(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"1([munpf]?)W"', text)
    if not unit:
        sys.exit(f'threshold_mix.py: no leakage unit in {path}')
    scale = {'m': 1e3, 'u': 1.0, 'n': 1e-3, 'p': 1e-6, 'f': 1e-9, '': 1e6}[unit.group(1)]
    cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text))
    for index, match in enumerate(cells):
        body = text[match.end():cells[index + 1].start() if index + 1 < len(cells) else len(text)]
        groups = re.findall(r'leakage_power\s*\(\s*\)\s*\{([^}]*)\}', body)
        plain = [group for group in groups if 'when' not in group and 'VSS' not in group]
        if not plain:
            continue
        value = re.search(r'value\s*:\s*([-0-9.eE+]+)', plain[0])
        leakage[match.group(1)] = float(value.group(1)) * scale

# cells of each netlist, by master
cells = Counter()
power = Counter()
missing = Counter()
for entry in arguments.netlist:
    path, _, copies = entry.partition(':')
    copies = int(copies or 1)
    with open(path) as handle:
        for master in re.findall(r'^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S+\s*\(', handle.read(), re.M):
            if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
                continue
            threshold = THRESHOLDS[master.rsplit('_', 1)[1]]
            cells[threshold] += copies
            if master not in leakage:
                missing[master] += copies
                continue
            power[threshold] += leakage[master] * copies

if missing:
    sys.exit(f'threshold_mix.py: no leakage for {", ".join(sorted(missing))}')
if not cells:
    sys.exit('threshold_mix.py: no kit cells found')

total_cells = sum(cells.values())
total_power = sum(power.values())
if arguments.title:
    print(arguments.title)
print(f'{"threshold":10} {"cells":>8} {"share":>7} {"leakage_uW":>11} {"share":>7}')
for threshold in ('RVT', 'LVT', 'SLVT'):
    print(f'{threshold:10} {cells[threshold]:8d} {100 * cells[threshold] / total_cells:6.1f}% '
          f'{power[threshold]:11.2f} {100 * power[threshold] / total_power:6.1f}%')
print(f'{"all":10} {total_cells:8d} {100.0:6.1f}% {total_power:11.2f} {100.0:6.1f}%')
