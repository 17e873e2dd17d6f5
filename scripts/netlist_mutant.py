#!/usr/bin/env python3
"""Write a copy of a routed netlist with one scan or reset connection broken."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FOLLOW = re.compile(r"sg13g2_(buf|inv|dlygate)")
FLOP = re.compile(r"sg13g2_s?df")


class MutantError(Exception):
    pass


def chain_member(path, bit, index):
    """Instance at position index (from 1, first after scan_in) on the chain of scan_in[bit]."""
    members = None
    with open(path) as report:
        for line in report:
            if line.startswith("chain "):
                if members is not None:
                    break
                if line.split()[3] == f"scan_in[{bit}]":
                    members = []
            elif members is not None:
                members.append(line.strip())
    if not members or index < 1 or index > len(members):
        raise MutantError(f"{path}: no member {index} on the chain of scan_in[{bit}]")
    return members[index - 1].replace("\\", "")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            name = match.group(2).strip().lstrip("\\")
            self.instances[name] = match
        self.edits = []
        self.drivers = {}

    def pins(self, name):
        match = self.instances.get(name)
        if match is None:
            raise MutantError(f"instance {name} not found")
        return match.group(1), {pin: net.strip() for pin, net in PIN.findall(match.group(3))}

    def connect(self, name, pin, net):
        match = self.instances[name]
        # An escaped name ends at white space, so it keeps a blank before the parenthesis
        text = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
        body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: text, match.group(3))
        if count != 1:
            raise MutantError(f"instance {name} has {count} pins {pin}")
        self.edits.append((match.start(3), match.end(3), body))
        print(f"{name}: {pin} now on {net}")

    def driver(self, net):
        if not self.drivers:
            for name in self.instances:
                cell, pins = self.pins(name)
                for pin in ("Q", "X", "Y"):
                    if pin in pins:
                        self.drivers[pins[pin]] = (name, cell, pins)
        if net not in self.drivers:
            raise MutantError(f"no cell drives {net}")
        return self.drivers[net]

    def write(self, path):
        text = self.text
        for start, end, body in sorted(self.edits, reverse=True):
            text = text[:start] + body + text[end:]
        with open(path, "w") as output:
            output.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chains", help="scan_chains.txt of the netlist")
    parser.add_argument("--tie-scd", metavar="BIT:INDEX", help="tie that chain member's SCD to 0")
    parser.add_argument("--swap-scd", metavar="BIT:INDEX:INDEX", help="swap two chain members' SCD nets")
    parser.add_argument("--tie-reset", metavar="INSTANCE", help="tie the flop's RESET_B high")
    parser.add_argument("--tie-reset-of", metavar="PORT", help="tie RESET_B high on the flop behind an output")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        if args.tie_scd:
            bit, index = (int(field) for field in args.tie_scd.split(":"))
            netlist.connect(chain_member(args.chains, bit, index), "SCD", "1'b0")
        if args.swap_scd:
            bit, first, second = (int(field) for field in args.swap_scd.split(":"))
            names = [chain_member(args.chains, bit, index) for index in (first, second)]
            nets = [netlist.pins(name)[1]["SCD"] for name in names]
            netlist.connect(names[0], "SCD", nets[1])
            netlist.connect(names[1], "SCD", nets[0])
        if args.tie_reset:
            netlist.pins(args.tie_reset)
            netlist.connect(args.tie_reset, "RESET_B", "1'b1")
        if args.tie_reset_of:
            net = args.tie_reset_of
            for _ in range(32):
                name, cell, pins = netlist.driver(net)
                if FLOP.match(cell):
                    break
                if not FOLLOW.match(cell):
                    raise MutantError(f"{net} is driven by {cell} {name}, not by a flop through buffers")
                net = pins["A"]
            else:
                raise MutantError(f"no flop found behind {args.tie_reset_of}")
            netlist.connect(name, "RESET_B", "1'b1")
        if not netlist.edits:
            raise MutantError("nothing to change")
        netlist.write(args.output)
    except (MutantError, OSError, KeyError, ValueError) as error:
        print(f"netlist_mutant: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
