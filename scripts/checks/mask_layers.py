#!/usr/bin/env python3
# ==============================================================================
# mask_layers.py : two GDS files compared on every metal and via mask
# ==============================================================================
"""List the metal and via layers on which two GDS files differ.

Every purpose of Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4,
TopVia1 and TopVia2 in the kit's layer definitions is compared on the
flattened top cell. A shape counts as differing when it lies in one file and
not the other, so a moved shape counts twice and a moved cell counts every
shape that it holds on the layer, twice.

The table (--table) holds one line for each differing layer and purpose:

    LAYER PURPOSE SHAPES

separated by single spaces, for example "Metal2 drawing 14", in the order of
the kit's GDS numbers. Layers that are equal are left out, so an empty table
means that every metal and via layer is equal.

Differences are reported, not judged, unless --allowed names the layers that
may differ (Metal2 for all of its purposes, Metal2.drawing for one), in which
case a difference on any other layer fails.
"""

import argparse
import collections
import pathlib
import sys

from layout_fingerprint import LayoutDigest, read_layout
from base_layers import read_definitions

MASK_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def children(layout_digest, cell_index):
    """Placements of each child by cell name, with the members of each placement."""
    layout = layout_digest.layout
    by_name = {}
    for child, (texts, _, _) in layout_digest.placements[cell_index].items():
        by_name[layout.cell(child).name] = (child, collections.Counter(texts))
    return by_name


def differing_shapes(first, second, key, first_cell, second_cell, known):
    """Shapes on one layer of the two cells, flattened, that lie in one and not the other."""
    if (first_cell, second_cell) in known:
        return known[(first_cell, second_cell)]
    first_digest = first.digest[first_cell].get(key)
    if first_digest is not None and first_digest == second.digest[second_cell].get(key):
        return 0

    # Own shapes
    count = 0
    if key in first.count[first_cell] or key in second.count[second_cell]:
        own_first = collections.Counter(first.own_shapes(first.layout.cell(first_cell), key))
        own_second = collections.Counter(second.own_shapes(second.layout.cell(second_cell), key))
        count += sum((own_first - own_second).values()) + sum((own_second - own_first).values())

    # Children, matched by cell name and placement
    first_children = children(first, first_cell)
    second_children = children(second, second_cell)
    for name in set(first_children) | set(second_children):
        first_child, first_placed = first_children.get(name, (None, collections.Counter()))
        second_child, second_placed = second_children.get(name, (None, collections.Counter()))
        first_shapes = first.count[first_child].get(key, 0) if first_child is not None else 0
        second_shapes = second.count[second_child].get(key, 0) if second_child is not None else 0
        if first_shapes == 0 and second_shapes == 0:
            continue
        for (_, members), times in (first_placed - second_placed).items():
            count += times * members * first_shapes
        for (_, members), times in (second_placed - first_placed).items():
            count += times * members * second_shapes
        common = sum(times * members for (_, members), times in (first_placed & second_placed).items())
        if common:
            count += common * differing_shapes(first, second, key, first_child, second_child, known)

    known[(first_cell, second_cell)] = count
    return count


def compare(released, changed, definitions, top):
    keys = set(definitions.values())
    first_layout, first_top = read_layout(released, top)
    second_layout, second_top = read_layout(changed, top or first_top.name)
    if abs(first_layout.dbu - second_layout.dbu) > 1e-9:
        raise ValueError(f"database units differ: {first_layout.dbu} and {second_layout.dbu}")
    first = LayoutDigest(first_layout, first_top, keys)
    second = LayoutDigest(second_layout, second_top, keys)
    for path, layout_digest in ((released, first), (changed, second)):
        if not layout_digest.count[layout_digest.top.cell_index()]:
            raise ValueError(f"{path}: {layout_digest.top.name} holds no metal or via shape")

    rows = []
    for purpose, key in sorted(definitions.items(), key=lambda item: item[1]):
        shapes = (first.count[first_top.cell_index()].get(key, 0), second.count[second_top.cell_index()].get(key, 0))
        differing = differing_shapes(first, second, key, first_top.cell_index(), second_top.cell_index(), {})
        rows.append((purpose, key, shapes, differing))
    return first_top.name, rows


def allowed_purpose(purpose, allowed):
    return purpose in allowed or purpose.split(".")[0] in allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("released", help="released GDS")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--layers", required=True, help="the kit's layer definitions (.lyp)")
    parser.add_argument("--table", required=True, type=pathlib.Path, help="table of the differing layers")
    parser.add_argument("--top", help="top cell (default: the single top cell)")
    parser.add_argument("--allowed", action="append", help="a layer that may differ (default: report only)")
    args = parser.parse_args()

    try:
        definitions = read_definitions(args.layers, MASK_LAYERS)
        top, rows = compare(args.released, args.changed, definitions, args.top)
    except (ValueError, RuntimeError, OSError) as error:
        sys.exit(f"FAIL: {error}")

    differing = [row for row in rows if row[3]]
    print(f"{top}: {len(rows)} purposes of {len(MASK_LAYERS)} metal and via layers compared, {len(differing)} differ")
    print(f"  {'Layer':<20} {'GDS':>7} {'Released':>10} {'Changed':>10} {'Differing':>10}")
    for purpose, (number, datatype), (released, changed), count in rows:
        if released or changed:
            state = f"{count:>10}" if count else f"{'equal':>10}"
            print(f"  {purpose:<20} {number:>3}/{datatype:<3} {released:>10} {changed:>10} {state}")
    empty = [purpose for purpose, _, shapes, _ in rows if not any(shapes)]
    print(f"  {len(empty)} purposes hold no shape in either GDS")

    lines = [f"{purpose.replace('.', ' ')} {count}\n" for purpose, _, _, count in differing]
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("".join(lines))
    print(f"wrote {args.table}")

    if args.allowed:
        outside = [row for row in differing if not allowed_purpose(row[0], args.allowed)]
        for purpose, (number, datatype), _, count in outside:
            print(f"FAIL: {top}: {purpose} ({number}/{datatype}) differs on {count} shapes, "
                  f"outside {' '.join(args.allowed)}")
        if outside:
            sys.exit(1)
        print(f"PASS: {top}: only {' '.join(args.allowed)} differ")


if __name__ == "__main__":
    main()
