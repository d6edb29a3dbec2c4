#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# held_peak_model.py : held-peak proof netlist with gates as flop enables
# ------------------------------------------------------------------------------
# As the ready queue's model, with one wrong version for the self-test: the
# SNAPSHOT write taken out of the enable of the live peak's gate, so that a
# write no longer restarts the live peak.

import argparse
import json

from clock_request_miter import Miter, add_copy, fail

FORMAL_TYPES = {"$assert", "$assume", "$cover"}
LOGIC_TYPES = {"$and", "$or", "$not", "$logic_and", "$logic_or", "$logic_not",
               "$reduce_or", "$reduce_and", "$reduce_bool"}


def drop_term(top, gate, term):
    """Hold TERM at 0 in the logic of GATE's enable, and only there."""
    cells = top["cells"]
    if gate not in cells:
        fail(f"no gate {gate}")
    if term not in top["netnames"]:
        fail(f"no net {term}")
    term_bit = top["netnames"][term]["bits"][0]

    def ports(cell, direction):
        return [bit for port, signal in cell["connections"].items()
                if cell["port_directions"][port] == direction for bit in signal]

    driver = {}
    readers = {}
    for name, cell in cells.items():
        for bit in ports(cell, "output"):
            driver[bit] = name
        for bit in ports(cell, "input"):
            readers.setdefault(bit, set()).add(name)

    # gates of the enable, down to the term, flops and inputs
    cone = set()
    pending = list(cells[gate]["connections"]["ENA"])
    while pending:
        bit = pending.pop()
        name = driver.get(bit)
        if bit == term_bit or name is None or name in cone or cells[name]["type"] not in LOGIC_TYPES:
            continue
        cone.add(name)
        pending.extend(ports(cells[name], "input"))

    # The cone must feed the gate alone, or other logic would change too.
    for name in sorted(cone):
        for bit in ports(cells[name], "output"):
            outside = readers.get(bit, set()) - cone - {gate}
            if outside:
                fail(f"{name} in the enable of {gate} also feeds {sorted(outside)}")

    held = 0
    for name in sorted(cone):
        connections = cells[name]["connections"]
        for port in list(connections):
            if cells[name]["port_directions"][port] == "input" and term_bit in connections[port]:
                connections[port] = ["0" if bit == term_bit else bit for bit in connections[port]]
                held += 1
    if held == 0:
        fail(f"{term} is not in the enable of {gate}")
    return held


def main():
    parser = argparse.ArgumentParser(description="Held-peak proof netlist with gated flops as enabled flops.")
    parser.add_argument("design", help="JSON netlist of the proof top")
    parser.add_argument("model", help="JSON netlist to write")
    parser.add_argument("--top", default="held_peak_env", help="proof top module")
    parser.add_argument("--clock", default="clk", help="root clock port")
    parser.add_argument("--no-restart", action="store_true",
                        help="take the SNAPSHOT write out of the live peak's gate enable")
    options = parser.parse_args()

    modules = json.load(open(options.design))["modules"]
    if options.top not in modules:
        fail(f"no module {options.top} in {options.design}")
    top = modules[options.top]

    if options.no_restart:
        held = drop_term(top, "u_regs.u_peak_gate.u_icg", "u_regs.take_snapshot")
        print(f"note: SNAPSHOT held at 0 in {held} input of the live peak's gate enable")

    # formal cells set aside
    formal = {name: cell for name, cell in top["cells"].items() if cell["type"] in FORMAL_TYPES}
    kinds = {cell["type"] for cell in formal.values()}
    if kinds != FORMAL_TYPES:
        fail(f"expected checks, assumptions and covers, found {sorted(kinds)}")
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
    count = {kind: sum(1 for cell in formal.values() if cell["type"] == kind) for kind in FORMAL_TYPES}
    print(f"note: {len(flops)} flop cells, {gated} behind gates, {count['$assert']} checks, "
          f"{count['$assume']} assumptions, {count['$cover']} cases, {initial} initial values")
    json.dump(model.json(), open(options.model, "w"))


if __name__ == "__main__":
    main()
