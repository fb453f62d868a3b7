#!/usr/bin/env python3
# ==============================================================================
# tm2_spacing.py : wide TopMetal2 line spacing (TM2.bR)
# ==============================================================================
"""Measure the spacing of wide TopMetal2 lines in the final top layout.

Where one TopMetal2 line is wider than 5 um and runs beside another for more
than 50 um, the two must be at least 5 um apart. The GDS holds every shape,
pads and blocks included. A DEF holds only the supply straps, rings and pins,
and serves before the GDS exists.
"""

import argparse
import pathlib
import re
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPMETAL2_DEF = "TopMetal2"
DEF_ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135}


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------
def gds_shapes(path, top_name):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0, db.LayerInfo(*TOPMETAL2))
    options.create_other_layers = False
    layout.read(str(path), options)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise ValueError(f"{path}: no top cell {top_name or ''}")
    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if layer is None:
        raise ValueError(f"{path}: no TopMetal2 shapes")
    # The region reads the shapes through the layout, which must outlive it.
    region = db.Region(top.begin_shapes_rec(layer))
    region.flatten()
    return region.merged(), layout.dbu


def def_shapes(path):
    """TopMetal2 special wires, rectangles and pins of a DEF, in DEF units."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no DEF units")
    region = db.Region()
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        route = rf"(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+{TOPMETAL2_DEF}\s+(\d+)(.*?)(?=\+\s*ROUTED|\+\s*FIXED|NEW\s|;)"
        for width, body in re.findall(route, special.group(1), re.S):
            half = int(width) // 2
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            # Special wires end flush with their end points.
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1:
                    region.insert(db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                else:
                    region.insert(db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        for x0, y0, x1, y1 in re.findall(rf"RECT\s+{TOPMETAL2_DEF}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         special.group(1)):
            region.insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if pins:
        for statement in pins.group(1).split(";"):
            for port in re.split(r"\+\s*PORT\b", statement):
                boxes = re.findall(rf"LAYER\s+{TOPMETAL2_DEF}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                if not (boxes and place):
                    continue
                rotation = DEF_ORIENTATIONS[place.group(3)]
                transform = db.Trans(rotation, int(place.group(1)), int(place.group(2)))
                for box in boxes:
                    region.insert(db.Box(*(int(value) for value in box)).transformed(transform))
    return region, 1.0 / float(units.group(1))


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def spacing_faults(region, dbu, width_um, run_um, space_um):
    """Close pairs of TopMetal2 edges of which one bounds a wide line."""
    lines = region.merged()
    half = int(round(width_um / 2 / dbu))
    wide = lines.sized(-half).sized(half) & lines
    pairs = lines.space_check(int(round(space_um / dbu)), False, db.Region.Projection, None,
                              int(round(run_um / dbu)) + 1, None)
    places = {}
    for pair in pairs.each():
        edges = db.Edges([pair.first, pair.second])
        if edges.interacting(wide).is_empty():
            continue
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        places[(box.left, box.bottom, box.right, box.top)] = (pair.distance() * dbu, run)
    return places, lines.count(), wide.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--top", help="top cell of the GDS")
    parser.add_argument("--width", type=float, default=5.0, help="um; wider lines are wide")
    parser.add_argument("--run", type=float, default=50.0, help="um of parallel run")
    parser.add_argument("--space", type=float, default=5.0, help="um")
    args = parser.parse_args()

    path = pathlib.Path(args.gds or args.def_file)
    if not path.is_file():
        sys.exit(f"FAIL: missing layout {path}")
    try:
        region, dbu = gds_shapes(path, args.top) if args.gds else def_shapes(path)
    except (ValueError, RuntimeError) as error:
        sys.exit(f"FAIL: {error}")
    if region.is_empty():
        sys.exit(f"FAIL: {path} holds no TopMetal2 shapes")

    places, line_count, wide_count = spacing_faults(region, dbu, args.width, args.run, args.space)
    print(f"TopMetal2 lines {line_count}, of which wider than {args.width:g} um {wide_count}")
    for (left, bottom, right, top), (distance, run) in sorted(places.items()):
        print(f"FAIL: TopMetal2 spacing {distance:.2f} um over {run:.2f} um at "
              f"({left * dbu:.2f}, {bottom * dbu:.2f}) ({right * dbu:.2f}, {top * dbu:.2f})")
    if places:
        sys.exit(f"FAIL: {len(places)} places with wide TopMetal2 lines closer than {args.space:g} um")
    print(f"PASS: no wide TopMetal2 line within {args.space:g} um of another over {args.run:g} um")


if __name__ == "__main__":
    main()
