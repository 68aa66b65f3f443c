#!/usr/bin/env python3
"""Placement picture by unit: placement_png.py DESIGN RECORD PNG"""
import collections
import json
import re
import struct
import sys
import zlib

SCALE = 4
WIDTH, HEIGHT = 127, 96

# unit colours, listed in doc/spec/flow.rst
COLOURS = {
    "host link": (31, 119, 180),
    "host parser": (102, 170, 230),
    "tracker": (23, 190, 207),
    "host TX arbiter": (0, 90, 110),
    "host TX formatter": (120, 110, 220),
    "host credit merge": (160, 150, 255),
    "upstream queue": (44, 160, 44),
    "SoC link": (214, 39, 40),
    "SoC parser": (255, 130, 120),
    "downstream queue": (255, 127, 14),
    "SoC formatter": (150, 60, 20),
    "SoC credit merge": (230, 170, 110),
    "route search tree": (148, 103, 189),
    "route lookup": (227, 119, 194),
    "clocks and resets": (0, 0, 0),
    "route-map compiler": (188, 189, 34),
    "bridge configuration": (120, 120, 20),
    "trace": (127, 127, 127),
    "register bus": (60, 60, 60),
    "route relays": (255, 0, 255),
    "North relays to the Compiler and Centre": (255, 255, 0),
    "North relays to the SoC link": (255, 255, 0),
    "West resets": (0, 0, 0),
    "East resets": (0, 0, 0),
    "Compiler resets": (0, 0, 0),
    "North resets": (0, 0, 0),
}

# 5x7 capitals for the legend, one row of five bits per entry
GLYPHS = {
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1E),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00), " ": (0,) * 7,
}
TEXT_SCALE = 2
LINE = 10 * TEXT_SCALE


def legend_entries():
    """One line per colour, naming every unit that has it"""
    names = {}
    for unit, colour in COLOURS.items():
        names.setdefault(colour, []).append(unit)
    entries = []
    for colour, units in names.items():
        if colour == (0, 0, 0):
            units = ["clocks and resets"]
        elif len(units) > 1:
            units = [re.sub(r" to the .*", "", units[0])]
        entries.append((colour, units[0]))
    return entries


def draw_legend(pixels, left, entries):
    for line, (colour, name) in enumerate(entries):
        top = 4 + line * LINE
        for dy in range(7 * TEXT_SCALE):
            for dx in range(7 * TEXT_SCALE):
                pixels[top + dy][left + dx] = colour
        x = left + 10 * TEXT_SCALE
        for char in name.upper():
            for row, bits in enumerate(GLYPHS[char]):
                for col in range(5):
                    if bits >> (4 - col) & 1:
                        for dy in range(TEXT_SCALE):
                            for dx in range(TEXT_SCALE):
                                pixels[top + row * TEXT_SCALE + dy][x + col * TEXT_SCALE + dx] = (0, 0, 0)
            x += 6 * TEXT_SCALE


def write_png(path, rows):
    height, width = len(rows), len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as f:
        f.write(png)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: placement_png.py DESIGN RECORD PNG")
    design = json.load(open(sys.argv[1]))
    record = json.load(open(sys.argv[2]))
    top = [m for m in design["modules"].values() if "settings" in m][0]

    tiles = collections.defaultdict(collections.Counter)
    for cell in top["cells"].values():
        attrs = cell.get("attributes", {})
        unit = attrs.get("VSW_UNIT")
        match = re.match(r"X(\d+)/Y(\d+)/", attrs.get("NEXTPNR_BEL", ""))
        if unit and match:
            tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
    if not tiles:
        sys.exit("placement_png: no placed cell carries a unit")
    unknown = {u for counts in tiles.values() for u in counts} - set(COLOURS)
    if unknown:
        sys.exit("placement_png: no colour for " + ", ".join(sorted(unknown)))

    owner = {}
    for region, rects in record["regions"].items():
        for x0, y0, x1, y1 in rects:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    owner[(x, y)] = region

    # A tile takes the colour of the unit with most cells in it, paler when
    # the tile is less than half full.
    entries = legend_entries()
    legend_left = WIDTH * SCALE + 8
    legend_width = 12 * TEXT_SCALE + 6 * TEXT_SCALE * max(len(name) for _, name in entries)
    height = max(HEIGHT * SCALE, 8 + LINE * len(entries))
    pixels = [[(255, 255, 255)] * (legend_left + legend_width) for _ in range(height)]
    for y in range(HEIGHT):
        for x in range(WIDTH):
            counts = tiles.get((x, y))
            if counts:
                unit, _ = counts.most_common(1)[0]
                fill = min(1.0, 0.4 + sum(counts.values()) / 16)
                colour = tuple(int(255 - (255 - c) * fill) for c in COLOURS[unit])
            elif (x, y) in owner:
                colour = (240, 240, 240)
            else:
                continue
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour

    # region borders
    for y in range(HEIGHT):
        for x in range(WIDTH):
            here = owner.get((x, y))
            if here is None:
                continue
            if owner.get((x - 1, y)) != here:
                for dy in range(SCALE):
                    pixels[y * SCALE + dy][x * SCALE] = (0, 0, 0)
            if owner.get((x, y - 1)) != here:
                for dx in range(SCALE):
                    pixels[y * SCALE][x * SCALE + dx] = (0, 0, 0)
            if owner.get((x + 1, y)) != here:
                for dy in range(SCALE):
                    pixels[y * SCALE + dy][x * SCALE + SCALE - 1] = (0, 0, 0)
            if owner.get((x, y + 1)) != here:
                for dx in range(SCALE):
                    pixels[y * SCALE + SCALE - 1][x * SCALE + dx] = (0, 0, 0)

    draw_legend(pixels, legend_left, entries)
    rows = [[channel for pixel in row for channel in pixel] for row in pixels]
    write_png(sys.argv[3], rows)
    print(f"{sys.argv[3]}: {len(tiles)} tiles with cells, {len(COLOURS)} unit colours")


if __name__ == "__main__":
    main()
