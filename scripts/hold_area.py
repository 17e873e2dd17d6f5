#!/usr/bin/env python3
"""Area of the hold-repair buffers of both levels against a share of the cell area.

The layout tool names every buffer that its hold repair inserts holdN, as
OpenROAD's resizer does. A comparison of the netlist written right after the
clock tree with the one written after repair_timing -hold showed that name on
every added instance, and their number matched the count in the repair's
log, as it also does summed over the clock-tree and routing logs of the
partition. Here the name is matched in the final DEF, and each match is
checked against the placed DEF, which comes before any hold repair. A match
that already exists there, or that is not a one-input one-output cell, fails
the check, because the name would then no longer single out the repair's
buffers.
"""

import argparse
import re
import sys
from collections import defaultdict

PHYSICAL_ONLY = ("SPACER", "WELLTAP", "ENDCAP", "TAPCELL")


class Failure(Exception):
    pass


def read_lef(paths):
    """Masters: name -> dict(width, height, class, inputs, outputs)."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error}")
        name = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"width": None, "height": None, "class": "", "inputs": 0, "outputs": 0}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        masters[name]["inputs"] += 1
                    elif pin["direction"] == "OUTPUT":
                        masters[name]["outputs"] += 1
                pin = None
    for name, master in masters.items():
        if master["width"] is None:
            raise Failure(f"LEF master {name} has no SIZE")
    return masters


def read_components(path):
    """Instances of a DEF: name -> master."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error}")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Failure(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    components = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: cannot read component '{statement.strip()[:80]}'")
        components[words[1]] = words[2]
    if len(components) != declared:
        raise Failure(f"{path}: {declared} components declared, {len(components)} read")
    return components


def name_group(name):
    """Name of an added instance without its serial number."""
    return re.sub(r"\d+", "N", name.split("/")[-1])


def measure_level(name, copies, final_def, placed_def, masters, pattern):
    final = read_components(final_def)
    placed = read_components(placed_def)
    problems = []
    cells = 0
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    hold_masters = defaultdict(int)
    added = defaultdict(lambda: [0, 0.0])

    for instance, master_name in final.items():
        master = masters.get(master_name)
        if master is None:
            problems.append(f"{name}: master {master_name} of {instance} is in no LEF")
            continue
        area = master["width"] * master["height"]
        kind = master["class"].split()
        if not kind or kind[0] != "CORE" or any(word in PHYSICAL_ONLY for word in kind[1:]):
            continue
        cells += 1
        cell_area += area
        if instance not in placed:
            added[name_group(instance)][0] += 1
            added[name_group(instance)][1] += area
        if pattern.fullmatch(instance):
            if instance in placed:
                problems.append(f"{name}: {instance} matches the hold-buffer name but exists in {placed_def}")
            elif master["inputs"] != 1 or master["outputs"] != 1:
                problems.append(f"{name}: {instance} ({master_name}) matches the hold-buffer name but is no buffer")
            hold_area += area
            hold_count += 1
            hold_masters[master_name] += 1

    return {
        "name": name, "copies": copies, "final": final_def, "placed": placed_def,
        "cells": cells, "cell_area": cell_area, "hold_area": hold_area,
        "hold_count": hold_count, "hold_masters": dict(hold_masters),
        "added": dict(added), "problems": problems,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "COPIES", "FINAL_DEF", "PLACED_DEF"))
    parser.add_argument("--pattern", required=True, help="regular expression for a hold buffer's instance name")
    parser.add_argument("--limit", type=float, required=True, help="largest share of the cell area")
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef)
        pattern = re.compile(options.pattern)
        levels = [measure_level(name, int(copies), final, placed, masters, pattern)
                  for name, copies, final, placed in options.level]
    except (Failure, ValueError, re.error) as error:
        print(f"hold-buffer area: cannot measure: {error}", file=sys.stderr)
        return 1

    total_cells = sum(level["copies"] * level["cell_area"] for level in levels)
    total_hold = sum(level["copies"] * level["hold_area"] for level in levels)
    total_count = sum(level["copies"] * level["hold_count"] for level in levels)
    problems = [problem for level in levels for problem in level["problems"]]
    if total_cells <= 0:
        problems.append("no cell area found")
    if total_count == 0:
        problems.append(f"no instance matches '{options.pattern}', so the hold buffers were not found")
    share = total_hold / total_cells if total_cells > 0 else float("nan")
    if share > options.limit:
        problems.append(f"hold buffers take {share:.2%} of the cell area, over {options.limit:.2%}")
    status = "FAIL" if problems else "PASS"

    with open(options.report, "w") as report:
        report.write("Hold-buffer area of both levels\n\n")
        report.write(f"Hold buffers are the instances named '{options.pattern}' in the final DEF. Cell area\n")
        report.write("leaves out fillers, decaps, taps and macros.\n\n")
        report.write(f"{'level':<12} {'copies':>6} {'cells':>8} {'cell area um2':>14} {'hold buffers':>12} "
                     f"{'hold area um2':>14} {'share':>7}\n")
        for level in levels:
            level_share = level["hold_area"] / level["cell_area"] if level["cell_area"] else float("nan")
            report.write(f"{level['name']:<12} {level['copies']:>6} {level['cells']:>8} {level['cell_area']:>14.1f} "
                         f"{level['hold_count']:>12} {level['hold_area']:>14.1f} {level_share:>7.2%}\n")
        report.write(f"{'total':<12} {'':>6} {'':>8} {total_cells:>14.1f} {total_count:>12} {total_hold:>14.1f} "
                     f"{share:>7.2%}\n\n")
        report.write(f"Limit {options.limit:.2%} of the total cell area, the partition counted once per copy.\n")

        for level in levels:
            report.write(f"\n{level['name']}: {level['final']} against {level['placed']}\n\n")
            report.write("Hold buffers by cell\n")
            for master, count in sorted(level["hold_masters"].items()):
                report.write(f"  {master:<28} {count:>6}\n")
            report.write("Cells added since placement, by name\n")
            for group, (count, area) in sorted(level["added"].items(), key=lambda item: -item[1][1])[:20]:
                report.write(f"  {group:<28} {count:>6} {area:>12.1f} um2\n")
        report.write(f"\nstatus {status}\n")
        for problem in problems[:50]:
            report.write(f"  {problem}\n")

    with open(options.summary, "w") as summary:
        summary.write(f"hold_area {total_hold:.1f} cell_area {total_cells:.1f} share {share:.4f} "
                      f"limit {options.limit} buffers {total_count} {status}\n")

    print(open(options.summary).read(), end="")
    for problem in problems[:20]:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
