#!/usr/bin/env python3
# ==============================================================================
# chip_finish.py : seal ring, no-fill and front-end fill of the chip
# ==============================================================================
"""Steps of the chip's GDS finish, run from flow/finish.mk.

  outline  sealed die from the bond pads of the routed DEF
  nofill   no-fill shapes over every cell and row, with the ring, as fill input
  merge    ring, no-fill and fill added to the top cell of the streamed GDS
  copy     the GDS-only shapes of a finished GDS copied into another top GDS
  check    clearances and fill of a finished GDS
"""

import argparse
import pathlib
import re
import sys

import klayout.db as db

ACTIV_NOFILL   = (1, 23)
GATPOLY_NOFILL = (5, 23)
ACTIV_FILL     = (1, 22)
GATPOLY_FILL   = (5, 22)
ACTIV          = (1, 0)
EDGESEAL       = (39, 0)
EDGESEAL_BOX   = (39, 4)
DFPAD          = (41, 0)
FILL_LAYERS    = (ACTIV_FILL, GATPOLY_FILL)
NOFILL_LAYERS  = (ACTIV_NOFILL, GATPOLY_NOFILL)
BOND_MASTER    = "bondpad_70x70"


class CheckFailed(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF and LEF
# ------------------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def def_cells(path, sizes):
    """Die box, cell boxes by master and row boxes of a DEF, in um."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for statement in components.split(";"):
        words = statement.split()
        if words[:1] != ["-"]:
            continue
        master = words[2]
        match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not match:
            raise CheckFailed(f"{path}: {words[1]} is not placed")
        if master not in sizes:
            raise CheckFailed(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        cells.append((words[1], master, (x, y, x + width, y + height)))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        x, y = float(x) / units, float(y) / units
        site_width, site_height = sizes[site]
        rows.append((x, y, x + max(int(across) * float(step_x) / units, site_width),
                     y + max(int(up) * float(step_y) / units, site_height)))
    return die, cells, rows


def box_region(layout, boxes):
    region = db.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu)))
    return region.merged()


def grow(region, layout, microns):
    return region.sized(round(microns / layout.dbu))


# ------------------------------------------------------------------------------
# Layout helpers
# ------------------------------------------------------------------------------
def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckFailed(f"{path}: expected one top cell, found {len(tops)}")
    return layout, tops[0]


def layer(layout, pair):
    return layout.layer(*pair)


def flat_region(layout, cell, pair, depth=None):
    iterator = cell.begin_shapes_rec(layer(layout, pair))
    if depth is not None:
        iterator.max_depth = depth
    region = db.Region(iterator)
    region.merged_semantics = False
    return region


def write_layout(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    # The merged no-fill outlines run to many thousand points. A record over
    # 32 kB is read by some tools as signed, so polygons are cut at 4000.
    options.gds2_max_vertex_count = 4000
    options.write_context_info = False
    layout.write(str(path), options)


def ring_hole(layout, cell):
    holes = flat_region(layout, cell, EDGESEAL).merged().holes()
    if holes.count() != 1:
        raise CheckFailed(f"the seal ring has {holes.count()} inner outlines, not one")
    return holes


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The ring's inner edge lies at least the clearance beyond every bond pad and
# the die box. The seal ring cell draws its ring inset from its boundary box.
def outline(arguments):
    die, cells, _ = def_cells(arguments.def_file, lef_sizes(arguments.lef))
    bonds = [box for _, master, box in cells if master == BOND_MASTER]
    if not bonds:
        raise CheckFailed(f"{arguments.def_file}: no {BOND_MASTER} cells")
    margin = arguments.clearance + arguments.ring_inset
    x0 = min([die[0]] + [box[0] for box in bonds]) - margin
    y0 = min([die[1]] + [box[1] for box in bonds]) - margin
    x1 = max([die[2]] + [box[2] for box in bonds]) + margin
    y1 = max([die[3]] + [box[3] for box in bonds]) + margin

    # The ring's corners are stairs that reach further in than its sides. A
    # bond pad too near a stair moves the side across the pad's own side
    # outward by the shortfall, on a 0.01 um step.
    steps = [(arguments.ring_inset + arguments.corner_step * (step + 1),
              arguments.ring_inset + arguments.corner_step * (arguments.corner_steps - step))
             for step in range(arguments.corner_steps)]
    for _ in range(10):
        moved = False
        for box in bonds:
            along_x = box[1] >= die[1] and box[3] <= die[3]
            for corner_x, corner_y, sign_x, sign_y in ((x0, y0, 1, 1), (x1, y0, -1, 1), (x0, y1, 1, -1), (x1, y1, -1, -1)):
                for step_x, step_y in steps + [(y, x) for x, y in steps]:
                    px, py = corner_x + sign_x * step_x, corner_y + sign_y * step_y
                    dx = max(box[0] - px, px - box[2], 0.0)
                    dy = max(box[1] - py, py - box[3], 0.0)
                    distance = (dx * dx + dy * dy) ** 0.5
                    if distance >= arguments.clearance:
                        continue
                    if along_x:
                        need = (arguments.clearance ** 2 - dx * dx) ** 0.5 - dy
                        shift = -sign_y * (int(need * 100) + 1) / 100
                        y0, y1 = (y0 + shift, y1) if sign_y > 0 else (y0, y1 + shift)
                    else:
                        need = (arguments.clearance ** 2 - dy * dy) ** 0.5 - dx
                        shift = -sign_x * (int(need * 100) + 1) / 100
                        x0, x1 = (x0 + shift, x1) if sign_x > 0 else (x0, x1 + shift)
                    moved = True
                    break
                if moved:
                    break
            if moved:
                break
        if not moved:
            break
    else:
        raise CheckFailed("the ring's corners do not clear the bond pads")
    sides = {"west": 0, "south": 0, "east": 0, "north": 0}
    for box in bonds:
        if box[2] <= die[0]:
            sides["west"] += 1
        elif box[0] >= die[2]:
            sides["east"] += 1
        elif box[3] <= die[1]:
            sides["south"] += 1
        elif box[1] >= die[3]:
            sides["north"] += 1
        else:
            raise CheckFailed(f"bond pad at {box} lies inside the die")
    lines = [
        ("sealed_x0_um", x0), ("sealed_y0_um", y0), ("sealed_x1_um", x1), ("sealed_y1_um", y1),
        ("sealed_width_um", x1 - x0), ("sealed_height_um", y1 - y0),
        ("die_width_um", die[2] - die[0]), ("die_height_um", die[3] - die[1]),
    ] + [(f"bond_pads_{side}", count) for side, count in sides.items()]
    text = "".join(f"{name:<20} {value:.3f}\n" if isinstance(value, float) else f"{name:<20} {value}\n"
                   for name, value in lines)
    pathlib.Path(arguments.out).write_text(text)
    print(text, end="")


# ------------------------------------------------------------------------------
# No-fill and fill input
# ------------------------------------------------------------------------------
# Every cell, the empty front ends included, and every row get no-fill grown
# by the cell margin, which keeps fill clear of the cells' own front-end
# layers without reading them. Bond pads take the Pad.d1R clearance instead.
def nofill_region(layout, arguments):
    _, cells, rows = def_cells(arguments.def_file, lef_sizes(arguments.lef))
    bonds = [box for _, master, box in cells if master == BOND_MASTER]
    others = [box for _, master, box in cells if master != BOND_MASTER]
    region = grow(box_region(layout, others + rows), layout, arguments.cell_margin)
    region += grow(box_region(layout, bonds), layout, arguments.pad_margin)
    return region.merged()


# A region or text set read from a layout refers to it, so the shapes are
# copied before the source layout goes.
def copied_region(iterator):
    region = db.Region()
    region.merged_semantics = False
    for shape in db.Region(iterator).each():
        region.insert(shape)
    return region


def copied_texts(iterator):
    texts = db.Texts()
    for text in db.Texts(iterator).each():
        texts.insert(text)
    return texts


def ring_cell(layout, path):
    """Shapes of the seal ring GDS, flat, by layer."""
    ring, top = read_layout(path)
    shapes = {}
    for index in ring.layer_indexes():
        info = ring.get_info(index)
        region = copied_region(top.begin_shapes_rec(index)).merged()
        texts = copied_texts(top.begin_shapes_rec(index))
        if not region.is_empty() or not texts.is_empty():
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


# GFil.i allows no GatPoly no-fill shape of 400 um or more across, so that
# rule's layer is cut into squares of 399.4 um on a grid from the origin. The
# 0.6 um cuts are narrower than any fill shape, so the fill run still leaves
# the whole area empty; Activ's no-fill has no such limit and stays whole.
NOFILL_TILE = 399.4
NOFILL_CUT  = 0.6


def tiled(region, layout):
    tile = round(NOFILL_TILE / layout.dbu)
    pitch = tile + round(NOFILL_CUT / layout.dbu)
    box = region.bbox()
    grid = db.Region()
    for x in range((box.left // pitch) * pitch, box.right, pitch):
        for y in range((box.bottom // pitch) * pitch, box.top, pitch):
            grid.insert(db.Box(x, y, x + tile, y + tile))
    return region & grid


def nofill(arguments):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.top)
    for pair, (region, texts) in ring_cell(layout, arguments.ring).items():
        top.shapes(layer(layout, pair)).insert(region)
    region = nofill_region(layout, arguments)
    top.shapes(layer(layout, ACTIV_NOFILL)).insert(region)
    top.shapes(layer(layout, GATPOLY_NOFILL)).insert(tiled(region, layout))
    write_layout(layout, arguments.out)
    print(f"chip_finish: no-fill of {region.count()} polygons, {region.area() * layout.dbu ** 2 / 1e6:.3f} mm2")


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------
def add_shapes(layout, top, shapes):
    for pair, (region, texts) in shapes.items():
        target = top.shapes(layer(layout, pair))
        target.insert(region)
        target.insert(texts)


def fill_shapes(path):
    """Front-end fill of the fill run and its no-fill, flat, by layer."""
    filled, top = read_layout(path)
    shapes = {}
    for pair in FILL_LAYERS + NOFILL_LAYERS:
        shapes[pair] = (copied_region(top.begin_shapes_rec(filled.layer(*pair))), db.Texts())
    return shapes


def merge(arguments):
    layout, top = read_layout(arguments.base)
    for pair in FILL_LAYERS + NOFILL_LAYERS + (EDGESEAL_BOX,):
        if not flat_region(layout, top, pair, depth=0).is_empty():
            raise CheckFailed(f"{arguments.base}: the top cell already holds {pair[0]}/{pair[1]}")
    add_shapes(layout, top, ring_cell(layout, arguments.ring))
    add_shapes(layout, top, fill_shapes(arguments.fill))
    write_layout(layout, arguments.out)
    print(f"chip_finish: wrote {arguments.out}")


# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------
# The ring lies in the top cell beside the routing. Its shapes are those of
# the top cell that do not lie inside the ring's inner outline.
def finish_shapes(layout, top):
    hole = ring_hole(layout, top)
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        iterator = top.begin_shapes_rec(index)
        iterator.max_depth = 0
        region = db.Region(iterator)
        region.merged_semantics = False
        texts = db.Texts(iterator)
        if pair not in FILL_LAYERS + NOFILL_LAYERS:
            region = region.not_inside(hole)
            texts = texts.not_interacting(hole)
        if not region.is_empty() or not texts.is_empty():
            shapes[pair] = (region, texts)
    return shapes


def copy(arguments):
    source, source_top = read_layout(arguments.source)
    layout, top = read_layout(arguments.base)
    if source_top.name != top.name:
        raise CheckFailed(f"top cells differ: {source_top.name} and {top.name}")
    for pair in FILL_LAYERS + NOFILL_LAYERS + (EDGESEAL_BOX,):
        if not flat_region(layout, top, pair, depth=0).is_empty():
            raise CheckFailed(f"{arguments.base}: the top cell already holds {pair[0]}/{pair[1]}")
    shapes = finish_shapes(source, source_top)
    add_shapes(layout, top, shapes)
    write_layout(layout, arguments.out)
    count = sum(region.count() + texts.count() for region, texts in shapes.values())
    print(f"chip_finish: copied {count} shapes on {len(shapes)} layers into {arguments.out}")


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def check(arguments):
    layout, top = read_layout(arguments.gds)
    die, cells, rows = def_cells(arguments.def_file, lef_sizes(arguments.lef))
    faults = []

    boundary = flat_region(layout, top, EDGESEAL_BOX, depth=0)
    if boundary.count() != 1:
        faults.append(f"seal ring boundary: {boundary.count()} boxes on {EDGESEAL_BOX[0]}/{EDGESEAL_BOX[1]}, not one")
    hole = ring_hole(layout, top)

    # Pad.dR: pad opening to the ring's Activ
    seal_activ = flat_region(layout, top, ACTIV, depth=0) & flat_region(layout, top, EDGESEAL, depth=0)
    pads = db.Region(top.begin_shapes_rec(layer(layout, DFPAD)))
    clearance = round(arguments.clearance / layout.dbu)
    close = pads.separation_check(seal_activ, clearance)
    if not close.is_empty():
        edge = close[0].first
        faults.append(f"Pad.dR: {close.count()} bond pad edges closer than {arguments.clearance} um to the seal ring, "
                      f"first at {edge.p1.x * layout.dbu:.2f} {edge.p1.y * layout.dbu:.2f}")

    # nothing outside the ring
    design = box_region(layout, [box for _, _, box in cells] + [die])
    outside = design - hole
    if not outside.is_empty():
        box = outside.bbox()
        faults.append(f"cells beyond the seal ring: {outside.count()} pieces within "
                      f"{box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f} {box.right * layout.dbu:.2f} {box.top * layout.dbu:.2f}")

    # no front-end fill over a cell, and no-fill over every cell
    covered = box_region(layout, [box for _, _, box in cells] + rows)
    for pair in FILL_LAYERS:
        fill = flat_region(layout, top, pair)
        over = fill & covered
        if not over.is_empty():
            box = over.bbox()
            faults.append(f"fill {pair[0]}/{pair[1]} over cells: {over.count()} pieces, first near "
                          f"{box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f}")
        outside_ring = fill - hole
        if not outside_ring.is_empty():
            faults.append(f"fill {pair[0]}/{pair[1]} outside the ring: {outside_ring.count()} pieces")
        if fill.is_empty():
            faults.append(f"no fill on {pair[0]}/{pair[1]}")
    for pair in NOFILL_LAYERS:
        bare = covered - flat_region(layout, top, pair, depth=0).merged()
        if pair == GATPOLY_NOFILL:
            # only the cuts between its squares may cross a cell
            bare = bare.sized(-round(NOFILL_CUT / 2 / layout.dbu) - 1).sized(round(NOFILL_CUT / 2 / layout.dbu) + 1)
        if not bare.is_empty():
            box = bare.bbox()
            faults.append(f"no-fill {pair[0]}/{pair[1]} misses {bare.count()} pieces of cells, first near "
                          f"{box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f}")

    for fault in faults:
        print(f"chip_finish check: {fault}")
    if faults:
        raise CheckFailed(f"{len(faults)} faults in {arguments.gds}")
    print(f"chip_finish check: {arguments.gds} passed")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("outline")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--clearance", type=float, required=True)
    step.add_argument("--ring-inset", type=float, required=True)
    step.add_argument("--corner-step", type=float, required=True)
    step.add_argument("--corner-steps", type=int, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=outline)

    step = steps.add_parser("nofill")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--ring", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--cell-margin", type=float, required=True)
    step.add_argument("--pad-margin", type=float, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=nofill)

    step = steps.add_parser("merge")
    step.add_argument("--base", required=True)
    step.add_argument("--ring", required=True)
    step.add_argument("--fill", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=merge)

    step = steps.add_parser("copy")
    step.add_argument("--source", required=True)
    step.add_argument("--base", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=copy)

    step = steps.add_parser("check")
    step.add_argument("--gds", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--clearance", type=float, required=True)
    step.set_defaults(run=check)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except CheckFailed as failure:
        print(f"chip_finish: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
