#!/usr/bin/env python3
"""The partition power that the timing views carry against the figure of the partition's sign-off run."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()

    match = re.search(r"^set partition_power_mw ([0-9.]+)$", open(args.settings).read(), re.M)
    if not match:
        sys.exit(f"partition power: no partition_power_mw in {args.settings}")
    views = float(match.group(1))
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"partition power: cannot read {args.report}: {error}")
    if report.get("verdict") != "PASS":
        sys.exit(f"partition power: {args.report} is a run that did not pass ({report.get('verdict')})")
    measured = report.get("figures", {}).get("power_mw")
    if not isinstance(measured, (int, float)) or measured <= 0:
        sys.exit(f"partition power: {args.report} holds no power_mw")
    share = abs(views - measured) / measured
    status = "PASS" if share <= args.tolerance else "FAIL"
    print(f"partition power: views {views:.3f} mW, sign-off run {measured:.3f} mW, "
          f"off by {100 * share:.1f}% (at most {100 * args.tolerance:.0f}%) {status}")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
