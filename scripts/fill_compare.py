#!/usr/bin/env python3
# ==============================================================================
# fill_compare.py : net capacitance with drawn fill against the bound
# ==============================================================================

import argparse
import sys
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LENGTH_CLASSES = [(0, 20), (20, 100), (100, 500), (500, 2000), (2000, None)]
WAYS = ("kit", "drawn", "bound", "share")
WORST = 5


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Design name and the total capacitance of each net in fF."""
    unit = None
    design = None
    names = {}
    totals = {}
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*C_UNIT":
                unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                section = "nets"
                name = names.get(words[1], words[1])
                totals[plain(name)] = float(words[2])
            elif section == "map" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
    if unit is None or not totals:
        raise CompareError(f"{path}: no capacitance unit or no nets")
    return design, {name: value * unit for name, value in totals.items()}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_lengths(path):
    """Routed length in um of each net on each layer, from the NETS section."""
    lengths = defaultdict(lambda: defaultdict(float))
    units = None
    with open(path) as handle:
        text = handle.read()
    for line in text[:20000].splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if units is None or start < 0 or end < 0:
        raise CompareError(f"{path}: no units or no NETS section")
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if "-" not in words:
            continue
        words = words[words.index("-"):]
        name = plain(words[1])
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                virtual = words[index - 1] == "VIRTUAL"
                if len(values) in (2, 3) and layer is not None and words[index - 1] != "RECT":
                    x = last[0] if values[0] == "*" else float(values[0])
                    y = last[1] if values[1] == "*" else float(values[1])
                    if last is not None and not virtual:
                        lengths[name][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                index = close + 1
                continue
            index += 1
    return lengths


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def dominant_layer(layers):
    routed = {layer: length for layer, length in layers.items() if layer in LAYERS and length > 0}
    return max(routed, key=routed.get) if routed else "unrouted"


def length_class(length):
    for low, high in LENGTH_CLASSES:
        if high is None or length < high:
            return f"{low} to {high} um" if high else f"{low} um and over"


def ratio(numerator, denominator):
    return numerator / denominator if denominator > 0 else float("nan")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare_level(level, def_path, spef_paths):
    capacitance = {}
    for way, path in zip(WAYS, spef_paths):
        design, totals = read_spef(path)
        if design != level:
            raise CompareError(f"{path}: design {design}, not {level}")
        capacitance[way] = totals
    names = set(capacitance["kit"])
    for way in WAYS[1:]:
        if set(capacitance[way]) != names:
            raise CompareError(f"{level}: the {way} extraction holds other nets than the kit's")
    if all(capacitance["drawn"][name] == capacitance["kit"][name] for name in names):
        raise CompareError(f"{level}: the drawn fill changed no net, so it was not read")
    lengths = read_lengths(def_path)
    missing = names - set(lengths)
    if missing:
        raise CompareError(f"{level}: {len(missing)} extracted nets not in {def_path}, e.g. {sorted(missing)[0]}")
    rows = []
    for name in sorted(names):
        layers = lengths[name]
        length = sum(layers.values())
        rows.append({
            "level": level, "net": name, "layer": dominant_layer(layers), "length": length,
            "class": length_class(length),
            **{way: capacitance[way][name] for way in WAYS},
        })
    return rows


def needed_share(row):
    """Share of the bound's raise that brings the kit's figure up to the drawn fill's."""
    raised = row["bound"] - row["kit"]
    return (row["drawn"] - row["kit"]) / raised if raised > 0 else 0.0


def summarize(rows, key):
    groups = defaultdict(list)
    for row in rows:
        groups[row[key] if key else "all"].append(row)
    summary = []
    for group, members in groups.items():
        sums = {way: sum(row[way] for row in members) for way in WAYS}
        priced = [row for row in members if row["kit"] > 0]
        summary.append({
            "group": group, "nets": len(members), **sums,
            "drawn_kit": ratio(sums["drawn"], sums["kit"]),
            "bound_drawn": ratio(sums["bound"], sums["drawn"]),
            "worst_drawn_kit": max((ratio(row["drawn"], row["kit"]) for row in priced), default=float("nan")),
            "worst_drawn_bound": max((ratio(row["drawn"], row["bound"]) for row in priced), default=float("nan")),
            "worst_drawn_share": max((ratio(row["drawn"], row["share"]) for row in priced), default=float("nan")),
            "needed": max((needed_share(row) for row in members), default=float("nan")),
        })
    return summary


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def table(headers, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)
    def render(items):
        return "  ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                         for index, (item, width) in enumerate(zip(items, widths))).rstrip()
    return "\n".join([rule, render(headers), rule] + [render(line) for line in lines] + [rule])


def summary_table(summary, title, order=None):
    if order:
        summary = sorted(summary, key=lambda item: order.index(item["group"]) if item["group"] in order else len(order))
    lines = [[item["group"], item["nets"], f"{item['kit'] / 1e3:.2f}", f"{item['drawn'] / 1e3:.2f}",
              f"{item['bound'] / 1e3:.2f}", f"{item['share'] / 1e3:.2f}", f"{item['drawn_kit']:.3f}",
              f"{item['bound_drawn']:.3f}", f"{item['worst_drawn_kit']:.3f}", f"{item['worst_drawn_bound']:.3f}",
              f"{item['worst_drawn_share']:.3f}", f"{item['needed']:.3f}"] for item in summary]
    return table([title, "Nets", "Kit pF", "Drawn pF", "Bound pF", "Share pF", "Drawn/kit", "Bound/drawn",
                  "Worst drawn/kit", "Worst drawn/bound", "Worst drawn/share", "Share needed"], lines)


def worst_table(rows, key, count):
    chosen = sorted((row for row in rows if row["kit"] > 0), key=key, reverse=True)[:count]
    lines = [[row["level"], row["net"], row["layer"], f"{row['length']:.1f}", f"{row['kit']:.2f}",
              f"{row['drawn']:.2f}", f"{row['bound']:.2f}", f"{row['share']:.2f}", f"{needed_share(row):.3f}"]
             for row in chosen]
    return table(["Level", "Net", "Layer", "Length um", "Kit fF", "Drawn fF", "Bound fF", "Share fF", "Share needed"],
                 lines)


def report(rows, source, share):
    below = [row for row in rows if row["bound"] < row["drawn"]]
    below_share = [row for row in rows if row["share"] < row["drawn"]]
    parts = [
        f"Drawn fill against the bound, {source}.",
        "Capacitance is the SPEF total of each net (ground and coupling) at nominal RC.",
        "Kit is the kit's rules with the fill unread, drawn the kit's rules with every",
        "fill shape a ground wire, bound the raised rules and share the kit's rules with",
        f"{share} of the bound's raise. Share needed is the largest share of the raise",
        "that the drawn fill takes up on a net of the group.",
        "",
        summary_table(summarize(rows, "level"), "Level"),
        "",
        summary_table(summarize(rows, "layer"), "Most length on", LAYERS),
        "",
        summary_table(summarize(rows, "class"), "Routed length",
                      [length_class(low) for low, _ in LENGTH_CLASSES]),
        "",
        f"Nets where the bound lies below the drawn fill: {len(below)} of {len(rows)}.",
        f"Nets where the share lies below the drawn fill: {len(below_share)} of {len(rows)}.",
        "",
        "Highest drawn/bound:",
        "",
        worst_table(rows, lambda row: row["drawn"] / row["bound"], WORST),
        "",
        "Highest drawn/kit:",
        "",
        worst_table(rows, lambda row: row["drawn"] / row["kit"], WORST),
        "",
        "Highest share needed:",
        "",
        worst_table(rows, needed_share, WORST),
    ]
    return "\n".join(parts) + "\n"


def write_nets(rows, path):
    with open(path, "w") as out:
        out.write("level\tnet\tlayer\tlength_um\tkit_fF\tdrawn_fF\tbound_fF\tshare_fF\n")
        for row in rows:
            out.write(f"{row['level']}\t{row['net']}\t{row['layer']}\t{row['length']:.2f}\t"
                      f"{row['kit']:.4f}\t{row['drawn']:.4f}\t{row['bound']:.4f}\t{row['share']:.4f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "DEF", "KIT", "DRAWN", "BOUND", "SHARE"))
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        rows = []
        for name, def_path, *spefs in args.level:
            rows += compare_level(name, def_path, spefs)
    except (CompareError, OSError) as error:
        print(f"fill comparison: {error}", file=sys.stderr)
        return 1
    write_nets(rows, args.nets)
    text = report(rows, args.source, args.share)
    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
