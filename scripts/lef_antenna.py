#!/usr/bin/env python3
"""Antenna data for the signal pins of a block's abstract LEF, from its routed DEF.

Each pin gets the gate area and the diffusion area of every cell and macro pin
on its net inside the block, where the abstract leaves them out. Values that
the abstract already gives are kept, and compared with ours in the report.
"""

import argparse
import re
import sys

AGREEMENT = 0.01


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Cell and macro LEF

def read_masters(paths):
    """Masters: name -> pin -> [gate area, diffusion area] of the OXIDE1 model."""
    masters = {}
    for path in paths:
        macro = pin = None
        model = "OXIDE1"
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and pin is None and len(words) > 1:
                pin = words[1]
                model = "OXIDE1"
                masters[macro][pin] = [0.0, 0.0]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None and words[1] == macro:
                    macro = None
            elif pin is not None and words[0] == "ANTENNAMODEL":
                model = words[1]
            elif pin is not None and model == "OXIDE1" and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                # One value a layer, each for the whole pin
                areas = masters[macro][pin]
                areas[index] = max(areas[index], float(words[1]))
    if not masters:
        raise Failure("no MACRO in " + ", ".join(paths))
    return masters


# Routed DEF

def def_statements(lines, section):
    """The statements of a DEF section, each as its words up to the first '+' or ';'."""
    inside = False
    words = None
    collecting = False
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            if words is not None:
                yield words
            return
        if stripped.startswith("- "):
            if words is not None:
                yield words
            words = []
            collecting = True
            stripped = stripped[2:]
        if words is None or not collecting:
            continue
        for word in stripped.split():
            if word in ("+", ";"):
                collecting = False
                break
            words.append(word)
    raise Failure(f"the DEF has no complete {section} section")


def read_def(path):
    lines = read_text(path).splitlines()
    design = next((line.split()[1] for line in lines if line.startswith("DESIGN ")), None)
    if design is None:
        raise Failure(f"{path} names no DESIGN")

    components = {}
    for words in def_statements(lines, "COMPONENTS"):
        components[words[0]] = words[1]

    pins = {}
    pin_text = "\n".join(line for line in section_lines(lines, "PINS"))
    for statement in pin_text.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins[match.group(1)] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for words in def_statements(lines, "NETS"):
        name = words[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:]))
        nets[name] = terminals
    return design, components, pins, nets


def section_lines(lines, section):
    inside = False
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            return
        elif inside:
            yield line
    raise Failure(f"the DEF has no complete {section} section")


# Abstract LEF

class AbstractPin:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = None
        self.port = None
        self.direction = None
        self.use = "SIGNAL"
        self.layer = None
        self.model = False
        self.gate = None
        self.diffusion = None


def read_abstract(text):
    lines = text.splitlines()
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise Failure(f"the abstract holds {len(macros)} macros, expected one")
    pins = []
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if pin is None:
            if len(words) == 2 and words[0] == "PIN" and line.startswith("  PIN "):
                pin = AbstractPin(words[1], number)
            continue
        if words[:2] == ["END", pin.name]:
            pin.end = number
            pins.append(pin)
            pin = None
        elif not words:
            continue
        elif words[0] == "DIRECTION":
            pin.direction = words[1]
        elif words[0] == "USE":
            pin.use = words[1]
        elif words[0] == "PORT" and pin.port is None:
            pin.port = number
        elif words[0] == "LAYER" and pin.port is not None and pin.layer is None:
            pin.layer = words[1]
        elif words[0] == "ANTENNAMODEL":
            pin.model = True
        elif words[0] == "ANTENNAGATEAREA":
            pin.gate = max(pin.gate or 0.0, float(words[1]))
        elif words[0] == "ANTENNADIFFAREA":
            pin.diffusion = max(pin.diffusion or 0.0, float(words[1]))
    if pin is not None:
        raise Failure(f"pin {pin.name} of the abstract has no END")
    return macros[0], lines, pins


# Net sums

def net_areas(net, terminals, components, masters, partitions):
    gate = diffusion = 0.0
    entered = False
    for instance, pin in terminals:
        if instance == "PIN":
            continue
        if instance not in components:
            raise Failure(f"net {net} joins {instance}, which is not a component of the DEF")
        master = components[instance]
        if master not in masters:
            raise Failure(f"no LEF gives master {master} of {instance}")
        if pin not in masters[master]:
            raise Failure(f"master {master} has no pin {pin} ({instance} on net {net})")
        pin_gate, pin_diffusion = masters[master][pin]
        gate += pin_gate
        diffusion += pin_diffusion
        entered = entered or master in partitions
    return gate, diffusion, entered


def differs(given, ours):
    return abs(given - ours) > AGREEMENT * max(abs(given), abs(ours), 1e-9)


def complete(arguments):
    masters = read_masters(arguments.lef)
    partitions = read_masters(arguments.partition) if arguments.partition else {}
    masters.update(partitions)
    design, components, def_pins, nets = read_def(arguments.def_file)
    macro, lines, pins = read_abstract(read_text(arguments.abstract))
    if macro != design:
        raise Failure(f"the abstract is of {macro}, the DEF of {design}")

    signal_pins = [pin for pin in pins if pin.use not in ("POWER", "GROUND")]
    abstract_names = {pin.name for pin in pins}
    faults = []
    for pin in signal_pins:
        if pin.name not in def_pins:
            faults.append(f"pin {pin.name} of the abstract is not a pin of the DEF")
    for name, entry in sorted(def_pins.items()):
        if entry["use"] not in ("POWER", "GROUND") and name not in abstract_names:
            faults.append(f"pin {name} of the DEF is missing from the abstract")
    unread = set(arguments.unread)
    for name in sorted(unread - abstract_names):
        faults.append(f"unread pin {name} is not a pin of the abstract")

    additions = {}
    report = []
    completed = entering = 0
    for pin in signal_pins:
        if pin.name not in def_pins:
            continue
        entry = def_pins[pin.name]
        if entry["direction"] != pin.direction:
            faults.append(f"pin {pin.name} is {pin.direction} in the abstract and {entry['direction']} in the DEF")
            continue
        net = entry["net"]
        terminals = nets.get(net)
        if terminals is None or ("PIN", pin.name) not in terminals:
            faults.append(f"pin {pin.name} is on no net of the DEF")
            continue
        try:
            gate, diffusion, entered = net_areas(net, terminals, components, masters, partitions)
        except Failure as error:
            faults.append(str(error))
            continue
        if gate == 0.0 and diffusion == 0.0:
            if pin.name in unread:
                report.append(f"{pin.name:24} {pin.direction:6} unread, no antenna data")
            else:
                faults.append(f"pin {pin.name} has no gate and no diffusion on net {net}")
            continue
        if pin.name in unread:
            faults.append(f"pin {pin.name} is listed as unread, but net {net} has gate {gate:.4f} and diffusion {diffusion:.4f} um2")
            continue
        if pin.layer is None:
            faults.append(f"pin {pin.name} has no port layer")
            continue
        if entered:
            entering += 1
            report.append(f"{pin.name:24} {pin.direction:6} enters a partition")

        added = []
        if pin.gate is None and gate > 0.0:
            if not pin.model:
                added.append("ANTENNAMODEL OXIDE1 ;")
            added.append(f"ANTENNAGATEAREA {gate:.6f} LAYER {pin.layer} ;")
        if pin.diffusion is None and diffusion > 0.0:
            added.append(f"ANTENNADIFFAREA {diffusion:.6f} LAYER {pin.layer} ;")
        if added:
            additions[pin.port] = added
            completed += 1
            report.append(f"{pin.name:24} {pin.direction:6} added    gate {gate:10.4f} diffusion {diffusion:10.4f}")
        for kind, given, ours in (("gate", pin.gate, gate), ("diffusion", pin.diffusion, diffusion)):
            if given is not None and differs(given, ours):
                report.append(f"{pin.name:24} {pin.direction:6} differs  {kind} given {given:.4f}, from the DEF {ours:.4f}")

    if faults:
        for fault in faults:
            print(f"lef_antenna: {fault}", file=sys.stderr)
        raise Failure(f"{len(faults)} faults in {arguments.abstract} against {arguments.def_file}")

    # The added line goes after the writer's own header line
    header = f"# antenna data completed by scripts/lef_antenna.py from the routed DEF of {design} ({completed} pins)"
    written = []
    for number, line in enumerate(lines):
        if number == 1 or (number == 0 and not line.startswith("#")):
            written.append(header)
        for statement in additions.get(number, []):
            written.append("    " + statement)
        written.append(line)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(written) + "\n")

    summary = (f"{design}: {len(signal_pins)} signal pins, {completed} completed, {len(unread)} unread, "
               f"{sum(' differs ' in line for line in report)} values differ from the abstract's, "
               f"{entering} enter a partition")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(summary + "\n" + "".join(line + "\n" for line in report))
    print(summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros in the block")
    parser.add_argument("--partition", action="append", default=[], help="abstract LEF of a partition placed in the block")
    parser.add_argument("--unread", action="append", default=[], help="input pin that reaches nothing inside the block")
    parser.add_argument("--out", required=True, help="completed abstract")
    parser.add_argument("--report", help="pin by pin report")
    arguments = parser.parse_args()
    try:
        complete(arguments)
    except Failure as error:
        print(f"lef_antenna: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
