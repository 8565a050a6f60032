#!/usr/bin/env python3
# Placement picture of a routed design, coloured by top-level unit

import argparse
import json
import re
import struct
import sys
import zlib

WIDTH, HEIGHT = 600, 600
TILE_W, TILE_H = 4, 5
BACKGROUND = (255, 255, 255)
EMPTY = (236, 236, 236)
TEXT = (0, 0, 0)

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232),
    (255, 187, 120), (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148),
    (247, 182, 210), (219, 219, 141), (158, 218, 229), (57, 59, 121), (99, 121, 57),
]
OTHER = (127, 127, 127)

# 5 x 7 glyphs, one string of five bits per row
FONT = {
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "j": ["00010", "00000", "00110", "00010", "00010", "10010", "01100"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "q": ["00000", "00000", "01101", "10011", "01111", "00001", "00001"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "v": ["00000", "00000", "10001", "10001", "10001", "01010", "00100"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
    "z": ["00000", "00000", "11111", "00010", "00100", "01000", "11111"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "?": ["01110", "10001", "00001", "00010", "00100", "00000", "00100"],
}


def unit_of(name, attributes):
    """First u_ instance of a cell, or 'other' outside the u_ instances."""
    path = attributes.get("hdlname")
    levels = path.split(" ") if path else re.split(r"[./]", name.lstrip("\\"))
    # Draw the units of all radios in one colour each
    if re.fullmatch(r"gen_radio\[\d+\]", levels[0]) and len(levels) > 2:
        levels = levels[1:]
    head = levels[0]
    return head if re.fullmatch(r"u_\w+", head) and (path or len(levels) > 1) else "other"


def write_png(path, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", WIDTH, HEIGHT, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text):
    for char in text.lower():
        glyph = FONT.get(char, FONT["?"])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1" and 0 <= y + row < HEIGHT and 0 <= x + column < WIDTH:
                    pixels[y + row][x + column] = TEXT
        x += 6


def fill(pixels, x0, y0, x1, y1, colour):
    for y in range(max(y0, 0), min(y1, HEIGHT)):
        row = pixels[y]
        for x in range(max(x0, 0), min(x1, WIDTH)):
            row[x] = colour


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed nextpnr JSON")
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"error: cannot read {args.routed}: {error}")
        return 2
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"error: {args.routed} has {len(modules)} modules, expected one")
        return 2
    cells = next(iter(modules.values())).get("cells", {})

    # Count cells per tile and unit
    tiles = {}
    totals = {}
    for name, cell in cells.items():
        attributes = cell.get("attributes", {})
        match = re.match(r"X(\d+)/Y(\d+)/", attributes.get("NEXTPNR_BEL", ""))
        if not match:
            continue
        unit = unit_of(name, attributes)
        tile = (int(match.group(1)), int(match.group(2)))
        counts = tiles.setdefault(tile, {})
        counts[unit] = counts.get(unit, 0) + 1
        totals[unit] = totals.get(unit, 0) + 1
    if not tiles:
        print(f"error: no placed cell in {args.routed}")
        return 2

    # Give the largest units the first colours
    units = sorted((unit for unit in totals if unit != "other"), key=lambda unit: (-totals[unit], unit))
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    colours["other"] = OTHER

    # Draw each tile in the colour of its largest unit
    columns, rows = 126, 95
    pixels = [[BACKGROUND] * WIDTH for _ in range(HEIGHT)]
    fill(pixels, 0, 0, columns * TILE_W, rows * TILE_H, EMPTY)
    for (x, y), counts in tiles.items():
        unit = max(counts, key=lambda name: (counts[name], name))
        fill(pixels, x * TILE_W, y * TILE_H, x * TILE_W + TILE_W - 1, y * TILE_H + TILE_H - 1, colours[unit])

    # Add the legend under the die, three columns
    legend = units + (["other"] if "other" in totals else [])
    top = rows * TILE_H + 8
    for index, unit in enumerate(legend):
        x = (index % 3) * 200 + 4
        y = top + (index // 3) * 11
        if y + 9 > HEIGHT:
            draw_text(pixels, x, y - 11, "more units not shown")
            break
        fill(pixels, x, y, x + 8, y + 8, colours[unit])
        draw_text(pixels, x + 12, y + 1, f"{unit} {totals[unit]}")

    write_png(args.png, pixels)
    print(f"placement: {len(legend)} units, {sum(totals.values())} placed cells, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
