#!/usr/bin/env python3
# ==============================================================================
# fill_rcx.py : extraction rules with metal fill as ground
# ==============================================================================
"""Raise the kit's extraction rules by the capacitance of grounded metal fill.

Each capacitance row of a filled layer is raised to the row, at the same or
the fill's spacing, of the layer's table between its nearest layers below and
above. The added capacitance goes to ground, so coupling is left as it is.
A scale then gives the max or min RC corner.
"""

import argparse
import sys

# ------------------------------------------------------------------------------
# Fill spacing to routing
# ------------------------------------------------------------------------------
# Layer, its index in the rules, and the least space in um from fill to a
# shape that is not fill.
FILL_SPACING = [
    ("Metal1",    1, 0.6),
    ("Metal2",    2, 0.6),
    ("Metal3",    3, 0.6),
    ("Metal4",    4, 0.6),
    ("Metal5",    5, 0.6),
    ("TopMetal1", 6, 3.0),
    ("TopMetal2", 7, 3.0),
]


class RulesError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_tables(lines):
    """Tables by (layer, context), each with its row line numbers."""
    tables = {}
    for number, line in enumerate(lines[:-1]):
        following = lines[number + 1].split()
        if following[:2] != ["DIST", "count"]:
            continue
        words = line.split()
        if len(words) < 3 or words[0] != "Metal":
            raise RulesError(f"line {number + 1}: a table under '{line.strip()}'")
        count = int(following[2])
        rows = list(range(number + 2, number + 2 + count))
        if lines[number + 2 + count].strip() != "END DIST":
            raise RulesError(f"line {number + 1}: table '{line.strip()}' does not hold {count} rows")
        tables[(int(words[1]), " ".join(words[2:]))] = rows
    return tables


def layer_count(lines):
    for line in lines:
        words = line.split()
        if words[:1] == ["LayerCount"]:
            return int(words[1])
    raise RulesError("no LayerCount")


def row_values(line):
    distance, coupling, fringe, resistance = (float(word) for word in line.split())
    return distance, coupling, fringe, resistance


def is_capacitance(context):
    return context.split()[0] in ("OVER", "UNDER")


def is_scaled(context):
    return context.split()[0] in ("OVER", "UNDER", "DIAGUNDER")


def reference_context(layer, top):
    """The table of a wire with the nearest layers below and above it."""
    if layer == 1:
        return f"UNDER {layer + 1}"
    if layer == top:
        return f"OVER {layer - 1}"
    return f"OVER {layer - 1} UNDER {layer + 1}"


# ------------------------------------------------------------------------------
# Raising
# ------------------------------------------------------------------------------
def side_at(reference, distance):
    """Coupling plus ground of the reference row at or below a distance."""
    below = [row for row in reference if row[0] <= distance]
    _, coupling, fringe, _ = below[-1] if below else reference[0]
    return coupling + fringe


def raise_rules(lines, spacing, beside_only=False):
    """New lines, and per layer its widest row over the substrate before and after."""
    tables = read_tables(lines)
    top = layer_count(lines)
    kit = lines
    lines = list(lines)
    summary = []

    for name, layer, space in spacing:
        if layer > top:
            raise RulesError(f"{name} is layer {layer}, and the rules hold {top}")
        own = [context for (index, context) in tables if index == layer and is_capacitance(context)]
        if not own:
            raise RulesError(f"{name} has no capacitance table")
        context = reference_context(layer, top)
        raised = 0
        widest = None

        for table in own:
            rows = [row_values(kit[number]) for number in tables[(layer, table)]]
            if not rows:
                continue
            if beside_only:
                reference = rows
            else:
                if not tables.get((layer, context)):
                    raise RulesError(f"{name} has no table 'Metal {layer} {context}'")
                reference = [row_values(kit[number]) for number in tables[(layer, context)]]
            for number, (distance, coupling, fringe, resistance) in zip(tables[(layer, table)], rows):
                target = side_at(reference, min(distance, space))
                if target <= coupling + fringe:
                    continue
                lines[number] = f"{distance:g} {coupling:g} {target - coupling:.6g} {resistance:g}\n"
                raised += 1
            if table == "OVER 0":
                after = row_values(lines[tables[(layer, table)][-1]])
                widest = (rows[-1][0], rows[-1][1] + rows[-1][2], after[1] + after[2])

        if not raised:
            raise RulesError(f"{name}: no row was raised")
        summary.append((name, space, raised, widest))

    return lines, summary


def scale_rules(lines, scale):
    """Coupling and ground capacitance of every table times the scale."""
    lines = list(lines)
    for (layer, context), rows in read_tables(lines).items():
        if not is_scaled(context):
            continue
        for number in rows:
            distance, coupling, fringe, resistance = row_values(lines[number])
            lines[number] = f"{distance:g} {coupling * scale:.6g} {fringe * scale:.6g} {resistance:g}\n"
    return lines


def check_raised(old, new, scale):
    """No capacitance row may fall below the scaled kit's, and every resistance stays."""
    old_tables, new_tables = read_tables(old), read_tables(new)
    if old_tables != new_tables:
        raise RulesError("the tables moved")
    for (layer, context), rows in old_tables.items():
        factor = scale if is_scaled(context) else 1.0
        for number in rows:
            before, after = row_values(old[number]), row_values(new[number])
            if after[0] != before[0] or after[3] != before[3]:
                raise RulesError(f"line {number + 1}: a distance or resistance changed")
            if abs(after[1] - before[1] * factor) > 1e-5 * before[1] * factor:
                raise RulesError(f"line {number + 1}: coupling is not the kit's times {factor:g}")
            if after[2] < before[2] * factor * (1 - 1e-5):
                raise RulesError(f"line {number + 1}: capacitance fell")
            if not is_scaled(context) and after != before:
                raise RulesError(f"line {number + 1}: a {context.split()[0]} table changed")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rules", help="the kit's extraction rules")
    parser.add_argument("--output", required=True)
    parser.add_argument("--beside-only", action="store_true",
                        help="fill beside the wire only, none above or below")
    parser.add_argument("--no-fill", action="store_true",
                        help="the kit's rules only scaled, for the lower end of the fill's range")
    parser.add_argument("--scale", type=float, default=1.0, help="capacitance factor of the RC corner")
    parser.add_argument("--summary", help="table of the added capacitance per layer")
    arguments = parser.parse_args()

    with open(arguments.rules) as source:
        old = source.readlines()
    try:
        if arguments.no_fill:
            new, summary = list(old), []
        else:
            new, summary = raise_rules(old, FILL_SPACING, arguments.beside_only)
        new = scale_rules(new, arguments.scale)
        check_raised(old, new, arguments.scale)
    except RulesError as error:
        sys.exit(f"fill_rcx: {arguments.rules}: {error}")

    with open(arguments.output, "w") as target:
        target.writelines(new)

    if arguments.summary:
        with open(arguments.summary, "w") as report:
            report.write("layer\tspacing_um\trows_raised\tdistance_um\tkit_aF_um\tfilled_aF_um\n")
            for name, space, raised, (distance, before, after) in summary:
                report.write(f"{name}\t{space}\t{raised}\t{distance:g}\t{before * 1e6:.1f}\t{after * 1e6:.1f}\n")


if __name__ == "__main__":
    main()
