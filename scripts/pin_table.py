#!/usr/bin/env python3
"""Pin table of a routed paola_lwr DEF, written as reStructuredText."""

import argparse
import os
import re
import sys
from collections import defaultdict

EDGE_ORDER = ("north", "east", "south", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
SUPPLY_USES = ("POWER", "GROUND")

# Pin keywords whose values the table leaves out, with the number of values
SKIPPED = {
    "SPECIAL": 0, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1, "ANTENNAMODEL": 1,
    "ANTENNAPINPARTIALMETALAREA": 1, "ANTENNAPINPARTIALMETALSIDEAREA": 1,
    "ANTENNAPINPARTIALCUTAREA": 1, "ANTENNAPINDIFFAREA": 1, "ANTENNAPINGATEAREA": 1,
    "ANTENNAPINMAXAREACAR": 1, "ANTENNAPINMAXSIDEAREACAR": 1, "ANTENNAPINMAXCUTCAR": 1,
}


class Failure(Exception):
    pass


class Port:
    def __init__(self):
        self.shapes = []
        self.placement = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []


def words_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise Failure(f"expected a point at '{' '.join(words[at:at + 4])}'")
    values = []
    for word in words[at + 1:at + 3]:
        try:
            values.append(int(word))
        except ValueError:
            raise Failure(f"'{word}' is not a coordinate")
    return tuple(values), at + 4


def parse_pin(words):
    # words: '-' name then '+' keyword groups, without the closing ';'
    pin = Pin(words[1])
    port = None
    at = 2

    def current_port():
        nonlocal port
        if port is None:
            port = Port()
            pin.ports.append(port)
        return port

    while at < len(words):
        if words[at] != "+":
            raise Failure(f"pin {pin.name}: unexpected '{words[at]}'")
        keyword = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if keyword == "NET":
            pin.net = words[at]
            at += 1
        elif keyword == "DIRECTION":
            pin.direction = words[at]
            at += 1
            if at < len(words) and words[at] == "TRISTATE":
                at += 1
        elif keyword == "USE":
            pin.use = words[at]
            at += 1
        elif keyword == "PORT":
            port = Port()
            pin.ports.append(port)
        elif keyword == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            low, at = point(words, at)
            high, at = point(words, at)
            current_port().shapes.append((layer, low, high))
        elif keyword == "POLYGON":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points = []
            while at < len(words) and words[at] == "(":
                corner, at = point(words, at)
                points.append(corner)
            if len(points) < 3:
                raise Failure(f"pin {pin.name}: polygon with {len(points)} points")
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            current_port().shapes.append((layer, (min(xs), min(ys)), (max(xs), max(ys))))
        elif keyword == "VIA":
            raise Failure(f"pin {pin.name}: via shapes are not read; give the pin a LAYER shape")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            location, at = point(words, at)
            orientation = words[at]
            at += 1
            current_port().placement = (location, orientation)
        elif keyword in SKIPPED:
            at += SKIPPED[keyword]
            if at < len(words) and words[at] == "LAYER":
                at += 2
        else:
            raise Failure(f"pin {pin.name}: keyword '+ {keyword}' is not read by this script")
    return pin


def transform(offset, location, orientation):
    x, y = offset
    turned = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }
    if orientation not in turned:
        raise Failure(f"unknown orientation {orientation}")
    dx, dy = turned[orientation]
    return location[0] + dx, location[1] + dy


def placed_shapes(pin):
    """Shapes of every port in die coordinates: (layer, x0, y0, x1, y1)."""
    shapes = []
    if not pin.ports:
        raise Failure(f"pin {pin.name} has no placed shape")
    for port in pin.ports:
        if port.placement is None or not port.shapes:
            raise Failure(f"pin {pin.name} has no placed shape")
        location, orientation = port.placement
        for layer, low, high in port.shapes:
            a = transform(low, location, orientation)
            b = transform(high, location, orientation)
            shapes.append((layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
    return shapes


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS line")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise Failure(f"{path}: no DIEAREA")
    die_words = words_of(die.group(1))
    corners = []
    at = 0
    while at < len(die_words):
        corner, at = point(die_words, at)
        corners.append(corner)
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
    elif len(corners) == 4 and len({c[0] for c in corners}) == 2 and len({c[1] for c in corners}) == 2:
        x0, y0 = min(c[0] for c in corners), min(c[1] for c in corners)
        x1, y1 = max(c[0] for c in corners), max(c[1] for c in corners)
    else:
        raise Failure(f"{path}: the die is not a rectangle")

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no PINS section")
    declared = int(section.group(1))
    # A pin starts at '-' and ends at ';'. A new '-' also ends the pin before,
    # so that a statement cut short is read as a pin that lacks its tail.
    statements = [[]]
    for word in words_of(section.group(2)):
        if word == ";" or (word == "-" and statements[-1]):
            statements.append([])
        if word != ";":
            statements[-1].append(word)
    pins = []
    for words in statements:
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path}: cannot read pin statement '{' '.join(words[:6])}'")
        try:
            pins.append(parse_pin(words))
        except IndexError:
            raise Failure(f"{path}: pin statement cut short at '{' '.join(words[:6])}'")
    if len(pins) != declared:
        raise Failure(f"{path}: PINS declares {declared} pins, {len(pins)} found")
    if not pins:
        raise Failure(f"{path}: the PINS section is empty")

    return {
        "design": design.group(1) if design else "?",
        "units": int(units.group(1)),
        "die": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
        "pins": pins,
    }


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    edges = [edge for edge, touches in (("north", y1 == top), ("east", x1 == right),
                                        ("south", y0 == bottom), ("west", x0 == left)) if touches]
    return edges


def microns(value, units):
    text = f"{value / units:.3f}"
    return text[:-1] if text.endswith("0") else text


def span(values, units):
    low, high = values[0], values[-1]
    if low == high:
        return microns(low, units)
    return f"{microns(low, units)} to {microns(high, units)}"


def bit_ranges(bits):
    ordered = sorted(bits, reverse=True)
    runs = []
    start = previous = ordered[0]
    for bit in ordered[1:]:
        if bit != previous - 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def signal_rows(pins, die, units):
    groups = defaultdict(list)
    errors = []
    for pin in pins:
        try:
            shapes = placed_shapes(pin)
        except Failure as error:
            errors.append(str(error))
            continue
        edges = {edge for shape in shapes for edge in edge_of(shape, die)}
        if not edges:
            errors.append(f"pin {pin.name} is on no edge of the die")
            continue
        if len(edges) > 1:
            errors.append(f"pin {pin.name} touches the {' and '.join(sorted(edges))} edges")
            continue
        edge = edges.pop()
        if edge in ("north", "south"):
            position = (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2
        else:
            position = (min(s[2] for s in shapes) + max(s[4] for s in shapes)) / 2
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        direction = DIRECTIONS.get(pin.direction, pin.direction.lower() if pin.direction else "none")
        groups[(base, direction, edge)].append((bit, position, {s[0] for s in shapes}))
    if errors:
        raise Failure("\n".join(errors))

    rows = []
    for (base, direction, edge), bits in groups.items():
        indexed = [b for b in bits if b[0] is not None]
        if indexed and len(indexed) != len(bits):
            raise Failure(f"port {base} has pins with and without a bit index")
        bits.sort(key=lambda b: (b[0] is None, b[0]))
        positions = [b[1] for b in bits]
        name = f"{base}[{bit_ranges([b[0] for b in bits])}]" if indexed else base
        where = span(positions, units)
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if steps and not (all(s > 0 for s in steps) or all(s < 0 for s in steps)):
            where += " (not in bit order)"
        layers = ", ".join(sorted({layer for b in bits for layer in b[2]}))
        rows.append((EDGE_ORDER.index(edge), min(positions), name, direction, edge, layers, where, len(bits)))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins, units):
    groups = defaultdict(list)
    for pin in pins:
        for shape in placed_shapes(pin):
            groups[(pin.net, shape[0])].append(shape)

    rows = []
    for (net, layer), shapes in sorted(groups.items()):
        east_west = [s[3] - s[1] >= s[4] - s[2] for s in shapes]
        if all(east_west):
            runs = "east-west"
            widths = sorted({s[4] - s[2] for s in shapes})
            centres = sorted((s[2] + s[4]) / 2 for s in shapes)
        elif not any(east_west):
            runs = "north-south"
            widths = sorted({s[3] - s[1] for s in shapes})
            centres = sorted((s[1] + s[3]) / 2 for s in shapes)
        else:
            runs = "both"
            widths = sorted({min(s[3] - s[1], s[4] - s[2]) for s in shapes})
            centres = []
        steps = {round(b - a) for a, b in zip(centres, centres[1:])}
        pitch = microns(steps.pop(), units) if len(steps) == 1 else ("" if len(centres) < 2 else "varies")
        x_range = span([min(s[1] for s in shapes), max(s[3] for s in shapes)], units)
        y_range = span([min(s[2] for s in shapes), max(s[4] for s in shapes)], units)
        rows.append((net, layer, str(len(shapes)), runs, span(widths, units), pitch, x_range, y_range))
    return rows


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        cells = [f"``{row[0]}``" if row is not header else row[0]] + [str(c) for c in row[1:]]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("--output", help="reStructuredText file to write (default: standard output)")
    parser.add_argument("--target", default="pin-table", help="make target named in the header")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        units = layout["units"]
        supplies = [p for p in layout["pins"] if p.use in SUPPLY_USES]
        signals = [p for p in layout["pins"] if p.use not in SUPPLY_USES]
        if not signals:
            raise Failure(f"{args.def_file}: no signal pins")
        signal_table = signal_rows(signals, layout["die"], units)
        supply_table = supply_rows(supplies, units) if supplies else []
    except Failure as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1

    left, bottom, right, top = layout["die"]
    lines = [
        f".. Written by scripts/pin_table.py (make {args.target}) from the routed DEF. Do not edit.",
        "",
        f"Read from the routed DEF of ``{layout['design']}``, die "
        f"{microns(right - left, units)} x {microns(top - bottom, units)} um.",
        "",
    ]
    lines += list_table(("port", "dir", "edge", "layer", "position (um)", "bits"), signal_table,
                        widths=(26, 8, 8, 14, 30, 6))
    lines.append("")
    if supply_table:
        lines += list_table(("net", "layer", "shapes", "direction", "width (um)", "pitch (um)",
                             "x range (um)", "y range (um)"), supply_table)
    else:
        lines.append("The DEF has no supply pins.")
    text = "\n".join(lines) + "\n"

    if args.output:
        partial = args.output + ".partial"
        with open(partial, "w") as handle:
            handle.write(text)
        os.replace(partial, args.output)
    else:
        sys.stdout.write(text)
    print(f"pin table: {len(signal_table)} ports, {len(signals)} signal pins, "
          f"{len(supply_table)} supply rows", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
