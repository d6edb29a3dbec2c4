#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_request_miter.py : gated and open tile copies as one miter
# ------------------------------------------------------------------------------
# Each kit clock gate is a latch, open while CLK is low, and an AND, so a
# rising edge passes exactly when ENA | SE was high just before it. A flop
# behind gates is therefore taken as a flop on the root clock whose enable is
# the AND of the gate enables on its clock path. A clock that reaches a flop
# any other way, or a gated clock used as data, stops the script.

import argparse
import json
import sys

GATE_TYPE = "ICGx1_ASAP7_75t_R"
FLOP_TYPE = "$dff"
CONSTANTS = {"0", "1", "x", "z"}


def fail(message):
    print(f"clock_request_miter: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return format(value, "032b")


# ==============================================================================
# Netlist under construction
# ==============================================================================
class Miter:
    def __init__(self, name):
        self.name = name
        self.next_bit = 2
        self.ports = {}
        self.cells = {}
        self.netnames = {}

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, name, kind, parameters, directions, connections):
        if name in self.cells:
            fail(f"cell {name} made twice")
        self.cells[name] = {
            "hide_name": 1 if name.startswith("$") else 0,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def logic(self, name, kind, a, b=None):
        y = self.new_bits(1)
        if b is None:
            self.add_cell(name, kind, {"A_SIGNED": number(0), "A_WIDTH": number(len(a)),
                                       "Y_WIDTH": number(1)},
                          {"A": "input", "Y": "output"}, {"A": a, "Y": y})
        else:
            self.add_cell(name, kind, {"A_SIGNED": number(0), "A_WIDTH": number(len(a)),
                                       "B_SIGNED": number(0), "B_WIDTH": number(len(b)),
                                       "Y_WIDTH": number(1)},
                          {"A": "input", "B": "input", "Y": "output"}, {"A": a, "B": b, "Y": y})
        return y

    def check(self, name, kind, a):
        self.add_cell(name, kind, {}, {"A": "input", "EN": "input"}, {"A": a, "EN": ["1"]})

    def json(self):
        return {"creator": "clock_request_miter.py",
                "modules": {self.name: {"attributes": {"top": "00000000000000000000000000000001"},
                                        "ports": self.ports, "cells": self.cells,
                                        "netnames": self.netnames}}}


# ==============================================================================
# One copy of the tile
# ==============================================================================
def add_copy(miter, module, prefix, shared, clock_port):
    """Copy MODULE into the miter with its gates made flop enables."""
    if module.get("memories"):
        fail(f"{prefix}: memories left unmapped: {', '.join(module['memories'])}")

    bit_map = dict(shared)

    def bits(signal):
        mapped = []
        for bit in signal:
            if bit in CONSTANTS:
                mapped.append(bit)
                continue
            if bit not in bit_map:
                bit_map[bit] = miter.new_bits(1)[0]
            mapped.append(bit_map[bit])
        return mapped

    cells = module["cells"]
    if clock_port not in module["ports"]:
        fail(f"{prefix}: no clock port {clock_port}")
    root_clock = module["ports"][clock_port]["bits"][0]

    # gated clocks and their gates
    gate_of = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_TYPE:
            gclk = cell["connections"]["GCLK"][0]
            gate_of[gclk] = name

    # A gated clock may drive only flop clocks and gate clocks.
    for name, cell in cells.items():
        for port, signal in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                continue
            clock_port = (cell["type"] == FLOP_TYPE and port == "CLK") or \
                         (cell["type"] == GATE_TYPE and port == "CLK")
            if not clock_port and any(bit in gate_of for bit in signal):
                fail(f"{prefix}: gated clock used as data at {name}.{port}")
    for port_name, port in module["ports"].items():
        if any(bit in gate_of for bit in port["bits"]):
            fail(f"{prefix}: gated clock on port {port_name}")

    # enable of each gate, ENA | SE
    gate_enable = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_TYPE:
            connections = cell["connections"]
            gate_enable[name] = miter.logic(f"{prefix}.{name}.enable", "$or",
                                            bits(connections["ENA"]), bits(connections["SE"]))

    def clock_path(clock, owner):
        path = []
        while clock in gate_of:
            gate = gate_of[clock]
            if gate in path:
                fail(f"{prefix}: clock loop at {gate}")
            path.append(gate)
            clock = cells[gate]["connections"]["CLK"][0]
        if clock != root_clock:
            fail(f"{prefix}: {owner} is clocked by neither {clock_port} nor a gate of it")
        return tuple(path)

    path_enable = {}

    def enable_of(path):
        if path not in path_enable:
            if len(path) == 1:
                path_enable[path] = gate_enable[path[0]]
            else:
                path_enable[path] = miter.logic(f"{prefix}.{path[0]}.path_enable", "$and",
                                                gate_enable[path[0]], enable_of(path[1:]))
        return path_enable[path]

    for gate in gate_enable:
        clock_path(cells[gate]["connections"]["CLK"][0], gate)

    # cells
    flops = {}
    clock = bits([root_clock])
    for name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind == GATE_TYPE:
            continue
        if kind.startswith("$") and ("CLK" in connections or "EN" in connections) and kind != FLOP_TYPE:
            fail(f"{prefix}: {name} is a {kind}, which this script does not convert")
        if not kind.startswith("$"):
            fail(f"{prefix}: {name} is an instance of {kind}")
        if kind == FLOP_TYPE:
            if cell["parameters"]["CLK_POLARITY"] != number(1):
                fail(f"{prefix}: {name} is clocked on the falling edge")
            path = clock_path(connections["CLK"][0], name)
            d = bits(connections["D"])
            q = bits(connections["Q"])
            width = cell["parameters"]["WIDTH"]
            if path:
                miter.add_cell(f"{prefix}.{name}", "$dffe",
                               {"CLK_POLARITY": number(1), "EN_POLARITY": number(1), "WIDTH": width},
                               {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
                               {"CLK": clock, "EN": enable_of(path), "D": d, "Q": q})
            else:
                miter.add_cell(f"{prefix}.{name}", FLOP_TYPE,
                               {"CLK_POLARITY": number(1), "WIDTH": width},
                               {"CLK": "input", "D": "input", "Q": "output"},
                               {"CLK": clock, "D": d, "Q": q})
            flops[name] = (q, path)
            continue
        miter.add_cell(f"{prefix}.{name}", kind, cell["parameters"], cell["port_directions"],
                       {port: bits(signal) for port, signal in connections.items()})

    # names, without the gated clocks that no longer exist
    for name, net in module["netnames"].items():
        if any(bit in gate_of for bit in net["bits"]):
            continue
        miter.netnames[f"{prefix}.{name}"] = {"hide_name": net.get("hide_name", 0),
                                              "bits": bits(net["bits"]), "attributes": {}}

    outputs = {name: bits(port["bits"]) for name, port in module["ports"].items()
               if port["direction"] == "output"}
    return flops, outputs, bits


# ==============================================================================
# Miter
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Miter of a gated and an open copy of a module.")
    parser.add_argument("design", help="JSON netlist holding both copies")
    parser.add_argument("miter", help="JSON netlist to write")
    parser.add_argument("--gated", default="tile_gated", help="module with the root gate")
    parser.add_argument("--open", default="tile_open", help="module with the root gate held open")
    parser.add_argument("--clock", default="clk", help="root clock port")
    parser.add_argument("--root", default="u_core_gate.u_icg", help="root clock gate")
    parser.add_argument("--reset", default="reset_n", help="registered reset, low in the first state")
    options = parser.parse_args()

    modules = json.load(open(options.design))["modules"]
    for name in (options.gated, options.open):
        if name not in modules:
            fail(f"no module {name} in {options.design}")
    gated = modules[options.gated]
    opened = modules[options.open]

    # both copies must hold the same flops and gates
    def names(module, kind):
        return {name: cell["parameters"].get("WIDTH") for name, cell in module["cells"].items()
                if cell["type"] == kind}
    for kind in (FLOP_TYPE, GATE_TYPE):
        if names(gated, kind) != names(opened, kind):
            fail(f"the two copies differ in their {kind} cells")
    if {n: p["direction"] for n, p in gated["ports"].items()} != \
       {n: p["direction"] for n, p in opened["ports"].items()}:
        fail("the two copies differ in their ports")

    # The open copy's root gate must have a constant enable, the gated copy's not.
    for module, name, held in ((gated, options.gated, False), (opened, options.open, True)):
        root = module["cells"].get(options.root)
        if root is None or root["type"] != GATE_TYPE:
            fail(f"no root gate {options.root} in {name}")
        if (root["connections"]["ENA"] == ["1"]) != held:
            fail(f"root gate of {name} is {'not ' if held else ''}held open")

    miter = Miter("clock_request_miter")

    # shared inputs
    shared_gated = {}
    shared_open = {}
    for name, port in gated["ports"].items():
        if port["direction"] != "input":
            continue
        width = len(port["bits"])
        new = miter.new_bits(width)
        miter.ports[name] = {"direction": "input", "bits": new}
        miter.netnames[name] = {"hide_name": 0, "bits": new, "attributes": {}}
        for old, bit in zip(port["bits"], new):
            shared_gated[old] = bit
        for old, bit in zip(opened["ports"][name]["bits"], new):
            shared_open[old] = bit

    gated_flops, gated_outputs, gated_bits = add_copy(miter, gated, "gated", shared_gated, options.clock)
    open_flops, open_outputs, _ = add_copy(miter, opened, "open", shared_open, options.clock)

    # the gated copy's outputs are the miter's, for the traces
    for name, signal in gated_outputs.items():
        miter.ports[name] = {"direction": "output", "bits": signal}

    # first state: both copies alike, the tile in reset
    initial = miter.new_bits(1)
    miter.add_cell("initial_state", "$initstate", {}, {"Y": "output"}, {"Y": initial})
    later = miter.logic("later_state", "$not", initial)

    if options.reset not in gated["netnames"]:
        fail(f"no net {options.reset} in {options.gated}")
    reset = gated_bits(gated["netnames"][options.reset]["bits"])
    miter.check("assume_reset", "$assume",
                miter.logic("reset_first", "$or", later, miter.logic("reset_low", "$not", reset)))

    # every flop and every output equal in both copies
    compared = 0
    for name in sorted(gated_flops):
        gated_q, _ = gated_flops[name]
        open_q, _ = open_flops[name]
        same = miter.logic(f"same.{name}", "$eq", gated_q, open_q)
        miter.check(f"assume_alike.{name}", "$assume", miter.logic(f"alike.{name}", "$or", later, same))
        miter.check(f"assert_flop.{name}", "$assert", same)
        compared += len(gated_q)
    for name in sorted(gated_outputs):
        same = miter.logic(f"same_output.{name}", "$eq", gated_outputs[name], open_outputs[name])
        miter.check(f"assert_output.{name}", "$assert", same)

    # flops that the root gate does not clock
    behind_root = 0
    for name in sorted(gated_flops):
        q, path = gated_flops[name]
        if options.root in path:
            behind_root += len(q)
        else:
            label = "free clock" if not path else "free clock, gate " + ", ".join(path)
            print(f"note: {name.removeprefix('$driver$')} ({len(q)} bits) on the {label}")
    print(f"note: {len(gated_flops)} flop cells of {compared} bits compared, "
          f"{behind_root} bits behind the root gate, {len(gated_outputs)} outputs compared")
    json.dump(miter.json(), open(options.miter, "w"))


if __name__ == "__main__":
    main()
