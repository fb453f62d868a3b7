#!/usr/bin/env python3
# ==============================================================================
# fill_case.py : one wire beside and between fill, against the rules
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Case geometry
# ------------------------------------------------------------------------------
# A 100 um Metal3 wire of the least width at y = 100 um. The fill beside it is
# 5 um tall and stands 0.6 um from its edges, the project's fill spacing, and
# the fill above and below covers it whole.
WIRE_LENGTH = 100.0
SPACING = 0.6
FILL = {
    "beside": [("Metal3", 50.0, 100.7, 150.0, 105.7), ("Metal3", 50.0, 94.3, 150.0, 99.3)],
    "above":  [("Metal4", 40.0, 90.0, 160.0, 110.0)],
    "below":  [("Metal2", 40.0, 90.0, 160.0, 110.0)],
}
FILL["all"] = FILL["beside"] + FILL["above"] + FILL["below"]
FILL["none"] = []

# The kit's table for each case, and the distance to the next shape on the
# wire's layer (None for a wire alone, which reads the table's last row).
CONTEXT = {
    "none":   ("OVER 0", None),
    "beside": ("OVER 0", SPACING),
    "above":  ("UNDER 4", None),
    "below":  ("OVER 2", None),
    "all":    ("OVER 2 UNDER 4", SPACING),
}
TOLERANCE = 0.02


def write_def(case):
    units = 1000
    scaled = lambda value: round(value * units)
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN fill_case ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        "DIEAREA ( 0 0 ) ( 200000 200000 ) ;",
        "NETS 1 ;",
        "- wire",
        "  + ROUTED Metal3 ( 50000 100000 ) ( 150000 100000 ) ;",
        "END NETS",
    ]
    if FILL[case]:
        lines.append(f"FILLS {len(FILL[case])} ;")
        for layer, x0, y0, x1, y1 in FILL[case]:
            lines.append(f"- LAYER {layer} RECT ( {scaled(x0)} {scaled(y0)} ) ( {scaled(x1)} {scaled(y1)} ) ;")
        lines.append("END FILLS")
    lines.append("END DESIGN")
    print("\n".join(lines))


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
def read_table(rules, context):
    """Rows (distance, coupling plus ground per um in aF) of Metal3 in a context."""
    lines = open(rules).read().splitlines()
    title = f"Metal 3 {context}"
    for number, line in enumerate(lines):
        if line.strip() == title and lines[number + 1].startswith("DIST count"):
            rows = []
            for row in lines[number + 2:]:
                if row.strip() == "END DIST":
                    return rows
                distance, coupling, fringe, _ = (float(word) for word in row.split())
                rows.append((distance, (coupling + fringe) * 1e6))
    raise SystemExit(f"{rules}: no table '{title}'")


def per_side(rows, distance):
    if distance is None or distance >= rows[-1][0]:
        return rows[-1][1]
    for (d0, c0), (d1, c1) in zip(rows, rows[1:]):
        if d0 <= distance <= d1:
            return c0 + (c1 - c0) * (distance - d0) / (d1 - d0)
    return rows[0][1]


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------
def wire_capacitance(spef):
    """Total capacitance of the case's one net, in fF."""
    unit = 1.0
    total = None
    for line in open(spef):
        words = line.split()
        if words[:1] == ["*C_UNIT"]:
            unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
        elif words[:1] == ["*D_NET"]:
            if total is not None:
                raise SystemExit(f"{spef}: more than one net")
            total = float(words[2]) * unit
    if total is None:
        raise SystemExit(f"{spef}: no net")
    return total


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def check(rules, runs):
    failed = 0
    print(f"{'case':8} {'table':16} {'expected fF':>11} {'extracted fF':>12} {'ratio':>6}")
    for run in runs:
        case, spef = run.split("=", 1)
        context, distance = CONTEXT[case]
        expected = 2 * per_side(read_table(rules, context), distance) * WIRE_LENGTH / 1000
        extracted = wire_capacitance(spef)
        ratio = extracted / expected
        verdict = "ok" if abs(ratio - 1) <= TOLERANCE else "WRONG"
        failed += verdict != "ok"
        print(f"{case:8} {context:16} {expected:11.3f} {extracted:12.3f} {ratio:6.3f} {verdict}")
    if failed:
        print(f"fill case: {failed} of {len(runs)} off the rules by more than {TOLERANCE:.0%}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("def")
    make.add_argument("case", choices=sorted(FILL))
    test = commands.add_parser("check")
    test.add_argument("--rules", required=True)
    test.add_argument("runs", nargs="+", metavar="CASE=SPEF")
    args = parser.parse_args()
    if args.command == "def":
        write_def(args.case)
        return 0
    return check(args.rules, args.runs)


if __name__ == "__main__":
    sys.exit(main())
