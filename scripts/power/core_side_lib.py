#!/usr/bin/env python3
# ==============================================================================
# core_side_lib.py : pad Liberty reduced to its core supply
# ==============================================================================
"""Write a copy of a pad Liberty file whose cells draw nothing from the I/O supply.

Internal and leakage power groups related to the I/O supply pin are dropped,
and that supply's voltage is set to 0 V so that the nets it drives switch at
no cost. A power run on the copy gives each pad's core supply share. The
supply voltages of the original are written to a JSON file beside it.
"""

import argparse
import json
import pathlib
import re
import sys

POWER_GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{")
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)([^)\s]+)(\s*\))", re.M)


def fail(message):
    sys.exit(f"FAIL: {message}")


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        found = re.compile(r"[{}]").search(text, index)
        if not found:
            fail("unbalanced braces in a power group")
        depth += 1 if found.group() == "{" else -1
        index = found.end()
    return index


def voltage_map(text):
    voltages = {}
    for name, value in re.findall(r"voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-+0-9.eE]+)\s*\)\s*;", text):
        voltages[name] = float(value)
    return voltages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="pad Liberty of one corner")
    parser.add_argument("--io-supply", required=True, help="pg pin and voltage name of the I/O supply")
    parser.add_argument("--core-supply", required=True, help="pg pin and voltage name of the core supply")
    parser.add_argument("--output", required=True)
    parser.add_argument("--voltages", required=True, help="JSON file for the supply voltages")
    args = parser.parse_args()

    source = pathlib.Path(args.liberty)
    if not source.is_file():
        fail(f"missing input {source}")
    text = source.read_text()

    voltages = voltage_map(text)
    for supply in (args.io_supply, args.core_supply):
        if supply not in voltages:
            fail(f"{source} has no voltage_map for {supply}")
    library = LIBRARY.search(text)
    if not library:
        fail(f"{source} has no library group")

    related = re.compile(r"related_pg_pin\s*:\s*\"?" + re.escape(args.io_supply) + r"\"?\s*;")
    pieces = []
    position = 0
    dropped = kept = 0
    for match in POWER_GROUP.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end())
        if related.search(text, match.end(), end):
            pieces.append(text[position:match.start()])
            position = end
            dropped += 1
        else:
            kept += 1
    pieces.append(text[position:])
    reduced = "".join(pieces)
    if dropped == 0:
        fail(f"{source} has no power group related to {args.io_supply}")

    reduced = LIBRARY.sub(lambda found: found.group(1) + found.group(2) + "_core_side" + found.group(3),
                          reduced, count=1)
    io_map = re.compile(r"(voltage_map\s*\(\s*\"?" + re.escape(args.io_supply) + r"\"?\s*,\s*)[-+0-9.eE]+")
    reduced, count = io_map.subn(lambda found: found.group(1) + "0", reduced)
    if count != 1:
        fail(f"{source} maps {args.io_supply} {count} times")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(reduced)
    pathlib.Path(args.voltages).write_text(json.dumps(
        {"core": voltages[args.core_supply], "io": voltages[args.io_supply]}, indent=2) + "\n")
    print(f"{output}: {dropped} power groups of {args.io_supply} dropped, {kept} kept")


if __name__ == "__main__":
    main()
