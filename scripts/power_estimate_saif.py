#!/usr/bin/env python3
"""Net toggle counts of one scope of a SAIF file, as a table for scripts/power_estimate.tcl."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(\()|(\))|("(?:[^"\\]|\\.)*")|((?:[^\s()"\\]|\\.)+))')
STATES = ("T0", "T1", "TX", "TC")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"power_estimate_saif: {message}", file=sys.stderr)
    sys.exit(1)


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                fail(f"{path} line {line}: cannot parse {rest[:40]!r}")
            return
        position = match.end()
        opening, closing, quoted, word = match.groups()
        if opening:
            yield "("
        elif closing:
            yield ")"
        else:
            yield quoted or word


def parse(path):
    """Nested lists of the file's expressions"""
    stack = [[]]
    for token in tokens(path):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: a closing parenthesis too many")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        fail(f"{path}: not one whole SAIFILE expression")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def instance_name(item):
    """Name of an INSTANCE expression, which may give the cell's name first"""
    words = [word for word in item[1:3] if isinstance(word, str)]
    if len(words) == 2 and words[0].startswith('"'):
        return unescape(words[1])
    return unescape(words[0]) if words else ""


def find_scope(node, path):
    for name in path:
        children = [item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"]]
        found = [item for item in children if instance_name(item) == name]
        if not found:
            known = ", ".join(instance_name(item) for item in children) or "none"
            fail(f"no instance {name} in the activity file (instances there: {known})")
        node = found[0]
    return node


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path, parts split by dots or slashes")
    parser.add_argument("--timescale", help="the tick that the run was asked for, such as 1ps")
    parser.add_argument("--from-ns", type=float, default=0.0, help="start of the window")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    root = parse(args.saif)
    header = {item[0]: item[1:] for item in root[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    for key in ("DURATION", "TIMESCALE", "DIVIDER"):
        if key not in header:
            fail(f"{args.saif}: no {key}")
    timescale = "".join(header["TIMESCALE"])
    match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", timescale)
    if not match:
        fail(f"{args.saif}: timescale {timescale} not understood")
    if args.timescale and timescale != args.timescale:
        fail(f"{args.saif}: the tick is {timescale}, while the window was given in ticks of {args.timescale}")
    tick_ns = int(match.group(1)) * TIME_UNITS[match.group(2)] / 1e-9
    duration = float(header["DURATION"][0])
    if duration <= 0:
        fail(f"{args.saif}: duration {duration}")

    scope = find_scope(root, [part for part in re.split(r"[./]", args.scope) if part])
    nets = [item for item in scope if isinstance(item, list) and item[:1] == ["NET"]]
    if not nets:
        fail(f"no nets directly in {args.scope}")
    rows = []
    for block in nets:
        for entry in block[1:]:
            if not isinstance(entry, list) or len(entry) < 2 or isinstance(entry[0], list):
                fail(f"net entry not understood: {entry!r}")
            counts = {}
            for state in entry[1:]:
                if not isinstance(state, list) or len(state) != 2 or state[0] not in STATES + ("IG", "TB", "TZ"):
                    fail(f"net {entry[0]}: state {state!r} not understood")
                counts[state[0]] = float(state[1])
            missing = [state for state in STATES if state not in counts]
            if missing:
                fail(f"net {entry[0]}: no {' '.join(missing)}")
            rows.append((unescape(entry[0]), counts))

    with open(args.output, "w") as out:
        out.write(f"# scope {args.scope}\n")
        out.write(f"# from_ns {args.from_ns:.3f}\n")
        out.write(f"# duration_ns {duration * tick_ns:.3f}\n")
        out.write("# net density_per_ns duty\n")
        for name, counts in rows:
            density = counts["TC"] / (duration * tick_ns)
            known = counts["T0"] + counts["T1"]
            duty = counts["T1"] / known if known > 0 else 0.0
            out.write(f"{name} {density:.6g} {duty:.6g}\n")
    print(f"{args.output}: {len(rows)} nets of {args.scope} over {duration * tick_ns:.1f} ns")


if __name__ == "__main__":
    main()
