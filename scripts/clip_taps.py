#!/usr/bin/env python3
"""Find the clip condition of each drain-and-sum bin in a routed top netlist.

Synthesis folds the condition total >= 16384 into the logic of the 14 code
registers of a bin, so it has no name. Each net of those registers' fan-in
is evaluated from the pair registers over random and boundary values, with
the cells' Liberty functions, and a net that equals the condition or its
complement, with fewer loads than the fanout limit, is written out as a
Tcl list for the ECO stage: {bin net polarity loads} per bin.
"""

import argparse
import random
import re
import sys

BINS = 8
CODE_BITS = 14
PAIR_BITS = 15
CLIP_AT = 16384
LANES = 4096
MAX_LOADS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        start = match.end()
        following = re.search(r'\n\s*cell\s*\(', text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?)function\s*:\s*"([^"]+)"', body, re.S):
            functions.setdefault(match.group(1), {})[pin.group(1)] = pin.group(3)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)\s+(?=[\w(~])", r"\1 & ", expression)
    expression = re.sub(r"\)\s+(?=[\w(~])", r") & ", expression)
    return expression


def read_netlist(path, functions):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = {}
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net or pin in ("VDD", "VSS"):
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net] = loads.get(net, 0) + 1
    return cells, drivers, loads


def tcl_name(net):
    # Escaped Verilog names appear in the database without the backslash and
    # with escaped brackets
    if net.startswith("\\"):
        net = net[1:].strip()
        net = net.replace("[", "\\[").replace("]", "\\]")
    return net


def find_bin(b, cells, drivers, loads, functions, generator):
    mask = (1 << LANES) - 1
    pairs = []
    for lane in range(LANES):
        if lane % 3 == 0:
            total = generator.randint(CLIP_AT - 4, CLIP_AT + 3)
            low = generator.randint(max(0, total - (1 << PAIR_BITS) + 1), min(total, (1 << PAIR_BITS) - 1))
            pairs.append((low, total - low))
        else:
            pairs.append((generator.getrandbits(PAIR_BITS), generator.getrandbits(PAIR_BITS)))
    values = {}
    for bit in range(PAIR_BITS):
        index = PAIR_BITS * b + bit
        values["\\u_drain_sum.pair_low[%d]" % index] = sum(((low >> bit) & 1) << lane for lane, (low, high) in enumerate(pairs))
        values["\\u_drain_sum.pair_high[%d]" % index] = sum(((high >> bit) & 1) << lane for lane, (low, high) in enumerate(pairs))
    clip = sum((1 if low + high >= CLIP_AT else 0) << lane for lane, (low, high) in enumerate(pairs))
    cone = {}

    def evaluate(net):
        if net in values:
            return values[net]
        if net in cone:
            return cone[net]
        if net not in drivers:
            raise ValueError("net %s has no driver" % net)
        name, pin = drivers[net]
        master, pins = cells[name]
        if pin == "Q" or master not in functions or pin not in functions[master]:
            raise ValueError("bin %d: the code registers' fan-in reaches %s (%s) beyond the pair registers" % (b, name, master))
        expression = python_expression(functions[master][pin])
        inputs = {p: evaluate(n) for p, n in pins.items() if p not in OUTPUT_PINS and p not in ("VDD", "VSS")
                  and re.search(r"\b%s\b" % p, expression)}
        cone[net] = eval(expression, {}, inputs) & mask
        return cone[net]

    for bit in range(CODE_BITS):
        name = "\\u_drain_sum.code[%d]$_DFF_P_" % (CODE_BITS * b + bit)
        if name not in cells:
            raise ValueError("no code register %s" % name)
        evaluate(cells[name][1]["D"])
    # The stage's OR tree takes the complement (low on a clip) without an
    # inverter, so that polarity comes first, then the fewest loads
    found = []
    for net, value in cone.items():
        if value == clip:
            found.append((1, loads.get(net, 0), net, 1))
        elif value == clip ^ mask:
            found.append((0, loads.get(net, 0), net, 0))
    usable = sorted(item for item in found if item[1] < MAX_LOADS)
    if not usable:
        raise ValueError("bin %d: no net of the code registers' fan-in with fewer than %d loads carries the clip condition (%d with more)"
                         % (b, MAX_LOADS, len(found)))
    _, load_count, net, polarity = usable[0]
    return net, polarity, load_count, len(cone)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    functions = liberty_functions(arguments.liberty)
    cells, drivers, loads = read_netlist(arguments.netlist, functions)
    generator = random.Random(arguments.seed)
    lines = ["# Clip condition of each bin: bin, net, polarity (1 = high on a clip), loads",
             "# Written by scripts/clip_taps.py from %s" % arguments.netlist,
             "set clip_taps {"]
    try:
        for b in range(BINS):
            net, polarity, load_count, cone_size = find_bin(b, cells, drivers, loads, functions, generator)
            print("clip_taps: bin %d: %s, %s, %d loads (%d nets in the cone)"
                  % (b, net, "high on a clip" if polarity else "low on a clip", load_count, cone_size))
            lines.append("  {%d {%s} %d %d}" % (b, tcl_name(net), polarity, load_count))
    except ValueError as error:
        print("clip_taps: %s" % error, file=sys.stderr)
        return 1
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
