#!/usr/bin/env python3
"""Row of the run table for the final layouts in build/, read from the outputs of make measure."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys

FLAT_RUNS = {("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")}
CLOCK_FIELDS = ["insertion", "skew", "register_mean", "sram_offset", "sram_offset_worst"]
SOURCE_FOLDERS = ["rtl", "constraints", "flow", "tools"]


def fail(message):
    print(f"run row: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path} ends in the middle of a line")
    return [line for line in text.splitlines() if line.strip()]


def number(path, line, text):
    try:
        finite = math.isfinite(float(text))
    except ValueError:
        finite = False
    if not finite:
        fail(f"{path}: '{text}' is no number in '{line}'")
    return text


# Flat timing summary, one line per mode and corner
def read_flat(path):
    runs = {}
    for line in read_lines(path):
        fields = line.split()
        keys = fields[2:14:2]
        if len(fields) != 15 or keys != ["setup_wns", "setup_tns", "hold_wns", "hold_ths", "crossing_setup", "crossing_hold"]:
            fail(f"{path}: cannot read '{line}'")
        run = (fields[0], fields[1])
        if run not in FLAT_RUNS or run in runs:
            fail(f"{path}: unexpected or repeated run '{fields[0]} {fields[1]}'")
        values = {key: number(path, line, value) for key, value in zip(keys, fields[3:15:2])}
        values["verdict"] = fields[14]
        runs[run] = values
    if set(runs) != FLAT_RUNS:
        missing = ", ".join(" ".join(run) for run in sorted(FLAT_RUNS - set(runs)))
        fail(f"{path} lacks the runs {missing}")
    return runs


# Clock summary, one line per run and clock
def read_clock(path):
    lines = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 13 or fields[2:12:2] != CLOCK_FIELDS:
            fail(f"{path}: cannot read '{line}'")
        values = dict(zip(CLOCK_FIELDS, fields[3:13:2]))
        for key in ("insertion", "skew", "register_mean"):
            number(path, line, values[key])
        values["verdict"] = fields[12]
        lines[(fields[0], fields[1])] = values
    for run in ("func_slow", "func_fast"):
        if (run, "core_clk") not in lines:
            fail(f"{path} has no line of {run} core_clk")
        if lines[(run, "core_clk")]["sram_offset_worst"] == "none":
            fail(f"{path} gives no SRAM clock offset for {run} core_clk")
        number(path, run, lines[(run, "core_clk")]["sram_offset_worst"])
    return lines[("func_slow", "core_clk")]


def read_fields(path, names):
    lines = read_lines(path)
    if len(lines) != 1:
        fail(f"{path} should hold one line, not {len(lines)}")
    fields = lines[0].split()
    if len(fields) != 2 * len(names) + 1 or fields[0:-1:2] != names:
        fail(f"{path}: cannot read '{lines[0]}'")
    values = {name: number(path, lines[0], value) for name, value in zip(names, fields[1:-1:2])}
    values["verdict"] = fields[-1]
    return values


def read_utilization(path, level):
    lines = read_lines(path)
    fields = lines[0].split() if len(lines) == 1 else []
    if len(fields) != 11 or fields[0] != level or fields[1:7:2] != ["cell_area", "free_area", "utilization"] or fields[7] != "limits":
        fail(f"{path}: cannot read the utilization of {level}")
    return {"utilization": number(path, lines[0], fields[6]), "verdict": fields[10]}


# Die area of the final DEF, from its header
def read_die_area(path):
    units = None
    try:
        with open(path) as definition:
            for line in definition:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", line)]
                    break
                elif fields[:1] in (["COMPONENTS"], ["END"]):
                    fail(f"{path} has no DIEAREA in its header")
            else:
                fail(f"{path} has no DIEAREA")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not units:
        fail(f"{path} gives no database units before DIEAREA")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 3:
        fail(f"{path}: cannot read DIEAREA")
    twice = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2 / units ** 2


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--", *SOURCE_FOLDERS],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return head + ("+changes" if changes else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--notes", default="")
    parser.add_argument("--table", required=True, help="run table whose header sets the columns")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--utilization", required=True, help="utilization summary of paola_lwr")
    parser.add_argument("--partition-utilization", required=True, help="utilization summary of render_part")
    parser.add_argument("--die", required=True, help="final DEF of paola_lwr")
    parser.add_argument("--final", nargs="+", required=True, help="final views that the measurements must postdate")
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z0-9_.+-]+", args.run):
        fail(f"run name '{args.run}' should be one word")

    with open(args.table) as table:
        header = next(csv.reader(table), None)
    if not header:
        fail(f"{args.table} has no header")

    # The measurements must be newer than the layout they describe
    inputs = [args.flat, args.clock, args.hold, args.utilization, args.partition_utilization]
    for path in inputs + args.final:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    newest = max(args.final, key=os.path.getmtime)
    for path in inputs:
        if os.path.getmtime(path) < os.path.getmtime(newest):
            fail(f"{path} is older than {newest}, so make measure has not run on this layout")

    flat = read_flat(args.flat)
    clock = read_clock(args.clock)
    hold = read_fields(args.hold, ["hold_area", "cell_area", "share", "limit", "buffers"])
    top = read_utilization(args.utilization, "paola_lwr")
    partition = read_utilization(args.partition_utilization, "render_part")

    def worst(key):
        return min((values[key] for values in flat.values()), key=float)

    verdicts = {f"flat timing {mode} {corner}": values["verdict"] for (mode, corner), values in flat.items()}
    verdicts.update({"clock": clock["verdict"], "hold buffers": hold["verdict"],
                     "paola_lwr utilization": top["verdict"], "render_part utilization": partition["verdict"]})
    failing = [name for name, verdict in sorted(verdicts.items()) if verdict != "PASS"]

    notes = [args.notes] if args.notes else []
    notes.append(f"flat timing; hold buffers {float(hold['share']) * 100:.2f}%; render_part utilization {partition['utilization']}")
    if failing:
        notes.append("not passing: " + ", ".join(failing))

    row = {
        "level": "paola_lwr",
        "run": args.run,
        "commit": commit(),
        "stage": "finish",
        "wns_ns": worst("setup_wns"),
        "tns_ns": worst("setup_tns"),
        "hold_ns": worst("hold_wns"),
        "overflow": "",
        "drc": "",
        "area_um2": f"{read_die_area(args.die):.0f}",
        "utilization": top["utilization"],
        "skew_ns": clock["skew"],
        "sram_offset_worst_ns": clock["sram_offset_worst"],
        "notes": "; ".join(notes),
    }
    if set(header) != set(row):
        fail(f"{args.table} has the columns {','.join(header)}, the row has {','.join(row)}")
    csv.writer(sys.stdout, lineterminator="\n").writerow(row[column] for column in header)


if __name__ == "__main__":
    main()
