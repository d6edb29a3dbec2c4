#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ready_queue_model.py : queue proof netlist with gates as flop enables
# ------------------------------------------------------------------------------
# The gates are converted as in the clock request proof, whose copy function is
# used here. That function takes no formal cells, so the checks and
# assumptions are set aside and put back on the converted nets.

import argparse
import json

from clock_request_miter import Miter, add_copy, fail

FORMAL_TYPES = {"$assert", "$assume"}


def main():
    parser = argparse.ArgumentParser(description="Single tile copy with gated flops as enabled flops.")
    parser.add_argument("design", help="JSON netlist of the proof top")
    parser.add_argument("model", help="JSON netlist to write")
    parser.add_argument("--top", default="ready_queue_env", help="proof top module")
    parser.add_argument("--clock", default="clk", help="root clock port")
    options = parser.parse_args()

    modules = json.load(open(options.design))["modules"]
    if options.top not in modules:
        fail(f"no module {options.top} in {options.design}")
    top = modules[options.top]

    # formal cells set aside
    formal = {name: cell for name, cell in top["cells"].items() if cell["type"] in FORMAL_TYPES}
    kinds = {cell["type"] for cell in formal.values()}
    if kinds != FORMAL_TYPES:
        fail(f"expected checks and assumptions, found {sorted(kinds)}")
    top = dict(top, cells={name: cell for name, cell in top["cells"].items() if name not in formal})

    model = Miter(options.top)

    # inputs shared by name
    shared = {}
    for name, port in top["ports"].items():
        if port["direction"] != "input":
            fail(f"port {name} of {options.top} is not an input")
        new = model.new_bits(len(port["bits"]))
        model.ports[name] = {"direction": "input", "bits": new}
        model.netnames[name] = {"hide_name": 0, "bits": new, "attributes": {}}
        shared.update(zip(port["bits"], new))

    flops, _, bits = add_copy(model, top, "env", shared, options.clock)

    # formal cells back
    for name, cell in formal.items():
        model.add_cell(name, cell["type"], cell["parameters"], cell["port_directions"],
                       {port: bits(signal) for port, signal in cell["connections"].items()})
        model.cells[name]["attributes"] = cell["attributes"]

    # initial values, which the copy drops
    initial = 0
    for name, net in top["netnames"].items():
        if "init" in net["attributes"]:
            copied = model.netnames.get(f"env.{name}")
            if copied is None:
                fail(f"initial value of {name} on a gated clock net")
            copied["attributes"]["init"] = net["attributes"]["init"]
            initial += 1

    gated = sum(1 for _, path in flops.values() if path)
    checks = sum(1 for cell in formal.values() if cell["type"] == "$assert")
    print(f"note: {len(flops)} flop cells, {gated} behind gates, {checks} checks, "
          f"{len(formal) - checks} assumptions, {initial} initial values")
    json.dump(model.json(), open(options.model, "w"))


if __name__ == "__main__":
    main()
