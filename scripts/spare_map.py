#!/usr/bin/env python3
"""Picture of a level's spare clusters over its macros and placed cells, from its DEF."""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (250, 250, 250)
MACRO = (170, 180, 200)
OUTLINE = (40, 40, 40)
SPARE = (210, 0, 0)
USED = (0, 90, 220)


def fail(message):
    print(f"spare map: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die or "END COMPONENTS" not in text:
        fail(f"{path} has no units, die area or components")
    scale = float(units.group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        components)
    return [int(value) / scale for value in die.groups()], scale, placed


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
    parser.add_argument("--png", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--used", help="list of the spares that a change uses, drawn in blue")
    args = parser.parse_args()
    used_names = set()
    if args.used:
        try:
            used_names = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail(f"cannot read {args.used}: {error}")
        if not used_names:
            fail(f"{args.used} lists no spare")

    die, scale, placed = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    missing = sorted({master for name, master, *_ in placed if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    step = args.um_per_pixel
    width = int((die[2] - die[0]) / step) + 1
    height = int((die[3] - die[1]) / step) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]
    cover = [[0.0] * width for _ in range(height)]

    def pixel_range(x0, y0, x1, y1):
        rows = range(max(0, int((die[3] - y1) / step)), min(height, int((die[3] - y0) / step) + 1))
        columns = range(max(0, int((x0 - die[0]) / step)), min(width, int((x1 - die[0]) / step) + 1))
        return rows, columns

    # Cells shaded by the area they cover, macros flat, spares on top
    spares = []
    for name, master, x, y, orient in placed:
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x0, y0 = int(x) / scale, int(y) / scale
        box = (x0, y0, x0 + size_x, y0 + size_y)
        if size_y > 20:
            rows, columns = pixel_range(*box)
            for row in rows:
                for column in columns:
                    pixels[row][column] = MACRO
        elif name.startswith(args.prefix):
            spares.append((box, name in used_names))
        else:
            rows, columns = pixel_range(*box)
            share = size_x * size_y / (step * step * max(1, len(rows) * len(columns)))
            for row in rows:
                for column in columns:
                    cover[row][column] += share
    for row in range(height):
        for column in range(width):
            if cover[row][column] > 0 and pixels[row][column] == BACKGROUND:
                level = int(230 - 130 * min(1.0, cover[row][column]))
                pixels[row][column] = (level, level, level)
    if not spares:
        fail(f"no cell named {args.prefix}* in {args.def_path}")
    found = {name for name, *_ in placed} & used_names
    if found != used_names:
        fail(f"not in {args.def_path}: {', '.join(sorted(used_names - found)[:5])}")
    # Used spares last, so that they stay visible over their cluster
    for (x0, y0, x1, y1), used in sorted(spares, key=lambda item: item[1]):
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        half = max(step * 1.5, (x1 - x0) / 2)
        rows, columns = pixel_range(min(x0, middle_x - half), min(y0, middle_y - half),
                                    max(x1, middle_x + half), max(y1, middle_y + half))
        for row in rows:
            for column in columns:
                pixels[row][column] = USED if used else SPARE

    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = OUTLINE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = OUTLINE
    write_png(args.png, width, height, pixels)
    print(f"spare map: {len(spares)} spare cells, {len(used_names)} of them used, {args.png}")


if __name__ == "__main__":
    main()
