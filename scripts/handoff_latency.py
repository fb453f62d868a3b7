#!/usr/bin/env python3
# ==============================================================================
# handoff_latency.py : clock latency note of the hand-off
# ==============================================================================
"""Gather the clock latency rows of the hand-off's timing sessions into a note."""

import argparse
import pathlib
import sys

FIELDS = ("level", "mode", "corner", "clock", "edge", "early", "late")
MODE_NAMES = {"func": "functional", "shift": "scan shift"}

INTRODUCTION = """\
Clock latency
=============

The Liberty views and SDC files were timed with propagated clocks, one corner
in each session, with the sign-off parasitics of that corner. The latencies
below were read in the same sessions. Each is the arrival of a clock edge at
the register clock pins, counted from the clock's source port, with the timing
derates and with the clock tree inside each macro and slice as its Liberty
gives it. Early is the earliest arrival and late the latest, in ns. The edge
is that of the clock at its source and at the register pins, which differ
where the tree inverts the clock.

Each Liberty view already holds its level's own clock tree in its arcs, so
these latencies must not be added to them again. They are what a clock tree
above the level must be balanced against, and the board budgets of the chip's
ports, which count from the clock's edge at the pad, must take the chip's
latency.
"""


def fail(message):
    sys.exit(f"handoff_latency.py: {message}")


def read_rows(paths):
    rows = []
    for path in paths:
        if not path.is_file():
            fail(f"missing latency file {path}")
        lines = path.read_text().splitlines()
        if not lines:
            fail(f"empty latency file {path}")
        for number, line in enumerate(lines, 1):
            values = line.split("\t")
            if len(values) != len(FIELDS):
                fail(f"{path}:{number}: expected {len(FIELDS)} fields: {line!r}")
            row = dict(zip(FIELDS, values))
            if row["edge"] == "-":
                if row["early"] != "-" or row["late"] != "-":
                    fail(f"{path}:{number}: a clock without an edge has no latency: {line!r}")
            else:
                try:
                    float(row["early"])
                    float(row["late"])
                except ValueError:
                    fail(f"{path}:{number}: latency is not a number: {line!r}")
            rows.append(row)
    return rows


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def unique(values):
    return list(dict.fromkeys(values))


def level_section(level, rows):
    corners = unique(row["corner"] for row in rows)
    lines = [level, "-" * len(level), ""]
    header = ["Mode", "Clock", "Edge"]
    for corner in corners:
        header += [f"{corner} early", f"{corner} late"]

    body = []
    idle = {}
    for mode in unique(row["mode"] for row in rows):
        mode_rows = [row for row in rows if row["mode"] == mode]
        for clock in unique(row["clock"] for row in mode_rows):
            clock_rows = [row for row in mode_rows if row["clock"] == clock]
            for edge in unique(row["edge"] for row in clock_rows):
                found = {row["corner"]: row for row in clock_rows if row["edge"] == edge}
                absent = [corner for corner in corners if corner not in found]
                if absent:
                    fail(f"{level} {mode} {clock} {edge}: no latency at {', '.join(absent)}")
                if edge == "-":
                    idle.setdefault(mode, []).append(clock)
                    continue
                cells = [MODE_NAMES.get(mode, mode), clock, edge]
                for corner in corners:
                    cells += [found[corner]["early"], found[corner]["late"]]
                body.append(cells)
    if not body:
        fail(f"{level}: no clock reaches a register")

    lines.append(f"The latencies of {level} are given in the following table.")
    lines += ["", table(header, body), ""]
    for mode, clocks in idle.items():
        names = ", ".join(clocks)
        verb = "reaches" if len(clocks) == 1 else "reach"
        lines.append(f"In {MODE_NAMES.get(mode, mode)} mode, {names} {verb} no register at this level.")
    if idle:
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rows", nargs="+", type=pathlib.Path, help="latency files of the timing sessions")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    rows = read_rows(args.rows)
    sections = [INTRODUCTION]
    for level in unique(row["level"] for row in rows):
        sections.append(level_section(level, [row for row in rows if row["level"] == level]))
    args.output.write_text("\n".join(sections))


if __name__ == "__main__":
    main()
