#!/usr/bin/env python3
# ==============================================================================
# slice_abstract.py : slice abstract with its pins cleared for the top
# ==============================================================================
"""Rewrite the obstructions of a block's LEF abstract so that the top can reach its pins.

The abstract closes each layer over the whole block and 0.63 um beyond its
outline, its own pins included, so every wire of the top that lands on a pin
shorts to the obstruction. The copy opens each pin, grown by a margin, and
carries the opening out past the obstruction on the side where the pin meets
the outline, so a wire can come in from outside. The rest of the obstruction
keeps its reach beyond the outline, where the block's own rails and their via
stacks stand out by up to 0.35 um.
"""

import argparse
import re
import sys

import klayout.db as kdb

UNITS = 1000


def box(coordinates):
    x0, y0, x1, y1 = (int(round(float(value) * UNITS)) for value in coordinates)
    return kdb.Box(x0, y0, x1, y1)


def rectangles(text):
    """Rectangles of a LEF PORT or OBS body, by layer."""
    shapes = {}
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ValueError(f"unreadable line: {line.strip()}")
            shapes.setdefault(layer, kdb.Region()).insert(box(words[1:5]))
        elif words[0] not in ("END", "CLASS"):
            raise ValueError(f"unexpected statement: {line.strip()}")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--margin", type=float, default=0.3, help="opening around each pin, um")
    parser.add_argument("--reach", type=float, default=1.0,
                        help="how far an opening runs out past the outline, um")
    args = parser.parse_args()

    text = open(args.source).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if size is None or obstruction is None:
        sys.exit(f"slice_abstract.py: {args.source} has no SIZE or no OBS")
    outline = kdb.Region(box(["0", "0", size.group(1), size.group(2)]))

    pins = {}
    signal_layers = set()
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        supply = re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M) is not None
        for port in re.finditer(r"^\s*PORT\n(.*?)^\s*END\n", pin.group(2), re.M | re.S):
            for layer, region in rectangles(port.group(1)).items():
                pins.setdefault(layer, kdb.Region()).insert(region)
                if not supply:
                    signal_layers.add(layer)
    if not signal_layers:
        sys.exit(f"slice_abstract.py: {args.source} has no signal pin")

    width = outline.bbox().right
    height = outline.bbox().top
    margin = int(round(args.margin * UNITS))
    reach = int(round(args.reach * UNITS))

    lines = ["  OBS"]
    opened = 0
    for layer, region in rectangles(obstruction.group(1)).items():
        region = region.merged()
        if layer in pins:
            openings = kdb.Region()
            for pin in pins[layer].each():
                shape = pin.bbox()
                left = -reach if shape.left <= 0 else shape.left - margin
                bottom = -reach if shape.bottom <= 0 else shape.bottom - margin
                right = width + reach if shape.right >= width else shape.right + margin
                top = height + reach if shape.top >= height else shape.top + margin
                openings.insert(kdb.Box(left, bottom, right, top))
            opened += pins[layer].count()
            region = region - openings
        lines.append(f"    LAYER {layer} ;")
        for piece in region.decompose_trapezoids_to_region().each():
            if not piece.is_box():
                sys.exit(f"slice_abstract.py: a piece of {layer} is not a rectangle")
            shape = piece.bbox()
            lines.append(f"     RECT  {shape.left / UNITS:g} {shape.bottom / UNITS:g} "
                         f"{shape.right / UNITS:g} {shape.top / UNITS:g} ;")
    lines.append("  END")
    if opened == 0:
        sys.exit("slice_abstract.py: no pin lies on an obstructed layer")

    with open(args.target, "w") as handle:
        handle.write(text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():])
    print(f"slice_abstract.py: {opened} pin shapes opened in {args.target}")


if __name__ == "__main__":
    main()
