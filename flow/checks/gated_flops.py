#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gated_flops.py : share of flops clocked through a clock gate
# ------------------------------------------------------------------------------

import argparse
import os

import netlist


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef = os.path.join(platform, "lef")
    return [os.path.join(lef, name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")]


def main():
    parser = argparse.ArgumentParser(description="Flops whose clock comes from a clock gate.")
    parser.add_argument("files", nargs="+", help="netlists, the top level first")
    parser.add_argument("--limit", type=float, default=95.0, help="least share in percent")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files with pin directions")
    parser.add_argument("--level", default="", help="level named in the result, such as tile")
    options = parser.parse_args()
    figure = f"{options.level}_gated_flops_pct" if options.level else "gated_flops_pct"

    modules = netlist.read_verilog(options.files)
    top = netlist.verilog_top(modules, options.files[0], netlist.module_names(options.files[0]))
    flat = netlist.Flat(modules, top)
    macros = netlist.read_lef(kit_lefs() + options.lef)

    # drivers of every net
    drivers = {}
    for index, (path, cell, pins) in enumerate(flat.leaves):
        if cell not in macros:
            netlist.fail(f"{path}: no LEF for {cell}")
        directions = macros[cell]["pins"]
        for pin, keys in pins.items():
            # a bus pin stands in LEF bit by bit
            direction = directions.get(pin, directions.get(f"{pin}[0]"))
            if direction is None:
                netlist.fail(f"{path}: {cell} has no pin {pin}")
            if direction != "output":
                continue
            for key in keys:
                net = flat.find(key)
                if net in drivers:
                    netlist.fail(f"{path}: net {net} has two drivers")
                drivers[net] = index

    # Each flop's clock is followed back through buffers and inverters, and
    # counts as gated where that ends on a clock gate's output.
    flops = 0
    gated = 0
    roots = {}
    for path, cell, pins in flat.leaves:
        if not netlist.FLOP.match(cell):
            continue
        flops += 1
        if "CLK" not in pins or len(pins["CLK"]) != 1:
            netlist.fail(f"{path}: flop without a clock connection")
        net = flat.find(pins["CLK"][0])
        for _ in range(1000):
            index = drivers.get(net)
            if index is None:
                root = "port " + net if net in flat.inputs else "undriven " + net
                break
            source_path, source_cell, source_pins = flat.leaves[index]
            if netlist.CLOCK_GATE.match(source_cell):
                root = None
                break
            if not netlist.PASS_THROUGH.match(source_cell) or len(source_pins.get("A", [])) != 1:
                root = f"{source_cell} {source_path}"
                break
            net = flat.find(source_pins["A"][0])
        else:
            netlist.fail(f"{path}: clock path does not end")
        if root is None:
            gated += 1
        else:
            roots[root] = roots.get(root, 0) + 1

    if flops == 0:
        netlist.fail(f"{top}: no flops")
    for root, number in sorted(roots.items(), key=lambda item: -item[1])[:10]:
        print(f"note: {number} flops clocked from {root}")
    share = 100.0 * gated / flops
    print(f"note: {top}: {gated} of {flops} flops behind a clock gate")
    return netlist.result(figure, share, f">={options.limit:g}", share >= options.limit)


if __name__ == "__main__":
    netlist.run(main)
