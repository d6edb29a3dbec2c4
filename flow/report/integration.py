#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# integration.py : tables of the integration notes from the views
# ------------------------------------------------------------------------------
# Usage: integration.py --views DIR --tile-views DIR --bumps CSV --clock CORNER=FILE ...
#                       --scan-tile REPORT --scan-cluster REPORT --out FILE

import argparse
import collections
import csv
import re
import statistics
import sys
import textwrap

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
EDGES = ("west", "east", "north", "south")



# make target named in the tables
TARGET = "integration-tables"

def fail(message):
    sys.exit("integration.py: " + message)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# Literals are not broken across lines.
def block(name, sentence, table):
    protected = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), sentence)
    paragraph = textwrap.fill(protected, width=79, break_on_hyphens=False).replace("\0", " ")
    return f".. begin {name}\n\n{paragraph}\n\n{table}\n\n.. end {name}\n"


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# ------------------------------------------------------------------------------
# Manifests
# ------------------------------------------------------------------------------
def manifest(path):
    fields = {}
    for line in read(path).splitlines():
        parts = line.split(None, 1)
        if len(parts) == 2 and parts[0] in ("level", "run", "commit", "layout"):
            fields[parts[0]] = parts[1]
    for key in ("level", "run", "commit"):
        if key not in fields:
            fail(f"{path} gives no {key}")
    return fields


def source(fields):
    run = fields["run"]
    label = "an unnamed run" if run == "unnamed" else f"run {run}"
    return f"{label} (views of commit {fields['commit']})"


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
def parse_lef(path, macro):
    text = read(path)
    body = re.search(rf"MACRO {macro}\n(.*?)\nEND {macro}\n", text, re.S)
    if not body:
        fail(f"{path} holds no macro {macro}")
    body = body.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        fail(f"{path} gives no size")
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin).group(1)
        use = re.search(r"USE (\w+)", pin).group(1)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
    blocked = []
    if obstruction:
        blocked = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    return float(size.group(1)), float(size.group(2)), pins, blocked


def edge_of(shape, width, height):
    layer, left, bottom, right, top = shape
    distances = {"west": left, "east": width - right, "south": bottom, "north": height - top}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.01:
        fail(f"a pin shape on {layer} at ({left}, {bottom}) does not touch an edge")
    if edge in ("west", "east"):
        return edge, (bottom + top) / 2
    return edge, (left + right) / 2


def signal_groups(pins, width, height):
    groups = collections.OrderedDict()
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        for shape in pin["shapes"]:
            edge, place = edge_of(shape, width, height)
            key = (base, edge)
            group = groups.setdefault(key, {"direction": pin["direction"], "layers": set(),
                                            "places": [], "bits": set()})
            group["layers"].add(shape[0])
            group["places"].append(place)
            group["bits"].add(name)
    return groups


def abstract_blocks(cluster_lef, tile_lef, bumps_path, cluster):
    width, height, pins, blocked = parse_lef(cluster_lef, "gpc_cluster")
    tile_width, tile_height, _, _ = parse_lef(tile_lef, "gpc_tile")
    origin = source(cluster)
    blocks = []

    rows = [
        ("Outline", f"{width:.3f} x {height:.3f} um, {number(width * height / 1e6, 4)} mm2"),
        ("Tile outline", f"{tile_width:.3f} x {tile_height:.3f} um, eight placed"),
        ("Obstructed layers", ", ".join(layer for layer in blocked if layer.startswith("M"))
         + " over the whole outline"),
    ]
    shapes = set()
    for pin in pins.values():
        if pin["use"] == "SIGNAL":
            for layer, left, bottom, right, top in pin["shapes"]:
                edge, _ = edge_of((layer, left, bottom, right, top), width, height)
                along, depth = (top - bottom, right - left) if edge in ("west", "east") \
                    else (right - left, top - bottom)
                shapes.add(f"{along:.3f} x {depth:.3f} um")
    rows.append(("Signal pin shape", ", ".join(sorted(shapes)) + " (along the edge by depth)"))
    for name in ("VDD", "VSS"):
        if name not in pins:
            fail(f"the abstract has no {name} pin")
        shapes = pins[name]["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        rows.append((f"{name} pin", f"{len(shapes)} straps on {', '.join(layers)}, "
                     f"{', '.join(f'{value:g}' for value in widths)} um wide"))
    blocks.append(block("outline",
                        f"The outline, obstructions and supply pins below are read from the "
                        f"abstract of {origin} by ``make {TARGET}``.",
                        simple_table(("Figure", "Value"), rows)))

    groups = signal_groups(pins, width, height)
    rows = []
    for edge in EDGES:
        members = [(key, group) for key, group in groups.items() if key[1] == edge]
        members.sort(key=lambda item: min(item[1]["places"]))
        for (base, _), group in members:
            places = sorted(group["places"])
            count = len(group["bits"])
            bus = any(bit.endswith("]") for bit in group["bits"])
            name = f"``{base}[{count - 1}:0]``" if bus else f"``{base}``"
            if count > 1:
                pitch = statistics.median(b - a for a, b in zip(places, places[1:]))
                span = f"{places[0]:.3f} to {places[-1]:.3f}"
                pitch = f"{pitch:.3f}"
            else:
                span = f"{places[0]:.3f}"
                pitch = "--"
            rows.append((edge, name, group["direction"].lower(), ", ".join(sorted(group["layers"])),
                         count, span, pitch))
    blocks.append(block("pins",
                        f"The signal pins are listed below by edge, as the abstract of {origin} "
                        f"places them, by ``make {TARGET}``. Positions are pin centres "
                        "in um from the lower left corner, along x on the north and south edges "
                        "and along y on the west and east edges.",
                        simple_table(("Edge", "Port", "Dir", "Layer", "Pins", "Position (um)",
                                      "Pitch (um)"), rows)))

    sites = list(csv.DictReader(read(bumps_path).splitlines()))
    if not sites:
        fail(f"{bumps_path} lists no bump")
    by_rail = collections.Counter(site["net"] for site in sites)
    columns = sorted({float(site["x_um"]) for site in sites})
    rows_y = sorted({float(site["y_um"]) for site in sites})
    pad = {site["pad_um"] for site in sites}
    corner = min(sites, key=lambda site: (float(site["x_um"]), float(site["y_um"])))["net"]
    rows = [(rail, by_rail[rail]) for rail in sorted(by_rail)]
    blocks.append(block("bumps",
                        f"The bump sites of {origin} form {len(columns)} columns at x = "
                        f"{columns[0]:.3f} to {columns[-1]:.3f} um and {len(rows_y)} rows at "
                        f"y = {rows_y[0]:.3f} to {rows_y[-1]:.3f} um, on a "
                        f"{columns[1] - columns[0]:.0f} um pitch, with VDD and VSS alternating "
                        f"in both directions. Each site is a {'/'.join(sorted(pad))} um pad on "
                        f"the M9 straps, and the site at the lower left corner is {corner}. The "
                        f"sites of each rail are counted below by ``make {TARGET}``.",
                        simple_table(("Rail", "Sites"), rows)))
    return blocks, pins, width, height


# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------
def parse_clock(path):
    figures = {}
    for line in read(path).splitlines():
        if not line or line.startswith("#") or line.startswith("group"):
            continue
        words = line.split()
        if len(words) < 5:
            fail(f"{path}: cannot read '{line}'")
        key = (words[0], words[1])
        figures[key] = {"count": int(words[2]), "earliest": float(words[3]),
                        "latest": float(words[4]), "pin": words[5] if len(words) > 5 else ""}
    return figures


CLOCK_ROWS = (
    (("ring_west", "clk"), "Ring west port registers"),
    (("ring_east", "clk"), "Ring east port registers"),
    (("link", "clk"), "Link port registers"),
    (("top_flops", "clk"), "Every flop of the top"),
    (("tile_clock_pins", "clk"), "Tile clock pins"),
    (("tile_flops", "clk"), "Every flop of the tiles"),
    (("all_flops", "clk"), "Every flop"),
    (("sram_clock_pins", "clk"), "SRAM clock pins"),
    (("reference", "clk"), "Budget reference register"),
)
REG_ROWS = (
    (("register_port", "reg_clk"), "Register port registers"),
    (("all_flops", "reg_clk"), "Every flop"),
    (("reference", "reg_clk"), "Budget reference register"),
)


def clock_table(clocks, rows):
    table = []
    for key, label in rows:
        cells = [label, clocks["SS"][key]["count"]]
        for corner in CORNERS:
            if key not in clocks[corner]:
                fail(f"no {key[0]} figure for {key[1]} at {corner}")
            figure = clocks[corner][key]
            if figure["count"] == 1:
                cells += [number(figure["latest"]), "--"]
            else:
                cells += [number(figure["earliest"]), number(figure["latest"])]
        table.append(cells)
    header = ["Registers", "Count"] + [f"{corner} {side}" for corner in CORNERS
                                       for side in ("min", "max")]
    return simple_table(header, table)


def clock_blocks(clocks, tile, cluster):
    origin = f"{source(cluster)} with the tiles of {source(tile)}"
    blocks = []
    blocks.append(block("clock",
                        f"The insertion delays below, in ps from the ``clk`` pin, are read from "
                        f"the views of {origin} by ``make {TARGET}``.",
                        clock_table(clocks, CLOCK_ROWS)))

    rows = []
    limits = (("Insertion inside a tile, latest", "inside_tiles", "latest", 380),
              ("Insertion from the pin to any flop", "all_flops", "latest", 650))
    for label, group, side, limit in limits:
        rows.append([label, f"{limit}"] + [number(clocks[corner][(group, "clk")][side])
                                           for corner in CORNERS])
    skews = []
    for corner in CORNERS:
        every = clocks[corner][("all_flops", "clk")]
        skews.append(number(every["latest"] - every["earliest"]))
    rows.append(["Skew over every flop", "120"] + skews)
    blocks.append(block("clock_limits",
                        "The same figures are held to the specification's limits below, in ps.",
                        simple_table(["Figure", "Limit"] + list(CORNERS), rows)))

    blocks.append(block("register_clock",
                        "The register clock's figures, in ps from the ``reg_clk`` pin, are read "
                        "in the same way.",
                        clock_table(clocks, REG_ROWS)))
    return blocks


# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
def parse_budgets(path):
    budgets = collections.defaultdict(dict)
    pattern = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] "
                         r"-(min|max) .*\[get_ports \{([^}]+)\}\]")
    for line in read(path).splitlines():
        match = pattern.match(line)
        if match:
            kind, value, clock, side, port = match.groups()
            base = re.sub(r"\[\d+\]$", "", port)
            entry = budgets[(base, kind)]
            entry.setdefault("clock", set()).add(clock)
            entry.setdefault(side, set()).add(float(value))
    if not budgets:
        fail(f"{path} sets no port delay")
    return budgets


BUDGET_GROUPS = (
    ("Ring west", ("ring_in_valid", "ring_in_flit", "ring_in_credit")),
    ("Ring east", ("ring_out_valid", "ring_out_flit", "ring_out_credit")),
    ("Link", ("net_in_valid", "net_in_data", "net_in_ready", "net_out_valid", "net_out_data",
              "net_out_ready")),
    ("Register port", ("reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata")),
    ("Scan", ("scan_in", "scan_out")),
)


def budget_blocks(views, cluster, arrivals):
    budgets = {mode: parse_budgets(f"{views}/gpc_cluster_{mode}.sdc") for mode in MODES}
    rows = []
    for label, bases in BUDGET_GROUPS:
        for kind in ("input", "output"):
            cells = []
            clocks = set()
            for mode in MODES:
                found = [budgets[mode][(base, kind)] for base in bases if (base, kind) in budgets[mode]]
                if not found:
                    cells.append("--")
                    continue
                maximum = set().union(*(entry.get("max", set()) for entry in found))
                minimum = set().union(*(entry.get("min", set()) for entry in found))
                clocks |= set().union(*(entry["clock"] for entry in found))
                if len(maximum) != 1 or len(minimum) != 1:
                    fail(f"{label} {kind}s have several budgets in {mode}")
                cells.append(f"{number(maximum.pop(), 0)}, {number(minimum.pop(), 0)}")
            if set(cells) == {"--"}:
                continue
            rows.append([label, kind, ", ".join(f"``{clock}``" for clock in sorted(clocks))] + cells)
    references = " and ".join(f"``{arrivals['SS'][('reference', clock)]['pin']}`` for ``{clock}``"
                              for clock in ("clk", "reg_clk"))
    return [block("budgets",
                  f"The port budgets below, in ps outside the cluster, latest and earliest, are "
                  f"read from the written constraints of {source(cluster)} by ``make "
                  f"integration-tables``. They count from the clock arrival at the reference "
                  f"registers {references}.",
                  simple_table(("Interface", "Ports", "Clock", "func (max, min)",
                                "shift (max, min)"), rows))]


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def chain_lengths(path):
    lengths = collections.Counter()
    for line in read(path).splitlines()[1:]:
        words = line.split()
        if len(words) == 3:
            lengths[int(words[0])] += 1
    if not lengths:
        fail(f"{path} lists no chain")
    return lengths


def scan_blocks(tile_report, cluster_report, pins, width, height, tile, cluster):
    tile_lengths = chain_lengths(tile_report)
    top_lengths = chain_lengths(cluster_report)
    if sorted(tile_lengths) != [0, 1, 2, 3] or sorted(top_lengths) != [32, 33, 34]:
        fail("the scan reports do not give tile chains 0 to 3 and top chains 32 to 34")
    place = {}
    for name in pins:
        if name.startswith("scan_"):
            place[name] = edge_of(pins[name]["shapes"][0], width, height)[1]
    rows = []
    for chain in range(35):
        if chain < 32:
            holder = f"``u_tile{chain // 4}`` chain {chain % 4}"
            length = tile_lengths[chain % 4]
        else:
            holder = "top"
            length = top_lengths[chain]
        clock = "``reg_clk``" if chain == 34 else "``clk``"
        try:
            rows.append((chain, holder, clock, f"{length:,}", f"{place[f'scan_in[{chain}]']:.3f}",
                         f"{place[f'scan_out[{chain}]']:.3f}"))
        except KeyError:
            fail(f"the abstract has no scan pin of chain {chain}")
    total = sum(tile_lengths.values()) * 8 + sum(top_lengths.values())
    return [block("scan",
                  f"The chains below, {total:,} flops in all, are read from the scan reports "
                  f"of {source(cluster)} and its tiles by ``make {TARGET}``, with the "
                  "x position in um of each chain's pins on the south edge.",
                  simple_table(("Chain", "Part", "Clock", "Length", "scan_in x",
                                "scan_out x"), rows))]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", default="integration-tables", help="make target that writes the tables")
    parser.add_argument("--views", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--clock", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--scan-tile", required=True)
    parser.add_argument("--scan-cluster", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    global TARGET
    TARGET = arguments.target

    tile = manifest(f"{arguments.tile_views}/gpc_tile.manifest")
    cluster = manifest(f"{arguments.views}/gpc_cluster.manifest")
    clocks = {}
    for item in arguments.clock:
        corner, _, path = item.partition("=")
        clocks[corner] = parse_clock(path)
    if sorted(clocks) != sorted(CORNERS):
        fail("give the clock figures of SS, TT and FF")

    blocks, pins, width, height = abstract_blocks(
        f"{arguments.views}/gpc_cluster.lef", f"{arguments.tile_views}/gpc_tile.lef",
        arguments.bumps, cluster)
    blocks += clock_blocks(clocks, tile, cluster)
    blocks += budget_blocks(arguments.views, cluster, clocks)
    blocks += scan_blocks(arguments.scan_tile, arguments.scan_cluster, pins, width, height,
                          tile, cluster)

    head = (f".. Generated by make {TARGET} (flow/report/integration.tcl and\n"
            f".. flow/report/integration.py) from the views of run {cluster['run']} at commit\n"
            f".. {cluster['commit']}, on the tiles of run {tile['run']} at commit {tile['commit']}.\n"
            ".. Do not edit: doc/integration.rst includes its blocks.\n")
    with open(arguments.out, "w") as stream:
        stream.write(head + "\n" + "\n".join(blocks))


if __name__ == "__main__":
    main()
