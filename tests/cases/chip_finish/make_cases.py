#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : planted faults of the chip finish check
# ==============================================================================
"""Run as: make_cases.py FINAL_GDS OUT_DIR."""

import pathlib
import sys

import klayout.db as db

source, out = sys.argv[1], pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)


def case(name, plant):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    plant(layout, top)
    layout.write(str(out / f"{name}.gds"))


def sram_box(layout, top):
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_2P"):
            return instance.bbox()
    sys.exit("make_cases.py: no SRAM in the top cell")


# fill square in the middle of an SRAM
def fill_over_cell(layout, top):
    centre = sram_box(layout, top).center()
    top.shapes(layout.layer(1, 22)).insert(db.Box(centre.x, centre.y, centre.x + 3400, centre.y + 3400))


# pad opening 10 um inside the ring's inner edge, on the south side
def pad_near_ring(layout, top):
    seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
    hole = seal.holes().bbox()
    x = hole.center().x
    top.shapes(layout.layer(41, 0)).insert(db.Box(x, hole.bottom + 10000, x + 70000, hole.bottom + 80000))


# no-fill taken off an SRAM
def no_fill_missing(layout, top):
    box = db.Region(sram_box(layout, top))
    for pair in ((1, 23), (5, 23)):
        shapes = top.shapes(layout.layer(*pair))
        kept = db.Region(shapes) - box
        shapes.clear()
        shapes.insert(kept)


case("fill_over_cell", fill_over_cell)
case("pad_near_ring", pad_near_ring)
case("no_fill_missing", no_fill_missing)
