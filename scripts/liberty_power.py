#!/usr/bin/env python3
"""Workload power of a sign-off run added to a block's timing-only Liberty view."""

import argparse
import json
import math
import os
import re
import sys

FIGURES = ("power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns")
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)
DEFAULT_LEAKAGE_UNIT = "1nW"

POWER_PREFIXES = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
CAPACITANCE_PREFIXES = {"pf": 1e-12, "ff": 1e-15}
VOLTAGE_PREFIXES = {"V": 1.0, "mV": 1e-3}
ENERGY_NAMES = {0: "J", -3: "mJ", -6: "uJ", -9: "nJ", -12: "pJ", -15: "fJ", -18: "aJ"}
WATT_NAMES = {0: "W", -3: "mW", -6: "uW", -9: "nW", -12: "pW", -15: "fW"}


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"liberty_power: {message}", file=sys.stderr)
        sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def number(value):
    """Six significant digits, written without an exponent."""
    if value == 0:
        return "0"
    decimals = max(0, 5 - math.floor(math.log10(abs(value))))
    text = f"{value:.{decimals}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


# Sign-off report

def read_report(path, clock, period):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is no JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} holds no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path} gives no figure {name}")
        values[name] = float(value)
    if values["leakage_power_mw"] < 0 or values["power_mw"] <= values["leakage_power_mw"]:
        raise Failure(f"{path}: power_mw {values['power_mw']} is not above leakage_power_mw {values['leakage_power_mw']}")
    if values["workload_ns"] <= 0:
        raise Failure(f"{path}: workload_ns is {values['workload_ns']}")

    # A report from a run at another period would give another energy a cycle.
    reported_period = figures.get(f"period_{clock}_ns")
    if reported_period is None:
        print(f"liberty_power: {path} gives no period_{clock}_ns, so the period of {period} ns "
              f"is not checked against the run")
    elif not isinstance(reported_period, (int, float)) or abs(reported_period - period) > 1e-6:
        raise Failure(f"{path} was run with {clock} at {reported_period} ns, not {period} ns")

    run = report.get("name") or os.path.basename(os.path.dirname(os.path.abspath(path)))
    return values, run, report.get("top")


# Liberty parser

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line_of(text, position)}: cannot read '{text[position:position + 20]}'")
        token = match.group()
        if not (token.isspace() or token.startswith(("/*", "//", "\\"))):
            found.append((token, match.start()))
        position = match.end()
    return found


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def bare(token):
    return token[1:-1] if len(token) >= 2 and token[0] == token[-1] == '"' else token


class Group:
    def __init__(self, kind, names, start, opening):
        self.kind = kind
        self.names = names
        self.start = start
        self.opening = opening
        self.closing = None
        self.groups = []
        self.attributes = []

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]

    def attribute(self, name):
        return [values for key, values, _ in self.attributes if key == name]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def parse(text, path):
    """The library group, with every group's offsets of its opening and closing braces."""
    stream = tokens(text, path)
    root = Group("", [], 0, -1)
    stack = [root]
    index = 0

    def fail(message, at):
        offset = stream[at][1] if at < len(stream) else len(text)
        raise Failure(f"{path}:{line_of(text, offset)}: {message}")

    while index < len(stream):
        token, offset = stream[index]
        if token == "}":
            if len(stack) == 1:
                fail("a closing brace without its group", index)
            stack.pop().closing = offset
            index += 1
            continue
        if token in "(){}:;,":
            fail(f"'{token}' where a statement should begin", index)
        following = stream[index + 1][0] if index + 1 < len(stream) else None
        if following == ":":
            end = index + 2
            while end < len(stream) and stream[end][0] not in (";", "{", "}"):
                end += 1
            if end >= len(stream) or stream[end][0] != ";" or end == index + 2:
                fail(f"attribute {token} without a value and a semicolon", index)
            stack[-1].attributes.append((token, [bare(item) for item, _ in stream[index + 2:end]], offset))
            index = end + 1
        elif following == "(":
            end = index + 2
            while end < len(stream) and stream[end][0] not in (")", "(", "{", "}", ";"):
                end += 1
            if end >= len(stream) or stream[end][0] != ")":
                fail(f"{token} without a closing parenthesis", index)
            names = [bare(item) for item, _ in stream[index + 2:end] if item != ","]
            after = stream[end + 1][0] if end + 1 < len(stream) else None
            if after == "{":
                group = Group(token, names, offset, stream[end + 1][1])
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            elif after == ";":
                stack[-1].attributes.append((token, names, offset))
                index = end + 2
            else:
                fail(f"{token}(...) is followed by neither a brace nor a semicolon", end + 1)
        else:
            fail(f"cannot read the statement at '{token}'", index)
    if len(stack) != 1:
        raise Failure(f"{path}: group {stack[-1].kind} at line {line_of(text, stack[-1].start)} is never closed")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes:
        raise Failure(f"{path} holds {len(libraries)} library groups and {len(root.groups) + len(root.attributes)} top-level statements, not one library")
    return libraries[0]


def one_cell_and_pin(library, clock, path):
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, not exactly one")
    cell = cells[0]
    pins = cell.children("pin", clock)
    if len(pins) != 1:
        raise Failure(f"cell {cell.names[0]} of {path} has {len(pins)} pins {clock}, not exactly one")
    pin = pins[0]
    if pin.names != [clock]:
        raise Failure(f"{path}: pin {clock} shares its group with {', '.join(pin.names)}")
    if ["true"] not in pin.attribute("clock"):
        raise Failure(f"{path}: pin {clock} is not marked as a clock")
    return cell, pin


# Units

def single_attribute(library, name, path):
    values = library.attribute(name)
    if len(values) > 1:
        raise Failure(f"{path} sets {name} {len(values)} times")
    return values[0] if values else None


def scaled_unit(text, prefixes, what, path):
    match = re.fullmatch(r"(1|10|100)\s*([A-Za-z]+)", text.strip())
    if not match or match.group(2) not in prefixes:
        raise Failure(f"{path}: cannot read the {what} '{text}'")
    return float(match.group(1)) * prefixes[match.group(2)]


def named(value, names):
    exponent = round(math.log10(value))
    if abs(value / 10.0 ** exponent - 1) < 1e-9:
        for step in range(3):
            if exponent - step in names:
                return f"{10 ** step} {names[exponent - step]}"
    return f"{value:g} {names[0]}"


def library_units(library, path):
    leakage = single_attribute(library, "leakage_power_unit", path)
    leakage_text = "".join(leakage) if leakage else None
    leakage_watts = scaled_unit(leakage_text or DEFAULT_LEAKAGE_UNIT, POWER_PREFIXES, "leakage_power_unit", path)

    # Internal power is energy a transition, in capacitive_load_unit x voltage_unit^2.
    capacitance = single_attribute(library, "capacitive_load_unit", path)
    if not capacitance or len(capacitance) != 2:
        raise Failure(f"{path} sets no capacitive_load_unit, so the energy unit of internal power is unknown")
    try:
        capacitance_farads = float(capacitance[0]) * CAPACITANCE_PREFIXES[capacitance[1].lower()]
    except (ValueError, KeyError):
        raise Failure(f"{path}: cannot read capacitive_load_unit ({', '.join(capacitance)})")
    voltage = single_attribute(library, "voltage_unit", path)
    voltage_volts = scaled_unit("".join(voltage), VOLTAGE_PREFIXES, "voltage_unit", path) if voltage else 1.0
    return leakage_text, leakage_watts, capacitance_farads * voltage_volts ** 2


# Insertion

def line_start(text, offset):
    return text.rfind("\n", 0, offset) + 1


def line_end(text, offset):
    end = text.find("\n", offset)
    return len(text) if end < 0 else end + 1


def indentation(text, offset):
    start = line_start(text, offset)
    return text[start:offset] if not text[start:offset].strip() else None


def comment(lines, indent, width=78):
    words = " ".join(lines).split()
    rows, row = [], ""
    for word in words:
        if row and len(indent) + 3 + len(row) + 1 + len(word) > width:
            rows.append(row)
            row = word
        else:
            row = f"{row} {word}" if row else word
    rows.append(row)
    body = [f"{indent}/* {rows[0]}"] + [f"{indent}   {row}" for row in rows[1:]]
    return "\n".join(body) + " */\n"


def insertions(text, path, library, cell, pin, units, figures, run, report_path, clock, period):
    leakage_text, leakage_watts, energy_joules = units
    leakage_value = figures["leakage_power_mw"] * 1e-3 / leakage_watts
    dynamic_mw = figures["power_mw"] - figures["leakage_power_mw"]
    energy_value = dynamic_mw * 1e-3 * period * 1e-9 / energy_joules
    energy_unit = named(energy_joules, ENERGY_NAMES)
    energy_text = f"{number(energy_value)} {energy_unit[2:]}" if energy_unit.startswith("1 ") else f"{number(energy_value)} x {energy_unit}"
    workload = f"the average over the workload ({figures['workload_ns'] / 1000:.1f} us) in sign-off run {run} ({report_path})"
    edits = []

    # Library header
    anchor = [offset for key, _, offset in library.attributes if key == "capacitive_load_unit"][0]
    header_indent = indentation(text, anchor)
    if header_indent is None:
        raise Failure(f"{path}: capacitive_load_unit does not begin its line")
    header = f"{header_indent}leakage_power_unit : {DEFAULT_LEAKAGE_UNIT};\n" if leakage_text is None else ""
    header += comment([
        f"Internal power is energy a transition, in capacitive_load_unit x voltage_unit^2 ({energy_unit}),",
        f"so {energy_unit} a toggle is {named(energy_joules * 1e6, WATT_NAMES)}/MHz."], header_indent)
    edits.append((line_end(text, anchor), header))

    # Cell leakage
    if not cell.groups and not cell.attributes:
        raise Failure(f"{path}: cell {cell.names[0]} is empty")
    first = min([offset for _, _, offset in cell.attributes] + [group.start for group in cell.groups])
    cell_indent = indentation(text, first)
    if cell_indent is None or line_start(text, first) <= cell.opening:
        raise Failure(f"{path}: the first statement of cell {cell.names[0]} does not begin its own line")
    edits.append((line_start(text, first), comment([
        f"Leakage of the top's own cells at the typical corner, {figures['leakage_power_mw']:.6g} mW, {workload}.",
        "The partitions' leakage is inside the dynamic energy of the clock pin. It is one",
        "figure for the whole block, not a model per state."], cell_indent)
        + f"{cell_indent}cell_leakage_power : {number(leakage_value)};\n"))

    # Clock pin energy
    if not pin.groups and not pin.attributes:
        raise Failure(f"{path}: pin {clock} is empty")
    first = min([offset for _, _, offset in pin.attributes] + [group.start for group in pin.groups])
    pin_indent = indentation(text, first)
    if pin_indent is None or indentation(text, pin.closing) is None:
        raise Failure(f"{path}: pin {clock} does not keep its statements and closing brace on lines of their own")
    step = pin_indent[len(cell_indent):] if pin_indent.startswith(cell_indent) and len(pin_indent) > len(cell_indent) else "  "
    inner = pin_indent + step
    group = (
        f"{pin_indent}internal_power() {{\n"
        f"{inner}rise_power(scalar) {{\n{inner}{step}values(\"{number(energy_value)}\");\n{inner}}}\n"
        f"{inner}fall_power(scalar) {{\n{inner}{step}values(\"0\");\n{inner}}}\n"
        f"{pin_indent}}}\n")
    edits.append((line_start(text, pin.closing), comment([
        f"Dynamic energy of the block a {clock} cycle at the typical corner,",
        f"(power_mw - leakage_power_mw) x period = {dynamic_mw:.6g} mW x {period:g} ns =",
        f"{energy_text}, {workload}.",
        "It is an average over the workload, not a per-arc model, so all of it stands on the rising edge",
        "and fall_power is 0."], pin_indent) + group))
    return sorted(edits), number(leakage_value), number(energy_value)


def check_result(text, path, clock, leakage_unit, leakage, energy):
    library = parse(text, path)
    cell, pin = one_cell_and_pin(library, clock, path)
    unit = single_attribute(library, "leakage_power_unit", path)
    if not unit or "".join(unit) != leakage_unit:
        raise Failure(f"{path}: leakage_power_unit is {unit}, not {leakage_unit}")
    if cell.attribute("cell_leakage_power") != [[leakage]]:
        raise Failure(f"{path}: cell_leakage_power of the cell is {cell.attribute('cell_leakage_power')}, not {leakage}")
    groups = pin.children("internal_power")
    if len(groups) != 1:
        raise Failure(f"{path}: pin {clock} has {len(groups)} internal_power groups, not one")
    for kind, value in (("rise_power", energy), ("fall_power", "0")):
        tables = groups[0].children(kind)
        if len(tables) != 1 or tables[0].attribute("values") != [[value]]:
            raise Failure(f"{path}: {kind} of pin {clock} is not {value}")
    elsewhere = [group for group in library.walk() if group.kind in POWER_GROUPS and group is not groups[0]]
    if elsewhere or sum(len(group.attribute("cell_leakage_power")) for group in library.walk()) != 1:
        raise Failure(f"{path}: power groups or leakage outside the ones added")


def add_power(arguments):
    figures, run, top = read_report(arguments.report, arguments.clock, arguments.period)
    text = read_text(arguments.liberty)
    library = parse(text, arguments.liberty)
    cell, pin = one_cell_and_pin(library, arguments.clock, arguments.liberty)
    if top is not None and top != cell.names[0]:
        raise Failure(f"{arguments.report} is a run of {top}, and {arguments.liberty} describes {cell.names[0]}")

    # Views that carry power already
    for group in library.walk():
        found = [kind.kind for kind in group.groups if kind.kind in POWER_GROUPS]
        found += [key for key, _, _ in group.attributes if key in POWER_ATTRIBUTES]
        if found:
            where = f"{group.kind} {group.names[0]}" if group.names else group.kind
            raise Failure(f"{arguments.liberty} already carries power: {found[0]} in {where}")

    units = library_units(library, arguments.liberty)
    edits, leakage, energy = insertions(text, arguments.liberty, library, cell, pin, units, figures, run,
                                        arguments.report, arguments.clock, arguments.period)
    pieces, position = [], 0
    for offset, insert in edits:
        pieces += [text[position:offset], insert]
        position = offset
    result = "".join(pieces + [text[position:]])
    check_result(result, arguments.out, arguments.clock, units[0] or DEFAULT_LEAKAGE_UNIT, leakage, energy)

    partial = arguments.out + ".partial"
    with open(partial, "w") as handle:
        handle.write(result)
    os.replace(partial, arguments.out)
    print(f"{arguments.out}: cell_leakage_power {leakage} ({units[0] or DEFAULT_LEAKAGE_UNIT}), "
          f"{arguments.clock} rise_power {energy} ({named(units[2], ENERGY_NAMES)}) from {run}")


def main():
    parser = Parser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="timing-only Liberty view of one cell")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--clock", required=True, help="clock pin that carries the dynamic energy")
    parser.add_argument("--period", required=True, type=float, help="clock period (ns)")
    parser.add_argument("--out", required=True, help="Liberty view with power")
    arguments = parser.parse_args()
    try:
        if not arguments.period > 0:
            raise Failure(f"the period must be positive, not {arguments.period}")
        add_power(arguments)
    except Failure as error:
        print(f"liberty_power: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
