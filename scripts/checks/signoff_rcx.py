#!/usr/bin/env python3
# ==============================================================================
# signoff_rcx.py : sign-off extraction reads the fill rules
# ==============================================================================
"""Fail unless each corner of every sign-off run extracts with its own rules."""

import argparse
import pathlib
import re
import sys

RULES_SETTING = re.compile(r'^set ::so::rules "([^"]*)"', re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="sign-off output folders")
    arguments = parser.parse_args()

    wanted = {}
    for pair in arguments.rules:
        corner, _, path = pair.partition("=")
        wanted[corner] = pathlib.Path(path).resolve()

    failures = []
    for run in arguments.runs:
        for corner, rules in wanted.items():
            script = run / "parasitics" / f"{corner}.tcl"
            if not script.is_file():
                failures.append(f"{script}: missing")
                continue
            named = RULES_SETTING.findall(script.read_text())
            if len(named) != 1:
                failures.append(f"{script}: names {len(named)} rules files")
            elif pathlib.Path(named[0]).resolve() != rules:
                failures.append(f"{script}: extracts with {named[0]}")
            else:
                print(f"ok   {script}")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
