#!/usr/bin/env python3
"""Rename the modules and packages of an RTL copy in place and list its files."""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="copy of the RTL, changed in place")
    parser.add_argument("--prefix", help="put this in front of every module and package declared in the copy")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="rename only this module or package")
    parser.add_argument("--list", type=pathlib.Path, required=True, help="file list to write, packages first")
    args = parser.parse_args()

    if bool(args.prefix) == bool(args.rename):
        sys.exit("rename_modules: give either --prefix or --rename")

    files = sorted(args.folder.rglob("*.sv"))
    if not files:
        sys.exit(f"rename_modules: no .sv files under {args.folder}")
    text = {path: path.read_text() for path in files}

    declared = {}
    for path, body in text.items():
        for name in DECLARATION.findall(body):
            if name in declared:
                sys.exit(f"rename_modules: {name} declared in {declared[name]} and {path}")
            declared[name] = path

    # Kit cells and SRAM macros are never declared here, so they keep their names
    if args.prefix:
        names = {name: args.prefix + name for name in declared}
    else:
        names = {}
        for pair in args.rename:
            old, _, new = pair.partition("=")
            if not new or old not in declared:
                sys.exit(f"rename_modules: {old} is not declared under {args.folder}")
            names[old] = new

    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    for path, body in text.items():
        path.write_text(pattern.sub(lambda match: names[match.group(1)], body))

    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    others = [path for path in files if path not in packages]
    args.list.parent.mkdir(parents=True, exist_ok=True)
    args.list.write_text("".join(f"{path}\n" for path in packages + others))

    for old, new in sorted(names.items()):
        print(f"{old} -> {new}")


if __name__ == "__main__":
    main()
