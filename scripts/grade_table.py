#!/usr/bin/env python3
"""Table of the speed grade's path classes, baseline beside a release.

Reads the files that make grade-paths writes (func_slow_classes.txt and
func_fast_classes.txt) for two layouts and writes a reStructuredText
list-table: setup at the slow corner and hold at the fast corner for each
class, with the worst path of the release.
"""

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^(?P<title>.+?)\s+(?P<check>setup|hold)\s+(?P<slack>-?\d+\.\d+)\s+(?P<path>\S+ -> \S+)$")


def read_classes(path):
    if not path.is_file():
        sys.exit(f"grade table: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("class"):
        sys.exit(f"grade table: {path} has no header line")
    classes = {}
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line)
        if not match:
            sys.exit(f"grade table: {path} line {number}: cannot read '{line}'")
        classes[(match["title"], match["check"])] = (float(match["slack"]), match["path"])
    if not classes:
        sys.exit(f"grade table: {path} holds no class")
    return classes


def figure(classes, key, name):
    if key not in classes:
        sys.exit(f"grade table: {name} has no {key[1]} line for '{key[0]}'")
    return classes[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--baseline", required=True, type=pathlib.Path, help="folder of the baseline's class files")
    parser.add_argument("--release", required=True, type=pathlib.Path, help="folder of the release's class files")
    parser.add_argument("--baseline-commit", required=True)
    parser.add_argument("--baseline-name", default="baseline", help="column name of the baseline")
    parser.add_argument("--release-name", default="release 2.0", help="column name of the release")
    parser.add_argument("--release-commit", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    options = parser.parse_args()

    files = {}
    for side, folder in (("baseline", options.baseline), ("release", options.release)):
        for corner in ("slow", "fast"):
            files[side, corner] = read_classes(folder / f"func_{corner}_classes.txt")

    titles = []
    for title, check in files["release", "slow"]:
        if title not in titles:
            titles.append(title)

    rows = []
    for title in titles:
        cells = [title]
        for side in ("baseline", "release"):
            setup = figure(files[side, "slow"], (title, "setup"), f"{side} slow")[0]
            # A class timed for setup alone has no hold line in the release either.
            hold = None
            if (title, "hold") in files["release", "fast"]:
                hold = figure(files[side, "fast"], (title, "hold"), f"{side} fast")[0]
            cells.append(f"{setup:+.3f} ns")
            cells.append("none (no hold check)" if hold is None else f"{hold:+.3f} ns")
        cells.append("``" + figure(files["release", "slow"], (title, "setup"), "release slow")[1] + "``")
        rows.append(cells)

    base, release = options.baseline_name, options.release_name
    header = ["class of path", f"setup, slow, {base} ({options.baseline_commit})", f"hold, fast, {base}",
              f"setup, slow, {release} ({options.release_commit})", f"hold, fast, {release}",
              f"worst setup path of {release}"]
    text = [f".. Written by scripts/grade_table.py (make grade-table) from make grade-paths on the layouts of "
            f"commits {options.baseline_commit} and {options.release_commit}.", "", ".. list-table::",
            "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    options.output.write_text("\n".join(text) + "\n")
    print(f"grade table: {len(rows)} classes written to {options.output}")


if __name__ == "__main__":
    main()
