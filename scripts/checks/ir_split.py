#!/usr/bin/env python3
# ==============================================================================
# ir_split.py : static IR drop shared between the top and the slice
# ==============================================================================
"""Hold each level's static drop to its share of the specification's 3%.

The drops of the top grid and of the slice grid add up at a slice cell, so the
plan gives the top 2% and the slice 1%. Both figures come from the sign-off
reports of the two levels.
"""

import argparse
import json
import pathlib
import sys


def level_drop(path):
    """The worst static drop in percent of a level's sign-off report."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing sign-off report {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: the ir check did not run")
    for figures in (check.get("figures", {}), report.get("figures", {})):
        if "ir_drop_pct" in figures:
            return report.get("name", path.parent.name), float(figures["ir_drop_pct"])
    raise ValueError(f"{path}: the ir check gives no ir_drop_pct ({check.get('status')})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--slice", required=True, help="report.json of the slice")
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--slice-limit", type=float, default=1.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    args = parser.parse_args()

    try:
        levels = [level_drop(args.top) + (args.top_limit,), level_drop(args.slice) + (args.slice_limit,)]
    except ValueError as error:
        sys.exit(f"FAIL: {error}")
    total = sum(drop for _, drop, _ in levels)
    levels.append(("sum", total, args.total_limit))

    faults = 0
    print(f"{'Level':<16} {'Drop %':>7} {'Limit %':>8}")
    for name, drop, limit in levels:
        verdict = "ok" if drop <= limit else "over"
        faults += verdict == "over"
        print(f"{name:<16} {drop:7.3f} {limit:8.2f}  {verdict}")
    if faults:
        sys.exit(f"FAIL: {faults} static drop figures over their share")
    print("PASS: static drop within its share at both levels")


if __name__ == "__main__":
    main()
