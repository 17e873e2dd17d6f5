#!/usr/bin/env python3
"""Tables of SRAM clock arrivals for the clock plan, from the sink files of flat timing."""

import argparse
import statistics
import sys


def fail(message):
    print(f"clock plan tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_sinks(path):
    sinks = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) != 6:
            fail(f"{path} line {number}: cannot read '{line}'")
        clock, kind, owner, early, late, pin = fields
        try:
            sinks.append((clock, kind, owner, float(early), float(late), pin.strip("{}")))
        except ValueError:
            fail(f"{path} line {number}: no arrival in '{line}'")
    if not sinks:
        fail(f"{path} holds no sinks")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--srams", type=int, required=True, help="SRAM clock pins expected")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    corners = {"slow": read_sinks(args.slow), "fast": read_sinks(args.fast)}
    rows = {}
    means = {}
    for corner, sinks in corners.items():
        registers = [late for clock, kind, owner, early, late, pin in sinks if clock == "core_clk" and kind == "flop"]
        if not registers:
            fail(f"no core_clk registers at the {corner} corner")
        means[corner] = statistics.mean(registers)
        for clock, kind, owner, early, late, pin in sinks:
            if clock == "core_clk" and kind == "sram":
                rows.setdefault(pin, {})[corner] = late
    if len(rows) != args.srams:
        fail(f"{len(rows)} SRAM clock pins, expected {args.srams}")
    for pin, arrivals in rows.items():
        if set(arrivals) != {"slow", "fast"}:
            fail(f"{pin} lacks a corner")

    lines = [
        f".. Written by scripts/clock_plan_tables.py (make clock-plan-tables) from the flat timing of the layout built at commit {args.commit}.",
        "",
        f"Register mean of both levels: {means['slow']:.3f} ns at the slow corner, {means['fast']:.3f} ns at the fast "
        "corner (an estimate, SRAMs at -55 C).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - SRAM clock pin",
        "     - slow (ns)",
        "     - to the mean, slow",
        "     - fast (ns)",
        "     - to the mean, fast",
    ]
    for pin in sorted(rows, key=lambda name: (name.startswith("u_part"), name)):
        slow = rows[pin]["slow"]
        fast = rows[pin]["fast"]
        lines += [
            f"   * - ``{pin}``",
            f"     - {slow:.3f}",
            f"     - {slow - means['slow']:+.3f}",
            f"     - {fast:.3f}",
            f"     - {fast - means['fast']:+.3f}",
        ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"clock plan tables: {len(rows)} SRAM clock pins written to {args.output}")


if __name__ == "__main__":
    main()
