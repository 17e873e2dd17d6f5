#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    module = text[start.start():end]
    header = text[start.start():header_end]

    for port in args.port:
        names = re.findall(r"[\s(,]%s\s*[,)]?" % re.escape(port), header)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        if not names or not declaration.search(module):
            sys.exit(f"no output port {port} in {args.top}")
        header = re.sub(r"\n\s*%s,|,\s*%s(?=\s*$)" % (re.escape(port), re.escape(port)), "", header)
        module = declaration.sub(r"\1wire\2%s;" % port, module)
        module = header + module[header_end - start.start():]

    with open(args.output, "w") as target:
        target.write(text[:start.start()] + module + text[end:])


if __name__ == "__main__":
    main()
