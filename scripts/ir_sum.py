#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up, against the subsystem's limit."""

import argparse
import json
import sys


def drop(path, level):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"ir sum: cannot read {path}: {error}")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        sys.exit(f"ir sum: {path} has no ir_drop_pct")
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status != "pass":
        sys.exit(f"ir sum: the ir check of {level} in {path} is {status or 'missing'}, not pass")
    return float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="report.json of the partition's run")
    parser.add_argument("--top", required=True, help="report.json of the top's run")
    parser.add_argument("--limit", type=float, default=3.0, help="per cent of the supply")
    args = parser.parse_args()

    partition = drop(args.partition, "render_part")
    top = drop(args.top, "paola_lwr")
    total = partition + top
    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"ir sum: render_part {partition:.3f}% + paola_lwr {top:.3f}% = {total:.3f}% (at most {args.limit}%) {verdict}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
