#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design.py : design description of the patched copy
# ------------------------------------------------------------------------------
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('--base', required=True, help='design description of release 1.0')
parser.add_argument('--src', required=True, help='folder of the patched copy')
parser.add_argument('--plusargs', nargs='*', default=[], help='runs that the patch adds')
parser.add_argument('--period-ns', help='core clock period that every run of the bench takes')
parser.add_argument('--sdc', nargs='*', help='constraints of the flow, in place of the base ones')
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.base))


def patched(path):
    if path.split('/')[0] in ('rtl', 'tb', 'model'):
        return f'{arguments.src}/{path}'
    return path


design['files'] = [patched(path) for path in design['files']]
design['model'] = patched(design['model'])
design['bench']['files'] = [patched(path) for path in design['bench']['files']]
design['bench']['inc'] = [patched(path) for path in design['bench']['inc']]
design['bench']['plusargs'] += [words for words in arguments.plusargs
                                if words not in design['bench']['plusargs']]
if arguments.period_ns:
    design['bench']['plusargs'] = [f'{words} +period_ns={arguments.period_ns}'
                                   for words in design['bench']['plusargs']]
    for clock in design['clocks']:
        if clock['port'] == 'clk':
            clock['period_ns'] = clock['target_ns'] = float(arguments.period_ns)
if arguments.sdc:
    design['flow']['sdc'] = arguments.sdc
with open(arguments.out, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
