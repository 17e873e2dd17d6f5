#!/usr/bin/env python3
"""Rows of runs/signoff.csv for one level, from the figures of its sign-off run."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="build/signoff/LEVEL/report.json")
    parser.add_argument("--csv", default="runs/signoff.csv")
    args = parser.parse_args()

    figures = json.load(open(args.report)).get("figures")
    if not figures:
        sys.exit(f"signoff record: {args.report} holds no figures")
    rows = list(csv.reader(open(args.csv)))
    if rows[0] != ["name", "figure", "value"]:
        sys.exit(f"signoff record: {args.csv} has another header")
    names = [figure for name, figure, value in rows[1:] if name == args.level]
    if not names:
        sys.exit(f"signoff record: {args.csv} lists no figure of {args.level}")
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"signoff record: {args.report} lacks {', '.join(missing)}")
    kept = [row for row in rows[1:] if row[0] != args.level]
    new = [[args.level, name, f"{figures[name]:.6g}"] for name in names]
    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(rows[0])
        writer.writerows(sorted(kept + new))
    print(f"signoff record: {len(new)} figures of {args.level} from {args.report}")


if __name__ == "__main__":
    main()
