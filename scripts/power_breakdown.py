#!/usr/bin/env python3
"""Power of the sign-off runs by level, group and unit, as reStructuredText tables."""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

# Units by instance name, in table order
UNITS = {
    "render_part": [
        ("steering and front end", r"(word_|sample|high_half|u_word_gate\.|u_sample_gate\.|u_steering\.)"),
        ("tables (u_tables)", r"u_tables\."),
        ("intensity pipeline (u_intensity)", r"u_intensity\."),
        ("kernel (u_kernel)", r"u_kernel\."),
        *[(f"bank {bank} read-modify-write (g_bank[{bank}].u_bank)", rf"g_bank\[{bank}\]\.u_bank\.")
          for bank in range(4)],
        ("drain (u_drain)", r"u_drain\."),
        ("spares", r"spare_"),
    ],
    "paola_lwr": [
        ("tile writer (u_tile_writer)", r"u_tile_writer\."),
        ("shot queue (u_shot_queue)", r"u_shot_queue\."),
        ("drain and sum (u_drain_sum)", r"u_drain_sum\."),
        ("playback with its engines (u_playback)", r"u_playback\."),
        ("register file (u_register_file)", r"u_register_file\."),
        ("ring node (u_ring_node)", r"u_ring_node\."),
        ("resets and flags", r"(u_core_reset|u_ring_reset|u_core_flag)\."),
        ("partition feed", r"u_part\d+_\d+$"),
        ("spares", r"spare_"),
    ],
}
PARTITION_FEED = "partition feed"
TRUNKS = "scan and reset trunks"
ANTENNA = "antenna diodes and fill"
CLOCK_TREE = "clock tree"
SHARED = "shared"
PARTITIONS = "partitions"

NOTES = {
    "render_part": "The bank steering (``u_steering``) has no registers of its own, so its gates count "
                   "with the bank whose registers they feed, or as shared where they feed several banks "
                   "in equal numbers.",
    "paola_lwr": "The partition feed holds the top's cells that serve the partitions alone, such as the "
                 "buffers on the nets into them, the ``part_id`` ties and the partition clock branches.",
}

# Register, clock gate and block pins of scan, reset and test
TEST_PIN = re.compile(r"(RESET_B|SET_B|SCE|SCD|scan_.*|test_mode|core_rst_n|[AB]_BIST_.*)$")

KINDS = {"register", "gate", "memory", "block", "clock", "logic"}
TIMER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CHECKS = ["spef_warnings", "sdc_warnings", "activity_entries", "pins", "pins_without_entry",
          "pins_not_applied", "held_pins"]

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    sys.exit(f"power breakdown: {message}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        stop(f"{path} line {line_number}: '{text}' is not a number")


def read_breakdown(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    level = {"path": path, "inputs": [], "checks": {}, "missed": [], "groups": {}, "instances": {},
             "nets": [], "held": {}, "end": None}
    fields_of = {"design": 2, "input": 3, "check": 3, "missed": 3, "group": 6, "instance": 8, "net": 4,
                 "held": 6, "end": 2}
    with open(path) as channel:
        for line_number, line in enumerate(channel, 1):
            if not line.endswith("\n"):
                stop(f"{path} ends in the middle of line {line_number}")
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            if tag not in fields_of or len(fields) != fields_of[tag]:
                stop(f"{path} line {line_number} cannot be read: {line.strip()[:120]}")
            if level["end"] is not None:
                stop(f"{path} line {line_number} follows the end line")
            if tag == "design":
                level["design"] = fields[1]
            elif tag == "input":
                level["inputs"].append((fields[1], fields[2]))
            elif tag == "check":
                level["checks"][fields[1]] = int(number(fields[2], path, line_number))
            elif tag == "missed":
                level["missed"].append((fields[1], fields[2]))
            elif tag == "group":
                level["groups"][fields[1]] = [number(value, path, line_number) for value in fields[2:]]
            elif tag == "instance":
                name, cell, kind = fields[1:4]
                if kind not in KINDS:
                    stop(f"{path} line {line_number}: unknown kind '{kind}'")
                if name in level["instances"]:
                    stop(f"{path} line {line_number}: {name} is listed twice")
                power = [number(value, path, line_number) for value in fields[4:7]]
                level["instances"][name] = {"cell": cell, "kind": kind, "internal": power[0],
                                            "switching": power[1], "leakage": power[2]}
            elif tag == "net":
                level["nets"].append((fields[1], fields[2].split(), fields[3].split()))
            elif tag == "held":
                level["held"][fields[1]] = [number(value, path, line_number) for value in fields[2:5]]
            else:
                level["end"] = int(number(fields[1], path, line_number))

    if "design" not in level:
        stop(f"{path} names no design")
    if level["end"] is None:
        stop(f"{path} has no end line, so it was cut short")
    missing = [name for name in CHECKS if name not in level["checks"]]
    if missing:
        stop(f"{path} lacks the checks {', '.join(missing)}")
    missing = [name for name in TIMER_GROUPS if name not in level["groups"]]
    if missing:
        stop(f"{path} lacks the timer groups {', '.join(missing)}")
    kinds = {kind for kind, _ in level["inputs"]}
    missing = [kind for kind in ("netlist", "liberty", "spef", "sdc", "activity") if kind not in kinds]
    if missing:
        stop(f"{path} names no {', '.join(missing)} input")
    if not level["instances"] or not level["nets"]:
        stop(f"{path} has no instance or no net lines")
    if level["end"] != len(level["instances"]):
        stop(f"{path} ends after {level['end']} instances but lists {len(level['instances'])}")
    return level


def read_run(run):
    report_path = os.path.join(run, "report.json")
    table_path = os.path.join(run, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    try:
        report = json.load(open(report_path))
    except ValueError as error:
        stop(f"cannot read {report_path}: {error}")
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        stop(f"{report_path} has no figures {', '.join(missing)}")

    cells = {}
    with open(table_path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            stop(f"{table_path} does not begin with its header")
        for line_number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                stop(f"{table_path} line {line_number} cannot be read")
            cells[fields[0]] = (fields[1], number(fields[5], table_path, line_number))
    return {"path": run, "report": report_path, "figures": figures, "inputs": report.get("inputs", {}),
            "cells": cells, "name": report.get("name", os.path.basename(run.rstrip("/")))}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_inputs(level, run):
    """Each input that the run recorded under the same file name must be the file it read."""
    notes = []
    for kind, path in level["inputs"]:
        if not os.path.isfile(path):
            fail(f"{level['design']}: input {path} is missing")
            continue
        recorded = {key: value for key, value in run["inputs"].items()
                    if os.path.basename(key) == os.path.basename(path)}
        inside = os.path.commonpath([os.path.abspath(path), os.path.abspath(run["path"])])
        if inside == os.path.abspath(run["path"]):
            notes.append((kind, path, "from the run folder"))
        elif not recorded:
            notes.append((kind, path, "not recorded by the run"))
        elif sha256(path) in recorded.values():
            notes.append((kind, path, "as recorded by the run"))
        else:
            fail(f"{level['design']}: {path} is not the file that {run['path']} read as {', '.join(recorded)}")
            notes.append((kind, path, "differs from the run's"))
    return notes


def check_level(level, run):
    design = level["design"]
    checks = level["checks"]
    for name, missed in (("spef_warnings", "spef"), ("sdc_warnings", "sdc"), ("pins_without_entry", "entry"),
                         ("pins_not_applied", "activity")):
        if checks[name]:
            examples = [text for kind, text in level["missed"] if kind == missed][:3]
            fail(f"{design}: {checks[name]} {name.replace('_', ' ')} ({'; '.join(examples)})")
    if not checks["activity_entries"] or not checks["pins"]:
        fail(f"{design}: no activity entries or no pins")

    instance_sum = sum(cell["internal"] + cell["switching"] + cell["leakage"]
                       for cell in level["instances"].values())
    timer_total = level["groups"]["Total"][3]
    if abs(instance_sum - timer_total) > 1e-4 * abs(timer_total) + 1e-12:
        fail(f"{design}: the instances add up to {instance_sum * 1e3:.4f} mW, the timer's total is "
             f"{timer_total * 1e3:.4f} mW")

    # Same layout as the run
    missing = [name for name, (cell, total) in run["cells"].items()
               if name not in level["instances"] and total != 0.0]
    extra = [name for name in level["instances"] if name not in run["cells"]]
    changed = [name for name, cell in level["instances"].items()
               if name in run["cells"] and run["cells"][name][0] != cell["cell"]]
    for names, text in ((missing, "drawing power in the run are missing from the breakdown"),
                        (extra, "of the breakdown are not in the run"),
                        (changed, "have another cell than in the run")):
        if names:
            fail(f"{design}: {len(names)} instances {text}, such as {', '.join(sorted(names)[:3])}")

    held_cells = {name for name, cell in level["instances"].items() if cell["kind"] in ("register", "gate")}
    if set(level["held"]) != held_cells:
        fail(f"{design}: {len(level['held'])} clock-pin lines for {len(held_cells)} registers and clock gates")


def unit_by_name(name, rules):
    for label, pattern in rules:
        if re.match(pattern, name):
            return label
    return None


def attribute(level):
    """Unit of every instance, with the counts behind the shared cells."""
    design = level["design"]
    rules = [(label, re.compile(pattern)) for label, pattern in UNITS[design]]
    instances = level["instances"]

    fanout = defaultdict(list)
    drives_port = set()
    for net, drivers, loads in level["nets"]:
        sinks = [load.rsplit("/", 1) for load in loads if not load.startswith("port:")]
        for driver in drivers:
            if not driver.startswith("port:"):
                fanout[driver.rsplit("/", 1)[0]].extend(sinks)
                if len(sinks) < len(loads):
                    drives_port.add(driver.rsplit("/", 1)[0])

    # Endpoints and their units
    unit_of = {}
    for name, cell in instances.items():
        if cell["kind"] in ("register", "gate", "memory"):
            unit = unit_by_name(name, rules)
            if unit is None:
                fail(f"{design}: {cell['kind']} {name} belongs to no unit")
                unit = SHARED
            unit_of[name] = unit
        elif cell["kind"] == "block":
            unit_of[name] = PARTITION_FEED
    endpoint_index = {name: index for index, name in enumerate(sorted(unit_of))}
    unit_masks = defaultdict(int)
    for name, index in endpoint_index.items():
        unit_masks[unit_of[name]] |= 1 << index

    # Forward cones of the logic cells, functional and test pins apart
    cones = {}
    for start in instances:
        if instances[start]["kind"] != "logic" or start in cones:
            continue
        stack = [(start, iter(fanout[start]))]
        cones[start] = None
        while stack:
            name, loads = stack[-1]
            descended = False
            for load, pin in loads:
                kind = instances[load]["kind"] if load in instances else None
                if kind == "logic" and load not in cones:
                    cones[load] = None
                    stack.append((load, iter(fanout[load])))
                    descended = True
                    break
            if descended:
                continue
            stack.pop()
            functional = test = 0
            port = name in drives_port
            for load, pin in fanout[name]:
                if load in endpoint_index:
                    bit = 1 << endpoint_index[load]
                    if TEST_PIN.match(pin):
                        test |= bit
                    else:
                        functional |= bit
                elif load in cones and cones[load] is not None:
                    functional |= cones[load][0]
                    test |= cones[load][1]
                    port = port or cones[load][2]
            cones[name] = (functional, test, port)

    placement = {}
    ties = unreached = to_ports = 0
    tie_power = unreached_power = 0.0
    for name, cell in instances.items():
        kind = cell["kind"]
        power = cell["internal"] + cell["switching"] + cell["leakage"]
        if kind in ("register", "gate", "memory"):
            placement[name] = unit_of[name]
        elif kind == "block":
            placement[name] = PARTITIONS
        elif kind == "logic":
            named = unit_by_name(name, rules)
            if "antenna" in cell["cell"]:
                placement[name] = ANTENNA
            elif named:
                placement[name] = named
            else:
                functional, test, port = cones[name]
                if functional:
                    counts = {unit: (functional & mask).bit_count() for unit, mask in unit_masks.items()}
                    best = max(counts.values())
                    leaders = [unit for unit, count in counts.items() if count == best]
                    if len(leaders) == 1:
                        placement[name] = leaders[0]
                    else:
                        placement[name] = SHARED
                        ties += 1
                        tie_power += power
                elif test:
                    placement[name] = TRUNKS
                else:
                    placement[name] = SHARED
                    unreached += 1
                    unreached_power += power
                    to_ports += port

    # Clock buffers by the units that their sinks belong to
    def clock_sinks(start):
        stack = [start]
        seen = {start}
        units = set()
        while stack:
            name = stack.pop()
            for load, pin in fanout[name]:
                kind = instances[load]["kind"] if load in instances else None
                if kind in ("register", "memory", "block"):
                    units.add(unit_of[load])
                elif kind in ("gate", "clock"):
                    if kind == "gate":
                        units.add(unit_of[load])
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
        return units

    for name, cell in instances.items():
        if cell["kind"] == "clock":
            units = clock_sinks(name)
            placement[name] = next(iter(units)) if len(units) == 1 else CLOCK_TREE

    return placement, {"ties": ties, "tie_power": tie_power, "unreached": unreached,
                       "unreached_power": unreached_power, "to_ports": to_ports}


def breakdown(level, run, partition):
    """Group and unit sums of one level, in watts."""
    design = level["design"]
    instances = level["instances"]
    placement, shared = attribute(level)

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    units = defaultdict(lambda: {"cells": 0, "data": 0.0, "clock": 0.0, "sram": 0.0})
    own = 0.0
    blocks = 0
    gate_enable = 0.0

    def add(group, count, internal, switching):
        groups[group][0] += count
        groups[group][1] += internal
        groups[group][2] += switching

    for name, cell in instances.items():
        kind = cell["kind"]
        total = cell["internal"] + cell["switching"] + cell["leakage"]
        if kind == "block":
            blocks += 1
            continue
        own += total
        add("leakage (all cells)", 1, cell["leakage"], 0.0)
        unit = units[placement[name]]
        unit["cells"] += 1
        if kind == "register":
            clock_pin = level["held"][name][0]
            add("register clock pins", 1, clock_pin, 0.0)
            add("registers (data part)", 1, cell["internal"] - clock_pin, cell["switching"])
            unit["clock"] += clock_pin
            unit["data"] += total - clock_pin
        elif kind == "gate":
            add("clock gates", 1, cell["internal"], cell["switching"])
            gate_enable += cell["internal"] - level["held"][name][0]
            unit["clock"] += total
        elif kind == "clock":
            add("tree buffers", 1, cell["internal"], cell["switching"])
            unit["clock"] += total
        elif kind == "memory":
            add("SRAMs", 1, cell["internal"], cell["switching"])
            unit["sram"] += total
        else:
            add("combinational logic", 1, cell["internal"], cell["switching"])
            unit["data"] += total

    fill = [name for name, (cell, total) in run["cells"].items() if name not in instances]
    units[ANTENNA]["cells"] += len(fill)

    result = {"design": design, "groups": groups, "units": units, "own": own, "blocks": blocks,
              "shared": shared, "fill": len(fill), "gate_enable": gate_enable,
              "clock_network": sum(groups[name][1] + groups[name][2]
                                   for name in ("tree buffers", "clock gates", "register clock pins"))}
    result["whole"] = own
    if blocks:
        if partition is None:
            stop(f"{design} holds {blocks} partitions, and no partition level was given")
        result["partition_each"] = partition["own"]
        result["whole"] = own + blocks * partition["own"]

    grouped = sum(values[1] + values[2] for values in groups.values())
    united = sum(unit["data"] + unit["clock"] + unit["sram"] for unit in units.values())
    for label, value in (("groups", grouped), ("units", united)):
        if abs(value - own) > 1e-9 * abs(own) + 1e-12:
            stop(f"{design}: the {label} add up to {value * 1e3:.6f} mW, not {own * 1e3:.6f} mW")
    return result


def shown(path):
    for name in ("FLOW_HOME", "PDK_ROOT"):
        root = os.environ.get(name)
        if root and os.path.abspath(path).startswith(os.path.abspath(root) + os.sep):
            return f"${name}/" + os.path.relpath(os.path.abspath(path), os.path.abspath(root))
    return path


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    lines.append("")
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def difference(own, reference):
    return 100.0 * (own - reference) / reference


def signed(value, digits):
    text = f"{value:+.{digits}f}"
    return "+" + text[1:] if float(text) == 0.0 else text


def write_tables(args, levels, runs, results, totals, input_notes):
    partition = results[0]
    top = results[-1]
    source = ", ".join(run["path"] for run in runs)
    lines = [f".. Generated by scripts/power_breakdown.py through {args.command}. Edits here are overwritten.", ""]
    title = f"Power breakdown of the layout at {args.commit}"
    lines += [title, "=" * len(title), ""]
    workload_us = runs[0]["figures"]["workload_ns"] / 1e3
    if top is not partition:
        lines += [
            f"PAOLA-LWR draws {top['whole'] * 1e3:.1f} mW at the typical corner (1.20 V, 25 °C) over the "
            f"{workload_us:.1f} µs sign-off workload: {top['blocks']} partitions of "
            f"{partition['own'] * 1e3:.2f} mW each and {top['own'] * 1e3:.2f} mW in the top's own cells. "
            f"The tables split the power of the runs in {' and '.join(run['path'] for run in runs)} "
            f"of the layout at commit {args.commit} by level, group and unit.", ""]
    else:
        lines += [f"The tables split the power of the run {source} of the layout at commit {args.commit} "
                  "by group and unit.", ""]
    lines += [
        "OpenSTA computes every leaf instance from the run's own netlist, typical SPEF and gate-level "
        "activity under the functional constraints, so the sums meet the sign-off figures within the "
        f"{args.tolerance} % tolerance of the totals table. A register's clock-pin share is what it draws "
        "with every other pin held still at its workload duty, and the rest is its data part. Cells "
        "without a unit in their name go to the unit that owns most of the registers and SRAMs their "
        "outputs reach through logic. Cells that reach only scan, reset and test pins form the scan and "
        "reset trunks, and cells that reach no register, or the registers of several units in equal "
        "numbers, are shared. A clock buffer counts with a unit when every sink it drives belongs to that "
        "unit, and otherwise with the clock tree.",
        ""]

    lines += ["Totals", "------", ""]
    rows = [[label, mw(own), mw(reference), signed(difference(own, reference), 4),
             "yes" if abs(difference(own, reference)) <= args.tolerance else "no"]
            for label, own, reference in totals]
    lines += table(f"Own total against the sign-off's power_mw ({source}, layout {args.commit})",
                   ["level", "own (mW)", "sign-off (mW)", "difference (%)", f"within {args.tolerance} %"], rows)

    for level, run, result, notes in zip(levels, runs, results, input_notes):
        design = result["design"]
        whole = result["whole"]
        where = f"{run['path']}, layout {args.commit}"
        lines += [design, "-" * len(design), ""]

        # Groups
        order = ["tree buffers", "clock gates", "register clock pins", "registers (data part)",
                 "combinational logic", "SRAMs", "leakage (all cells)"]
        labels = {"tree buffers": "clock network: tree buffers", "clock gates": "clock network: clock gates",
                  "register clock pins": "clock network: register clock pins"}
        rows = []
        for name in order:
            count, internal, switching = result["groups"][name]
            if name.startswith("leakage"):
                rows.append([name, str(count), "", "", mw(internal), percent(internal, whole)])
                continue
            rows.append([labels.get(name, name), str(count), mw(internal), mw(switching),
                         mw(internal + switching), percent(internal + switching, whole)])
        if result["blocks"]:
            each = result["partition_each"]
            rows.append([f"partitions ({result['blocks']} × render_part)", str(result["blocks"]), "", "",
                         mw(result["blocks"] * each), percent(result["blocks"] * each, whole)])
        rows.append(["total", "", "", "", mw(whole), "100.0"])
        lines += table(f"{design} by group ({where})",
                       ["group", "cells", "internal (mW)", "switching (mW)", "total (mW)", "share (%)"], rows)
        lines += [
            f"The level's own clock network draws {result['clock_network'] * 1e3:.3f} mW, "
            f"{percent(result['clock_network'], whole)} % of the level. The clock gates' enable side "
            f"(GATE and SCE) accounts for {result['gate_enable'] * 1e3:.4f} mW of their "
            f"{(result['groups']['clock gates'][1] + result['groups']['clock gates'][2]) * 1e3:.3f} mW, "
            "and leakage appears only in its own row.", ""]

        # Timer groups
        figures = run["figures"]
        partitions_signed = 0.0
        if result["blocks"]:
            partitions_signed = result["blocks"] * runs[0]["figures"]["power_mw"] / 1e3
        rows = []
        for group, figure in (("Sequential", "sequential_power_mw"), ("Combinational", "combinational_power_mw"),
                              ("Clock", "clock_power_mw"), ("Macro", "macro_power_mw"), ("Total", "power_mw")):
            own = level["groups"][group][3]
            reference = figures[figure] / 1e3
            if group in ("Macro", "Total"):
                reference -= partitions_signed
            rows.append([group, mw(own), mw(reference), signed(difference(own, reference), 3)])
        lines += table(f"{design} by the timer's groups, own cells ({where})",
                       ["group", "own (mW)", "sign-off (mW)", "difference (%)"], rows)
        if result["blocks"]:
            lines += ["The sign-off's macro and total figures of the top are given here without its "
                      f"{result['blocks']} partitions, which it counts at the partition run's power_mw.", ""]

        # Units
        units = result["units"]
        order = [label for label, _ in UNITS[design]] + [TRUNKS, ANTENNA, CLOCK_TREE, SHARED]
        rows = []
        for label in order:
            unit = units.get(label, {"cells": 0, "data": 0.0, "clock": 0.0, "sram": 0.0})
            total = unit["data"] + unit["clock"] + unit["sram"]
            rows.append([label, str(unit["cells"]), mw(unit["data"]), mw(unit["clock"]),
                         mw(unit["sram"]) if unit["sram"] else "", mw(total), percent(total, whole)])
        if result["blocks"]:
            partitions = result["blocks"] * result["partition_each"]
            rows.append([f"partitions ({result['blocks']} × render_part)", str(result["blocks"]), "", "", "",
                         mw(partitions), percent(partitions, whole)])
        rows.append(["total", str(sum(unit["cells"] for unit in units.values()) + result["blocks"]),
                     "", "", "", mw(whole), "100.0"])
        lines += table(f"{design} by unit ({where})",
                       ["unit", "cells", "logic and data (mW)", "clock (mW)", "SRAM (mW)", "total (mW)",
                        "share (%)"], rows)
        shared = result["shared"]
        lines += [
            "The clock column holds a unit's register clock pins, its clock gates and the tree buffers "
            "that serve it alone, and the clock tree row the buffers that serve several units. "
            f"Of the shared cells, {shared['ties']} ({shared['tie_power'] * 1e3:.3f} mW) reach several units "
            f"in equal numbers and {shared['unreached']} ({shared['unreached_power'] * 1e3:.3f} mW) reach no "
            f"register or SRAM, {'all' if shared['to_ports'] == shared['unreached'] else shared['to_ports']} "
            "of which drive output ports. The run also lists "
            f"{result['fill']} fill cells, which are not in the netlist and draw no power. {NOTES[design]}", ""]

        # Inputs
        rows = [[kind, f"``{shown(path)}``", note] for kind, path, note in notes]
        checks = level["checks"]
        rows += [["SPEF warnings", str(checks["spef_warnings"]), ""],
                 ["SDC warnings", str(checks["sdc_warnings"]), ""],
                 ["pins with a net", str(checks["pins"]),
                  f"{checks['pins_without_entry']} without an activity entry, "
                  f"{checks['pins_not_applied']} whose activity was not applied"],
                 ["pins held for the clock-pin share", str(checks["held_pins"]),
                  f"on {len(level['held'])} registers and clock gates"]]
        lines += table(f"{design} inputs and checks ({where})", ["input or check", "value", "note"], rows)

    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("BREAKDOWN", "RUN"),
                        help="breakdown of a level and its sign-off run folder, partition first")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--tolerance", type=float, required=True, help="per cent of the sign-off's power_mw")
    parser.add_argument("--command", required=True, help="command that writes the tables")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    levels = []
    runs = []
    for breakdown_path, run_path in args.level:
        level = read_breakdown(breakdown_path)
        if level["design"] not in UNITS:
            stop(f"{breakdown_path} is of {level['design']}, which has no unit rules")
        levels.append(level)
        runs.append(read_run(run_path))

    input_notes = []
    results = []
    totals = []
    for index, (level, run) in enumerate(zip(levels, runs)):
        check_level(level, run)
        input_notes.append(compare_inputs(level, run))
        partition = results[0] if index else None
        result = breakdown(level, run, partition)
        results.append(result)
        reference = run["figures"]["power_mw"] / 1e3
        if result["blocks"]:
            partition_run = runs[0]
            partition_signed = partition_run["figures"]["power_mw"] / 1e3
            recorded = [value for key, value in run["inputs"].items() if key.endswith("/report.json")]
            if recorded and sha256(partition_run["report"]) not in recorded:
                fail(f"{level['design']}: {run['path']} was signed off with another partition run than "
                     f"{partition_run['path']}")
            totals.append((f"{level['design']}, own cells", result["own"],
                           reference - result["blocks"] * partition_signed))
            totals.append((f"{level['design']} with {result['blocks']} partitions", result["whole"], reference))
        else:
            totals.append((level["design"], result["own"], reference))

    for label, own, reference in totals:
        gap = difference(own, reference)
        print(f"power breakdown: {label} {own * 1e3:.4f} mW, sign-off {reference * 1e3:.4f} mW, {gap:+.4f} %")
        if abs(gap) > args.tolerance:
            fail(f"{label}: own total {own * 1e3:.4f} mW is {gap:+.4f} % from the sign-off's "
                 f"{reference * 1e3:.4f} mW, over the {args.tolerance} % tolerance")
    if failures:
        for message in failures:
            print(f"power breakdown: FAIL {message}")
        sys.exit(1)

    text = write_tables(args, levels, runs, results, totals, input_notes)
    with open(args.output, "w") as channel:
        channel.write(text)
    print(f"power breakdown: tables in {args.output}")


if __name__ == "__main__":
    main()
