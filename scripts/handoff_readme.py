#!/usr/bin/env python3
"""README.txt of the hand-off folder: the design, its corners, the flat timing and every file."""

import argparse
import json
import os
import re
import sys

TOP = "paola_lwr"
PARTITION = "render_part"


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header, ["-" * width for width in widths]] + rows]
    return "\n".join(lines) + "\n"


def heading(text, mark="-"):
    return f"\n{text}\n{mark * len(text)}\n\n"


def listed(names):
    names = list(names)
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return "\n".join(lines + [line]) + "\n"


# Facts of the design, from the views themselves

def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read(path), re.M)
    if not match:
        raise Failure(f"{path} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def clock_period(path, clock):
    match = re.search(r"create_clock -name %s -period ([\d.]+)" % clock, read(path))
    if not match:
        raise Failure(f"{path} creates no clock {clock}")
    return float(match.group(1))


def instances(path, master_pattern):
    return re.findall(r"^ (%s) (\S+)\s+\(" % master_pattern, read(path), re.M)


def liberty_conditions(path):
    head = read(path)[:20000]
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    if not temperature or not voltage:
        raise Failure(f"{path} gives no nom_temperature or nom_voltage")
    return float(temperature.group(1)), float(voltage.group(1))


def liberty_power(path, clock):
    """Leakage and clock-pin rise energy of a view, as the Liberty file gives them."""
    text = read(path)
    if not re.search(r"^\s*capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)\s*;", text, re.M | re.I) or \
            not re.search(r'^\s*voltage_unit\s*:\s*"?1V"?\s*;', text, re.M):
        raise Failure(f"{path} does not give capacitance in pF and voltage in V, so its energy unit is not pJ")
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)\s*;", text, re.M)
    unit = re.search(r"^\s*leakage_power_unit\s*:\s*\"?(\d+)([munpf]?W)\"?\s*;", text, re.M)
    pin = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{(.*?)(?=^\s*(?:pin|bus)\s*\(|\Z)' % clock, text, re.M | re.S)
    energy = pin and re.search(r"internal_power\s*\(\s*\)\s*\{\s*rise_power\s*\(\s*scalar\s*\)\s*\{\s*"
                               r"values\s*\(\s*\"([\d.eE+-]+)\"", pin.group(1))
    if not leakage or not unit or not energy:
        raise Failure(f"{path} carries no cell_leakage_power with its unit or no internal power on {clock}")
    scale = {"W": 1e6, "mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}[unit.group(2)]
    return float(leakage.group(1)) * float(unit.group(1)) * scale, float(energy.group(1))


def flat_timing(path):
    runs = []
    for line in read(path).splitlines():
        words = line.split()
        if len(words) != 15:
            raise Failure(f"{path}: cannot read '{line}'")
        figures = dict(zip(words[2:14:2], words[3:14:2]))
        runs.append((words[0], words[1], figures, words[14]))
    if not runs:
        raise Failure(f"{path} holds no runs")
    return runs


def antenna_summary(path):
    lines = read(path).splitlines()
    match = re.match(r"(\w+): (\d+) signal pins, (\d+) completed, (\d+) unread, (\d+) values differ .*, (\d+) enter a partition$",
                     lines[0] if lines else "")
    if not match:
        raise Failure(f"{path}: cannot read its first line")
    unread = [line.split()[0] for line in lines[1:] if " unread, " in line]
    return match.groups(), unread


def process_corners(path):
    return len(re.findall(r"^DensityModel ", read(path), re.M))


# Notes on each file

FILE_NOTES = {
    f"gds/{TOP}.gds": "subsystem, the partitions merged in",
    f"gds/{PARTITION}.gds": "partition",
    f"gds/{TOP}_no_partitions.gds": f"top alone, {PARTITION} an empty cell",
    f"netlist/{TOP}.v": "top with scan, partitions as instances",
    f"netlist/{PARTITION}.v": "partition with scan",
    f"netlist/{TOP}_flat.v": "whole subsystem in one module",
    f"lef/{TOP}.lef": "abstract for the chip floorplan",
    f"lef/{PARTITION}.lef": "partition abstract",
    f"spef/{TOP}.spef": "top, every corner",
    f"spef/{PARTITION}.spef": "partition, every corner",
    "timing/flat_timing.txt": "summary of the four runs",
}


def describe(name, partition_antenna):
    note = FILE_NOTES.get(name, "")
    match = re.match(r"(lib|sdc)/(\w+)_([a-z]+)\.(lib|sdc)$", name)
    if match and match.group(1) == "lib":
        note = f"timing view, {match.group(3)} corner"
        if match.group(3) == "typ":
            note = "timing and workload power view, typ corner"
    elif match:
        note = f"{match.group(2)}, {match.group(3)} mode"
    reasons = []
    if "fast" in os.path.basename(name):
        reasons.append("fast corner")
    if name.startswith(f"lib/{TOP}_"):
        reasons.append("partition arcs from its views")
    if name == f"spef/{TOP}.spef":
        reasons.append("partitions seen as their abstract")
    if name == f"lef/{TOP}.lef" and partition_antenna:
        reasons.append("antenna data from the partition's abstract")
    if reasons:
        note += "; estimate: " + ", ".join(reasons)
    return note.lstrip("; ")


NUMBERS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine", 10: "ten"}


def count(number):
    return NUMBERS.get(number, str(number))


def write_readme(arguments):
    folder = arguments.dir
    targets = dict(item.split("=", 1) for item in arguments.target)

    # Files and the target that wrote each
    files = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == "README.txt":
                continue
            top_folder = relative.split(os.sep)[0]
            if top_folder not in targets:
                raise Failure(f"{relative} lies in no folder with a make target")
            files.append((relative, os.path.getsize(path), targets[top_folder]))
    files.sort()
    for required in (f"lef/{TOP}.lef", f"netlist/{TOP}.v", f"sdc/{TOP}_func.sdc", "timing/flat_timing.txt"):
        if not os.path.exists(os.path.join(folder, required)):
            raise Failure(f"{required} is missing from {folder}")

    width, height = lef_size(os.path.join(folder, f"lef/{TOP}.lef"))
    part_width, part_height = lef_size(os.path.join(folder, f"lef/{PARTITION}.lef"))
    period = clock_period(os.path.join(folder, f"sdc/{TOP}_func.sdc"), "core_clk")
    netlist = os.path.join(folder, f"netlist/{TOP}.v")
    partitions = sorted(name for _, name in instances(netlist, PARTITION))
    srams = instances(netlist, r"RM_IHPSG13_\w+")
    if not partitions or not srams:
        raise Failure(f"{netlist} holds no {PARTITION} or no SRAM instances")

    text = f"{TOP} hand-off\n{'=' * len(TOP + ' hand-off')}\n\n"
    text += wrap(
        f"{TOP} is the lidar waveform renderer of PAOLA-LWR in IHP SG13G2, a block of {width:.2f} x {height:.2f} um "
        f"whose core clock runs at {1000.0 / period:.0f} MHz ({period:.3f} ns). It holds {count(len(partitions))} copies of the "
        f"hardened partition {PARTITION} ({listed(partitions)}, {part_width:.2f} x {part_height:.2f} um each) and "
        f"{count(len(srams))} SRAMs of its own ({', '.join(sorted(set(master for master, _ in srams)))}). The chip places "
        f"two copies of it from lef/{TOP}.lef, joins its supply on the TopMetal2 straps VDD and VSS, and times it from "
        f"lib/{TOP}_CORNER.lib with the constraints in sdc/.")
    text += "\n" + wrap(
        "Every view was written from the routed databases of both levels by the make targets named below. "
        f"The flat timing reads both routed netlists with their own parasitics, the {count(len(partitions))} "
        f"partitions included, so it is the reference for the top's Liberty views.")

    # Corners
    text += heading("Corners")
    rows = []
    fast_note = ""
    for corner, libraries in arguments.corner_libs:
        conditions = [(os.path.basename(path), *liberty_conditions(path)) for path in libraries.split()]
        cells = [entry for entry in conditions if entry[0].startswith("sg13g2_stdcell")]
        macros = [entry for entry in conditions if not entry[0].startswith("sg13g2_stdcell")]
        if len(cells) != 1 or not macros:
            raise Failure(f"corner {corner}: expected one cell library and the SRAMs' libraries")
        _, cell_temperature, cell_voltage = cells[0]
        sram_temperatures = sorted({temperature for _, temperature, _ in macros})
        estimate = "estimate" if corner == "fast" else ""
        if corner == "fast" and sram_temperatures != [cell_temperature]:
            fast_note = (
                f"The SRAMs' fast Liberty is characterized at {', '.join(f'{t:g}' for t in sram_temperatures)} C "
                f"and the cells' at {cell_temperature:g} C, and the fast corner combines the two. Every "
                "fast-corner view and figure is therefore an estimate.")
        rows.append([corner, f"{cell_voltage:g} V, {cell_temperature:g} C",
                     ", ".join(f"{t:g} C" for t in sram_temperatures), estimate])
    text += table(["corner", "cells", "SRAMs", "note"], rows)
    if fast_note:
        text += "\n" + wrap(fast_note)
    models = process_corners(arguments.rules)
    if models == 1:
        text += "\n" + wrap(
            "The kit's extraction rules hold a single process corner, so spef/LEVEL.spef is the same RC for "
            "slow, typ and fast, and no corner has a SPEF of its own.")
    else:
        text += "\n" + wrap(f"The kit's extraction rules hold {models} process corners.")

    # Timing views and constraints
    text += heading("Timing views and constraints")
    text += wrap(
        f"Each lib/{TOP}_CORNER.lib was written in a session with that corner's libraries alone, the partitions "
        f"coming in from their own view of the corner. It is timed from the functional SDC without the port "
        f"drivers, because the view writer would count the clock port's driver into every arc, and with scan_en "
        f"left free, so that the shift arcs are in the view too.")
    if arguments.exceptions_left_out.split():
        text += "\n" + wrap(
            f"The views of {listed(arguments.exceptions_left_out.split())} do not carry the path exceptions that "
            f"end at or pass through internal pins, such as the bound from the resets to the registers' clear "
            f"pins, so on those paths they may be tighter than the SDC.")

    # Power in the typical view
    report = arguments.power_report
    try:
        run = json.loads(read(report))
        figures = run["figures"]
        workload = float(figures["workload_ns"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{report} gives no figures with workload_ns")
    leakage, energy = liberty_power(os.path.join(folder, f"lib/{TOP}_typ.lib"), "core_clk")
    text += "\n" + wrap(
        f"lib/{TOP}_typ.lib also carries the power of one copy of the block, its {count(len(partitions))} partitions "
        f"included, as the sign-off run {run.get('name', report)} measured it on the workload ({workload / 1000:.1f} us) at the "
        f"typical corner. The leakage is the cell's cell_leakage_power ({leakage:.2f} uW), and the dynamic power is "
        f"the internal power of the rising edge of core_clk, {energy:.1f} pJ a cycle, which is "
        f"{energy / period:.2f} mW at {period:.3f} ns.")
    text += "\n" + wrap(
        "Both figures are averages over the workload, not a model per arc or per state. A chip-level power tool "
        "therefore scales the dynamic power with the rate at which it toggles core_clk, and sees nothing of how "
        "the block's activity differs from the workload. The slow and fast views carry timing only, because the "
        "run measures power at the typical corner alone.")
    text += "\n" + wrap(
        "The files in sdc/ are the constraints of each level and mode as the layout tool read them on the routed "
        "database with the clock tree marked as built. The port budgets count from the tree's mean arrival, so "
        "each input and output delay names a register clock pin near that mean (-reference_pin), and the files "
        "source nothing.")

    # Flat timing
    text += heading("Flat timing")
    runs = flat_timing(os.path.join(folder, "timing/flat_timing.txt"))
    rows = [[mode, corner, figures["setup_wns"], figures["setup_tns"], figures["hold_wns"], figures["hold_ths"],
             status, "estimate" if corner == "fast" else ""] for mode, corner, figures, status in runs]
    text += table(["mode", "corner", "setup WNS (ns)", "TNS", "hold WNS (ns)", "THS", "result", "note"], rows)
    text += "\n" + wrap(
        "Each run is one timing session of the whole subsystem at one mode and corner, with the partitions' "
        "netlist and SPEF read for each instance. Its report, path list and log are in timing/.")

    # Estimates that rest on the partition
    text += heading("Figures that rest on the partition's views")
    text += wrap(
        f"The top was built with the partitions as blocks, so some of its own views see them only through "
        f"lef/{PARTITION}.lef and the partition's timing views, and are estimates. The arcs of "
        f"lib/{TOP}_CORNER.lib that run through a partition come from the partition's view of that corner. The "
        f"extraction of spef/{TOP}.spef sees each partition as its abstract, so the top's wires over a partition "
        f"have no coupling to the partition's own metal. The flat timing does not rest on these views.")
    if arguments.views_without_wires.split():
        text += "\n" + wrap(
            f"The partition's timing views of {listed(arguments.views_without_wires.split())} were written "
            f"from an extraction that the timer did not read, so they leave out the partition's own wires. "
            f"The arcs through the partitions in lib/{TOP}_CORNER.lib are therefore optimistic, and the "
            f"flat timing should be taken where the two differ.")

    # Antenna data
    text += heading("Antenna data")
    rows = []
    unread_pins = []
    partition_antenna = 0
    for path in arguments.antenna:
        (level, pins, completed, unread, differing, entering), names = antenna_summary(path)
        rows.append([level, pins, completed, unread, differing, entering])
        unread_pins += [f"{name} of {level}" for name in names]
        if level == TOP:
            partition_antenna = int(entering)
    text += table(["level", "signal pins", "completed", "unread", "differ from the writer", "enter a partition"], rows)
    text += "\n" + wrap(
        "The antenna data of every signal pin was summed over the pin's net in the routed DEF, from the gate and "
        "diffusion areas of the cells' and macros' LEF, and compared with what the abstract writer gave. "
        "scripts/lef_antenna.py added the data where the writer left it out. A net that enters a partition "
        f"counts the partition pin's own data from lef/{PARTITION}.lef.")
    if not partition_antenna:
        text += "\n" + wrap(f"No pin of {TOP} reaches a partition pin without a cell between them, "
                              "so none of its antenna data rests on the partition's abstract.")
    if unread_pins:
        text += "\n" + wrap(
            f"An unread input reaches no gate inside its level and has no antenna data: {', '.join(unread_pins)}.")

    # IR reports
    text += heading("IR reports")
    present = [level for level in arguments.ir_levels.split() if os.path.isdir(os.path.join(folder, "ir", level))]
    missing = [level for level in arguments.ir_levels.split() if level not in present]
    if present:
        text += wrap(f"The IR reports of {listed(present)} are in ir/LEVEL/, from each level's whole sign-off "
                     "run. The top's analysis counts each partition at the power of the partition's own run, "
                     "drawn at its supply pins, and feeds the top at every TopMetal2 strap as an ideal "
                     "supply. VDD.current.csv and VSS.current.csv give the current of every segment and via in amperes.")
    if missing:
        text += wrap(f"No IR reports of {listed(missing)} were found in build/signoff/LEVEL/ir, "
                     f"so ir/ holds none for {'it' if len(missing) == 1 else 'them'}.")

    # Files
    text += heading("Files")
    rows = [[name, f"{size:,}", f"make {target}", describe(name, partition_antenna)] for name, size, target in files]
    rows.append(["README.txt", "", "make handoff", "this file, by scripts/handoff_readme.py"])
    text += table(["file", "bytes", "written by", "note"], rows)
    text += "\n" + wrap("make handoff writes the whole folder.")

    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write(text)
    print(f"{os.path.join(folder, 'README.txt')}: {len(files) + 1} files listed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--target", action="append", required=True, help="FOLDER=TARGET, the make target of a folder")
    parser.add_argument("--corner-libs", nargs=2, action="append", required=True, metavar=("CORNER", "LIBRARIES"),
                        help="the kit's Liberty files of a corner")
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--power-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--antenna", action="append", required=True, help="report of scripts/lef_antenna.py")
    parser.add_argument("--ir-levels", default="", help="levels whose IR reports belong in ir/")
    parser.add_argument("--views-without-wires", default="", help="corners of partition views timed without wires")
    parser.add_argument("--exceptions-left-out", default="", help="corners whose view leaves out internal exceptions")
    arguments = parser.parse_args()
    try:
        write_readme(arguments)
    except Failure as error:
        print(f"handoff_readme: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
