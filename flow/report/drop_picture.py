#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_picture.py : supply drop map as a PNG picture
# ------------------------------------------------------------------------------

import argparse
import csv
import os
import struct
import sys
import zlib

# 3 x 5 glyphs, one string of five rows each
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000111111101101", "V": "101101101101010", "D": "110101101101110", "S": "011100010001110",
}
STOPS = ((0.0, (40, 40, 150)), (0.25, (30, 140, 230)), (0.5, (40, 200, 120)),
         (0.75, (240, 210, 40)), (1.0, (210, 40, 20)))
EMPTY = (225, 225, 225)
OVER = (255, 0, 255)
INK = (0, 0, 0)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * width * height * 3)

    def box(self, left, top, width, height, rgb):
        for y in range(max(top, 0), min(top + height, self.height)):
            start = 3 * (y * self.width + max(left, 0))
            end = 3 * (y * self.width + min(left + width, self.width))
            self.pixels[start:end] = bytes(rgb) * ((end - start) // 3)

    def frame(self, left, top, width, height):
        self.box(left - 1, top - 1, width + 2, 1, INK)
        self.box(left - 1, top + height, width + 2, 1, INK)
        self.box(left - 1, top - 1, 1, height + 2, INK)
        self.box(left + width, top - 1, 1, height + 2, INK)

    def text(self, left, top, string, size=3):
        for character in string:
            glyph = GLYPHS[character]
            for index, bit in enumerate(glyph):
                if bit == "1":
                    self.box(left + size * (index % 3), top + size * (index // 3), size, size, INK)
            left += 4 * size

    def save(self, path, comment):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        rows = b"".join(b"\x00" + self.pixels[3 * y * self.width:3 * (y + 1) * self.width]
                        for y in range(self.height))
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
            handle.write(chunk(b"IEND", b""))


def read_drops(folder, net, supply, square):
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        sys.exit(f"drop_picture.py: no {path}")
    worst = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            key = (int(float(row["X location"]) // square), int(float(row["Y location"]) // square))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit(f"drop_picture.py: no nodes in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst drop of VDD and VSS in squares of the die, as a picture.")
    parser.add_argument("folder", help="the drop analysis folder of a sign-off run (NET.voltage.csv)")
    parser.add_argument("picture", help="the PNG file to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--scale", type=float, default=1.25, help="load against the analysed load")
    parser.add_argument("--square", type=float, default=2.0, help="side of a square in um")
    parser.add_argument("--pixels", type=int, default=3, help="pixels a square")
    parser.add_argument("--full-scale", type=float, default=17.5, help="drop in mV at the top of the colour scale")
    parser.add_argument("--comment", default="", help="text kept in the picture")
    options = parser.parse_args()

    # A static drop grows with the current, so the map scales by the load.
    drops = {net: read_drops(options.folder, net, options.supply, options.square) for net in ("VDD", "VSS")}
    keys = [key for worst in drops.values() for key in worst]
    columns = max(k[0] for k in keys) + 1
    rows = max(k[1] for k in keys) + 1

    # panels: VDD above VSS, the colour scale to the right
    margin = 16
    label = 40
    panel_width = columns * options.pixels
    panel_height = rows * options.pixels
    scale_left = label + panel_width + 2 * margin
    canvas = Canvas(scale_left + 100, 2 * panel_height + 3 * margin)
    for index, net in enumerate(("VDD", "VSS")):
        top = margin + index * (panel_height + margin)
        canvas.box(label, top, panel_width, panel_height, EMPTY)
        # A node with no neighbour, such as an SRAM's or a tile's, is drawn
        # three squares wide, so that it can be seen.
        worst = drops[net]
        lone = {key for key in worst
                if not any((key[0] + dx, key[1] + dy) in worst for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy)}
        for (column, row), drop in sorted(worst.items(), key=lambda entry: entry[0] in lone):
            size = 3 if (column, row) in lone else 1
            canvas.box(label + (column - size // 2) * options.pixels, top + (rows - 1 - row - size // 2) * options.pixels,
                       size * options.pixels, size * options.pixels,
                       colour(1e3 * options.scale * drop / options.full_scale))
        canvas.frame(label, top, panel_width, panel_height)
        canvas.text(2, top + 2, net, size=3)

    # colour scale in mV
    bar_top = margin + 8
    height = canvas.height - bar_top - margin - 28
    for y in range(height):
        canvas.box(scale_left, bar_top + y, 20, 1, colour(1.0 - y / (height - 1)))
    canvas.frame(scale_left, bar_top, 20, height)
    canvas.text(scale_left, bar_top + height + 8, "mV", size=3)
    ticks = [5.0 * step for step in range(int(options.full_scale // 5.0) + 1)]
    if ticks[-1] < options.full_scale - 1.0:
        ticks.append(options.full_scale)
    for value in ticks:
        y = bar_top + round((1.0 - value / options.full_scale) * (height - 1))
        canvas.box(scale_left + 20, y, 6, 1, INK)
        canvas.text(scale_left + 30, y - 7, f"{value:g}", size=3)

    canvas.save(options.picture, options.comment)
    worst = 1e3 * options.scale * max(max(worst.values()) for worst in drops.values())
    print(f"drop_picture.py: {options.picture}, worst {worst:.1f} mV at {options.scale:g} times the analysed load")


if __name__ == "__main__":
    main()
