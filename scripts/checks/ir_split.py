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
import hashlib
import json
import pathlib
import sys


def level_drop(path, level):
    """The worst static drop in percent of a level's sign-off report."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("name") != level:
        raise ValueError(f"{path}: a report of {report.get('name')}, not of {level}")

    # A report of an older layout gives an old figure.
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".def"):
            layout = pathlib.Path(name)
            if not layout.is_file() or hashlib.sha256(layout.read_bytes()).hexdigest() != digest:
                raise ValueError(f"{path}: the report is not of the current {name}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: the ir check did not run")
    for figures in (check.get("figures", {}), report.get("figures", {})):
        figure = figures.get("ir_drop_pct")
        if isinstance(figure, dict):
            figure = figure.get("value")
        if isinstance(figure, (int, float)):
            return level, float(figure)
    raise ValueError(f"{path}: the ir check gives no ir_drop_pct ({check.get('status')})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--slice", required=True, help="report.json of the slice")
    parser.add_argument("--top-name", default="nagara_top")
    parser.add_argument("--slice-name", default="nagara_slice")
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--slice-limit", type=float, default=1.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    args = parser.parse_args()

    try:
        levels = [level_drop(args.top, args.top_name) + (args.top_limit,),
                  level_drop(args.slice, args.slice_name) + (args.slice_limit,)]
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
