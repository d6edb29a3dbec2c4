#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cones.py : changed register cones between two synthesized netlists
# ------------------------------------------------------------------------------
"""Find the registers whose next state differs between the base and the
patched netlist, and write the cells that the layout must gain.

Registers are paired by instance name. A register whose fan-in cone has the
same structure in both netlists (cell functions and leaf registers alike) is
unchanged. Each other one is compared by its next-state function with an SMT
solver, and only a proved equality leaves it out. The cones of the changed
registers are copied down to the nets that the routed base layout already has:
a patched net whose structure or proved function equals a routed net is taken
from the layout.
"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
def read_functions(lib_paths):
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
            name = cell_match.group(1)
            start = cell_match.end()
            following = text.find('\n  cell (', start)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin = pin_match.group(1)
                block = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
                function = re.search(r'function\s*:\s*"([^"]*)"', block)
                pins[pin] = (direction.group(1) if direction else None,
                             function.group(1).strip() if function else None)
            functions.setdefault(name, pins)
    return functions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
NAME = r'(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        self.cells = {}      # instance -> (master, {pin: net})
        self.ports = {}      # port bit -> direction
        self.driver = {}     # net -> (instance, pin)
        self.loads = {}      # net -> [(instance, pin)]
        text = Path(path).read_text()
        body = text[text.index(';') + 1:]
        for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?);', body, re.M):
            direction, _, high, low, port = match.groups()
            if high is None:
                self.ports[port] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f'{port}[{bit}]'] = direction
        for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
            if clean(match.group(1)) not in self.ports:
                raise SystemExit(f'cones.py: {path} assigns {match.group(1)}, which is not a port')
        statement = re.compile(r'^\s*([A-Za-z_]\w*)\s+' + NAME + r'\s*\((.*?)\);', re.M | re.S)
        for match in statement.finditer(body):
            master, instance, pins_text = match.groups()
            if master in ('input', 'output', 'wire', 'module'):
                continue
            pins = {}
            for pin_match in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins_text):
                if pin_match.group(2):
                    pins[pin_match.group(1)] = clean(pin_match.group(2))
            self.cells[clean(instance)] = (master, pins)

    def index(self, functions):
        for instance, (master, pins) in self.cells.items():
            if master not in functions:
                raise SystemExit(f'cones.py: no Liberty view of {master} ({instance})')
            for pin, net in pins.items():
                direction = functions[master].get(pin, (None, None))[0]
                if direction == 'output':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


def is_register(master):
    return master.startswith(('DFF', 'SDF', 'ICG'))


def data_pins(master):
    return ['ENA'] if master.startswith('ICG') else ['D']


# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
class Structure:
    """Structural key of each net: leaves are register outputs and ports."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.keys = {}

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.keys[current] = ('port', current)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.cells[instance]
            if is_register(master):
                self.keys[current] = ('register', instance, pin)
                stack.pop()
                continue
            inputs = self.inputs(master, pins)
            missing = [net_in for _, net_in in inputs if net_in not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[master][pin][1]
            self.keys[current] = hash((function, tuple((name, self.keys[net_in]) for name, net_in in inputs)))
            stack.pop()
        return self.keys[net]

    def inputs(self, master, pins):
        names = sorted(name for name, (direction, _) in self.functions[master].items()
                       if direction == 'input' and name in pins)
        return [(name, pins[name]) for name in names]


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
WIDTH = 512
MASK = (1 << WIDTH) - 1

def leaf_value(leaf):
    digest = hashlib.sha256(repr(leaf).encode()).digest()
    return int.from_bytes(hashlib.shake_256(digest).digest(WIDTH // 8), 'little')


def python_function(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', '0', text))
    return text


class Simulation:
    """Random words on every leaf, the same word for a leaf in both netlists."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.compiled = {}

    def evaluate(self, master, pin, operands):
        key = (master, pin)
        if key not in self.compiled:
            inputs = sorted(name for name, (direction, _) in self.functions[master].items()
                            if direction == 'input')
            body = python_function(self.functions[master][pin][1])
            self.compiled[key] = (inputs, eval(f'lambda {", ".join(inputs) or "_=0"}: ({body}) & MASK',
                                               {'MASK': MASK}))
        inputs, function = self.compiled[key]
        return function(*[operands.get(name, 0) for name in inputs])

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or is_register(self.netlist.cells[driver[0]][0]):
                leaf = ('port', current) if driver is None else ('register', *driver)
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.cells[instance]
            inputs = [(name, pins[name]) for name, (direction, _) in self.functions[master].items()
                      if direction == 'input' and name in pins]
            missing = [net_in for _, net_in in inputs if net_in not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(master, pin, {name: self.values[net_in]
                                                               for name, net_in in inputs})
            stack.pop()
        return self.values[net]


# ------------------------------------------------------------------------------
# Next-state comparison
# ------------------------------------------------------------------------------
def smt_expression(function, operands):
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*+^]|1|0', function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return f'(not {primary()})'
        if token == '(':
            value = expression()
            position += 1
            return value
        if token == '1':
            return 'true'
        if token == '0':
            return 'false'
        return operands[token]

    def term():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] not in ('+', '^', ')'):
            if tokens[position] == '*':
                position += 1
            value = f'(and {value} {primary()})'
        return value

    def expression():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in ('+', '^'):
            operator = tokens[position]
            position += 1
            value = f'({"or" if operator == "+" else "xor"} {value} {term()})'
        return value

    return expression()


def cone_formula(netlist, functions, net, prefix, lines, leaves, done):
    stack = [net]
    while stack:
        current = stack[-1]
        name = f'{prefix}{len(done)}' if current not in done else None
        if current in done:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None or is_register(netlist.cells[driver[0]][0]):
            leaf = ('port', current) if driver is None else ('register', *driver)
            leaves.setdefault(leaf, f'leaf{len(leaves)}')
            done[current] = leaves[leaf]
            stack.pop()
            continue
        instance, pin = driver
        master, pins = netlist.cells[instance]
        inputs = [(pin_name, pins[pin_name]) for pin_name, (direction, _) in functions[master].items()
                  if direction == 'input' and pin_name in pins]
        missing = [net_in for _, net_in in inputs if net_in not in done]
        if missing:
            stack.extend(missing)
            continue
        operands = {pin_name: done[net_in] for pin_name, net_in in inputs}
        lines.append(f'(define-fun {name} () Bool {smt_expression(functions[master][pin][1], operands)})')
        done[current] = name
        stack.pop()
    return done[net]


def equality_query(base, patched, functions, base_nets, patched_nets):
    lines, leaves = [], {}
    results = []
    for netlist, prefix, nets in ((base, 'b', base_nets), (patched, 'p', patched_nets)):
        done = {}
        results.append([cone_formula(netlist, functions, net, prefix, lines, leaves, done)
                        for net in nets])
    script = ['(push 1)'] + [f'(declare-const {name} Bool)' for name in leaves.values()] + lines
    difference = ' '.join(f'(xor {a} {b})' for a, b in zip(*results))
    script += [f'(assert (or false {difference}))', '(check-sat)', '(pop 1)']
    return '\n'.join(script) + '\n'


def prove_all(queries, jobs):
    """True for each query whose difference is unsatisfiable."""
    if not queries:
        return []
    chunks = [list(range(index, len(queries), jobs)) for index in range(jobs)]
    processes = []
    for chunk in chunks:
        handle = tempfile.NamedTemporaryFile('w', suffix='.smt2', delete=False)
        handle.write('(set-option :timeout 120000)\n')
        for index in chunk:
            handle.write(queries[index])
        handle.close()
        processes.append((chunk, handle.name,
                          subprocess.Popen(['z3', handle.name], stdout=subprocess.PIPE, text=True)))
    answers = [None] * len(queries)
    for chunk, name, process in processes:
        output = process.communicate()[0].split()
        Path(name).unlink()
        if len(output) != len(chunk):
            raise SystemExit(f'cones.py: the solver answered {len(output)} of {len(chunk)} queries')
        for index, answer in zip(chunk, output):
            if answer not in ('sat', 'unsat'):
                raise SystemExit(f'cones.py: the solver gave no answer ({answer!r})')
            answers[index] = answer == 'unsat'
    return answers


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='base synthesized netlist')
    parser.add_argument('--patched', required=True, help='patched synthesized netlist')
    parser.add_argument('--layout', required=True, help='netlist of the routed base layout')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--prefix', required=True, help='name prefix of the copied cells and nets')
    parser.add_argument('--tcl', required=True, help='cells and connections for the layout')
    parser.add_argument('--report', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    base.index(functions)
    patched.index(functions)
    base_structure = Structure(base, functions)
    patched_structure = Structure(patched, functions)

    base_simulation = Simulation(base, functions)
    patched_simulation = Simulation(patched, functions)

    # registers and clock gates that are new or whose next state changed
    new_registers, changed, proved_equal, to_prove, same = [], [], [], [], []
    for instance, (master, pins) in sorted(patched.cells.items()):
        if not is_register(master):
            continue
        if instance not in base.cells:
            new_registers.append(instance)
            continue
        base_pins = base.cells[instance][1]
        pins_compared = data_pins(master)
        if any(base_simulation.value(base_pins[pin]) != patched_simulation.value(pins[pin])
               for pin in pins_compared):
            changed.append(instance)
            continue
        if all(base_structure.key(base_pins[pin]) == patched_structure.key(pins[pin])
               for pin in pins_compared):
            same.append(instance)
            continue
        to_prove.append(instance)
    queries = [equality_query(base, patched, functions,
                              [base.cells[name][1][pin] for pin in data_pins(base.cells[name][0])],
                              [patched.cells[name][1][pin] for pin in data_pins(patched.cells[name][0])])
               for name in to_prove]
    for instance, equal in zip(to_prove, prove_all(queries, arguments.jobs)):
        (proved_equal if equal else changed).append(instance)
    changed.sort()
    removed_registers = sorted(name for name, (master, _) in base.cells.items()
                               if is_register(master) and name not in patched.cells)
    if removed_registers:
        raise SystemExit(f'cones.py: the patch removes registers: {removed_registers[:10]}')

    # Nets by structure and by simulated value in the routed netlist of the
    # base, which the cones can share. Layout repair renames and rebuilds some
    # logic, so the routed netlist's own functions are compared, not the
    # synthesized ones.
    layout = Netlist(arguments.layout)
    layout.index(functions)
    layout_structure = Structure(layout, functions)
    layout_simulation = Simulation(layout, functions)
    base_by_key, base_by_value = {}, {}
    for net in sorted(layout.driver):
        if net in layout.ports:
            continue
        base_by_key.setdefault(layout_structure.key(net), net)
        base_by_value.setdefault(layout_simulation.value(net), net)

    # Copy each cone down to shared nets. A net shared by its value alone is
    # proved equal afterwards, and the walk is made again without those that
    # fail.
    refused = set()
    while True:
        copied, new_nets, shared, by_value = {}, set(), {}, {}
        stack = [patched.cells[name][1][pin] for name in new_registers + changed
                 for pin in data_pins(patched.cells[name][0])]
        for name in new_registers:
            master, pins = patched.cells[name]
            stack += [net for pin, net in pins.items()
                      if functions[master][pin][0] == 'input' and pin not in data_pins(master)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = patched.driver.get(net)
            if driver is None:
                shared[net] = ('port', net)
                continue
            instance, pin = driver
            master, pins = patched.cells[instance]
            if is_register(master):
                if instance in new_registers:
                    new_nets.add(net)
                else:
                    shared[net] = ('register', instance, pin)
                continue
            base_net = base_by_key.get(patched_structure.key(net))
            if base_net is None and net not in refused:
                base_net = base_by_value.get(patched_simulation.value(net))
                if base_net is not None:
                    by_value[net] = base_net
            if base_net is not None:
                shared[net] = ('net', base_net)
                continue
            copied[instance] = (master, pins)
            new_nets.add(net)
            stack += [net_in for pin_name, net_in in pins.items()
                      if functions[master][pin_name][0] == 'input']
        pending = sorted(by_value)
        queries = [equality_query(layout, patched, functions, [by_value[net]], [net]) for net in pending]
        failed = [net for net, equal in zip(pending, prove_all(queries, arguments.jobs)) if not equal]
        print(f'cones.py: {len(pending)} nets shared by value, {len(failed)} refused by the solver')
        if not failed:
            break
        refused.update(failed)

    # names in the layout
    net_names = {}
    for index, net in enumerate(sorted(new_nets)):
        net_names[net] = f'{arguments.prefix}_net{index}'
    cell_names = {}
    for index, instance in enumerate(sorted(copied)):
        cell_names[instance] = f'{arguments.prefix}_cell{index}'
    for instance in new_registers:
        cell_names[instance] = instance

    def target(net):
        if net in net_names:
            return ['new', net_names[net]]
        kind = shared[net]
        return list(kind)

    with open(arguments.tcl, 'w') as tcl:
        tcl.write('# generated by flow/eco/cones.py: cells and connections of the changed cones\n')
        tcl.write(f'set eco_nets {{{" ".join(sorted(net_names.values()))}}}\n')
        tcl.write('set eco_cells {\n')
        for instance in sorted(cell_names, key=lambda name: cell_names[name]):
            master, pins = patched.cells.get(instance) or copied[instance]
            connections = ' '.join(f'{{{pin} {{{" ".join(target(net))}}}}}' for pin, net in sorted(pins.items()))
            tcl.write(f'  {{{{{cell_names[instance]}}} {master} {{{connections}}}}}\n')
        tcl.write('}\n')
        tcl.write('set eco_reconnect {\n')
        for instance in changed:
            for pin in data_pins(patched.cells[instance][0]):
                tcl.write(f'  {{{{{instance}}} {pin} {{{" ".join(target(patched.cells[instance][1][pin]))}}}}}\n')
        tcl.write('}\n')

    with open(arguments.report, 'w') as report:
        report.write('# generated by flow/eco/cones.py\n')
        report.write(f'new_registers   {len(new_registers)}\n')
        report.write(f'changed         {len(changed)}\n')
        report.write(f'same_structure  {len(same)}\n')
        report.write(f'proved_equal    {len(proved_equal)}\n')
        report.write(f'copied_cells    {len(copied)}\n')
        report.write(f'patch_cells     {len(copied) + len(new_registers)}\n')
        report.write(f'shared_nets     {len(shared)}\n')
        report.write(f'shared_by_value {len(by_value)}\n')
        for name in new_registers:
            report.write(f'new      {name} {patched.cells[name][0]}\n')
        for name in changed:
            report.write(f'changed  {name}\n')
        for name in proved_equal:
            report.write(f'equal    {name}\n')
        for instance in sorted(copied):
            report.write(f'copied   {cell_names[instance]} {copied[instance][0]} (patched {instance})\n')
    print(f'cones.py: {len(new_registers)} new registers, {len(changed)} changed, '
          f'{len(proved_equal)} proved equal, {len(copied)} cells copied')


if __name__ == '__main__':
    main()
