#!/usr/bin/env python3
"""Congestion map of a level: the global route's congested gcell edges over the macros of its DEF."""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (250, 250, 250)
MACRO = (170, 180, 200)
OUTLINE = (40, 40, 40)
# Usage over adjusted capacity: 1-2, 3-5, 6 and more tracks
LEVELS = ((1, (255, 215, 0)), (3, (255, 128, 0)), (6, (200, 0, 0)))


def fail(message):
    print(f"congestion map: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die or "END COMPONENTS" not in text:
        fail(f"{path} has no units, die area or components")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    placed = re.findall(r"-\s+\S+\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)
    return die_box, scale, placed


def read_macro_sizes(lef_paths, masters):
    sizes = {}
    for path in lef_paths:
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", open(path).read(), re.S):
            if match.group(1) in masters:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                if size:
                    sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_congestion(path):
    text = open(path).read()
    edges = re.findall(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
                       r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if text.count("violation type") != len(edges):
        fail(f"{path}: read {len(edges)} of {text.count('violation type')} entries")
    return [(kind, int(capacity), int(usage), int(over), *map(float, box))
            for kind, capacity, usage, over, *box in edges]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    args = parser.parse_args()

    die, scale, placed = read_def(args.def_path)
    sizes = read_macro_sizes(args.lef, {master for master, *_ in placed})
    macros = [(master, int(x) / scale, int(y) / scale, orient) for master, x, y, orient in placed if master in sizes]
    if not macros:
        fail(f"no macro of {args.def_path} found in the LEF files")
    edges = read_congestion(args.congestion)

    step = args.um_per_pixel
    width = int((die[2] - die[0]) / step) + 1
    height = int((die[3] - die[1]) / step) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) / step)), min(height, int((die[3] - y0) / step) + 1)):
            for column in range(max(0, int((x0 - die[0]) / step)), min(width, int((x1 - die[0]) / step) + 1)):
                pixels[row][column] = colour

    for master, x, y, orient in macros:
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        fill(x, y, x + size_x, y + size_y, MACRO)

    worst = {}
    for kind, capacity, usage, over, x0, y0, x1, y1 in edges:
        key = (x0, y0, x1, y1)
        worst[key] = max(worst.get(key, 0), usage - capacity)
    for (x0, y0, x1, y1), over in worst.items():
        colour = None
        for least, level in LEVELS:
            if over >= least:
                colour = level
        if colour:
            fill(x0, y0, x1, y1, colour)

    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = OUTLINE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = OUTLINE
    write_png(args.png, width, height, pixels)
    print(f"congestion map: {len(edges)} congested edges in {len(worst)} gcells, worst {max(worst.values(), default=0)} "
          f"tracks over, {args.png}")


if __name__ == "__main__":
    main()
