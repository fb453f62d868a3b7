#!/usr/bin/env python3
# ==============================================================================
# base_layers.py : two GDS files compared on every base layer
# ==============================================================================
"""Fail if two GDS files differ on any base layer of the kit."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

# Front-end layers by the kit's names, each with every datatype that its
# layer definitions give it (drawing, filler, block and so on)
BASE_LAYERS = [
    "Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD",
    "SalBlock", "ThickGateOx", "Cont", "EXTBlock", "isoNWell", "nBuLayCut", "RedBuLay",
    "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
    "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly",
    "DeepCo", "DeepVia", "ColOpen", "ColWind",
]

LISTED_PLACES = 3

PROPERTIES = re.compile(r"<properties>(.*?)</properties>", re.S)
NAME = re.compile(r"<name>\s*([^<.\s]+)\.([^<\s]+)\s*</name>")
SOURCE = re.compile(r"<source>\s*(\d+)/(\d+)")


def read_definitions(path, names):
    """Layer and datatype of each purpose of the named layers."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing layer definitions {path}")
    found = {}
    for block in PROPERTIES.findall(path.read_text()):
        name, source = NAME.search(block), SOURCE.search(block)
        if name and source and name.group(1) in names:
            found[f"{name.group(1)}.{name.group(2)}"] = (int(source.group(1)), int(source.group(2)))
    missing = sorted(set(names) - {key.split(".")[0] for key in found})
    if missing:
        raise ValueError(f"{path}: no definition of {', '.join(missing)}")
    return found


def read_layout(path, top):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise ValueError(f"{path}: no cell {top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path}: {len(tops)} top cells, name one with --top")
        cell = tops[0]
    return layout, cell


def region(layout, cell, store, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


def compare(reference, changed, definitions, top):
    first_layout, first_cell = read_layout(reference, top)
    second_layout, second_cell = read_layout(changed, top or first_cell.name)
    if abs(first_layout.dbu - second_layout.dbu) > 1e-9:
        raise ValueError(f"database units differ: {first_layout.dbu} and {second_layout.dbu}")
    dbu = first_layout.dbu

    # Deep regions keep the hierarchy, so equal cells cancel without being
    # flattened. The result is that of the flattened top cell.
    store = db.DeepShapeStore()
    store.threads = 1
    rows = []
    shapes = 0
    for purpose, (number, datatype) in sorted(definitions.items(), key=lambda item: item[1]):
        first = region(first_layout, first_cell, store, number, datatype)
        second = region(second_layout, second_cell, store, number, datatype)
        shapes += first.count() + second.count()
        difference = first ^ second
        if difference.is_empty():
            continue
        difference = difference.flatten().merged()
        area = difference.area() * dbu * dbu
        places = [polygon.bbox() for polygon in difference.each()][:LISTED_PLACES]
        rows.append((purpose, number, datatype, area, difference.count(), places))
    return first_cell.name, shapes, rows, dbu


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="released GDS")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--layers", required=True, help="the kit's layer definitions (.lyp)")
    parser.add_argument("--top", help="top cell (default: the single top cell)")
    parser.add_argument("--layer", action="append", help="base layer by name (default: the kit's front-end layers)")
    args = parser.parse_args()

    try:
        definitions = read_definitions(args.layers, args.layer or BASE_LAYERS)
        top, shapes, rows, dbu = compare(args.reference, args.changed, definitions, args.top)
    except (ValueError, RuntimeError) as error:
        sys.exit(f"FAIL: {error}")

    # A comparison of two layouts without any base-layer shape proves nothing.
    if shapes == 0:
        sys.exit(f"FAIL: {top}: neither GDS holds a shape on the {len(definitions)} base layers")

    print(f"{top}: {len(definitions)} base layers compared, {len(rows)} differ")
    if rows:
        print(f"  {'Layer':<22} {'GDS':>7} {'Area um2':>12} {'Pieces':>7}  Place")
        for purpose, number, datatype, area, count, places in rows:
            print(f"  {purpose:<22} {number:>3}/{datatype:<3} {area:>12.3f} {count:>7}  {box_text(places[0], dbu)}")
            for place in places[1:]:
                print(f"  {'':<22} {'':>7} {'':>12} {'':>7}  {box_text(place, dbu)}")
        for purpose, number, datatype, area, count, places in rows:
            print(f"FAIL: {top}: {purpose} ({number}/{datatype}) differs over {area:.3f} um2 "
                  f"at {box_text(places[0], dbu)}")
        sys.exit(1)
    print(f"PASS: {top}: {args.changed} matches {args.reference} on every base layer")


if __name__ == "__main__":
    main()
