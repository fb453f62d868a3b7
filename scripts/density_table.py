#!/usr/bin/env python3
# ==============================================================================
# density_table.py : layer density of the chip by region
# ==============================================================================
"""Table the density of each layer that the kit's density deck judges.

The sealed outline is the density area. It is given as a box, or read from
the EdgeSeal boundary (39/4) of a finished GDS, or else from its seal ring's
outer edge. The windows are those of the kit's deck: a grid from the
outline's south-west corner at half the window size, with extra windows flush
with the north and east edges. Each figure is
given for the chip and for four regions: the slices, the top band, the pad
ring with its bond pad band, and the front ends. The AFE table gives what the
front ends' own layout must bring for the merged chip to meet each rule.

The chip's figures are held to the deck's own run on the same GDS (its log
and its marker database). A mismatch, or a file that cannot be read, stops
the script with a failure.
"""

import argparse
import bisect
import json
import math
import pathlib
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

EDGE_SEAL = (39, 4)
EDGE_SEAL_RING = (39, 0)
PR_BOUNDARY = (189, 0)
REGIONS = ["slices", "top band", "pad ring", "AFEs"]
REGION_TEXT = {
    "slices": "the four slice outlines",
    "top band": "the top's own area inside the pad ring, outside slices and front ends",
    "pad ring": "from the pad cells' inner edge out to the sealed outline",
    "AFEs": "the four front-end outlines",
}
# Shares of a window below this are left out of a region's window figures.
WINDOW_SHARE_MIN = 0.10
GLOBAL_TOLERANCE_PCT = 0.01


# ------------------------------------------------------------------------------
# Layers and rules of the deck
# ------------------------------------------------------------------------------
# Drawn, filler and slit datatypes as the deck joins them.
LAYERS = [
    ("Activ",     1,   [0, 20, 22], []),
    ("GatPoly",   5,   [0, 22],     []),
    ("Metal1",    8,   [0, 22],     [24]),
    ("Metal2",    10,  [0, 22],     [24]),
    ("Metal3",    30,  [0, 22],     [24]),
    ("Metal4",    50,  [0, 22],     [24]),
    ("Metal5",    67,  [0, 22],     [24]),
    ("TopMetal1", 126, [0, 22],     [24]),
    ("TopMetal2", 134, [0, 22],     [24]),
]

# (rule, layer, kind, limit key, window key); kind is global or window, min or max
RULES = [
    ("AFil.g",  "Activ",   "global min", "AFil_g",  None),
    ("AFil.g1", "Activ",   "global max", "AFil_g1", None),
    ("AFil.g2", "Activ",   "window min", "AFil_g2", "AFil_g_w"),
    ("AFil.g3", "Activ",   "window max", "AFil_g3", "AFil_g_w"),
    ("GFil.g",  "GatPoly", "global min", "GFil_g",  None),
    ("M1.j",    "Metal1",  "global min", "M1_j",    None),
    ("M1.k",    "Metal1",  "global max", "M1_k",    None),
]
for number in range(2, 6):
    RULES += [(f"M{number}.j", f"Metal{number}", "global min", "Mn_j", None),
              (f"M{number}.k", f"Metal{number}", "global max", "Mn_k", None)]
for number in range(1, 6):
    RULES += [(f"M{number}Fil.h", f"Metal{number}", "window min", "MFil_h", "MFil_h_w"),
              (f"M{number}Fil.k", f"Metal{number}", "window max", "MFil_k", "MFil_h_w")]
RULES += [("TM1.c", "TopMetal1", "global min", "TM1_c", None),
          ("TM1.d", "TopMetal1", "global max", "TM1_d", None),
          ("TM2.c", "TopMetal2", "global min", "TM2_c", None),
          ("TM2.d", "TopMetal2", "global max", "TM2_d", None)]
RULE_ORDER = {name: index for index, (name, *_) in enumerate(RULES)}


class Fault(Exception):
    pass


def read_rules(paths):
    values = {}
    for path in paths:
        try:
            values.update(json.loads(pathlib.Path(path).read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise Fault(f"cannot read rule values from {path}: {error}")
    for _, _, _, limit, window in RULES:
        for key in filter(None, [limit, window]):
            if key not in values:
                raise Fault(f"rule value {key} missing")
    return {key: float(value) for key, value in values.items() if isinstance(value, (int, float))}


# ------------------------------------------------------------------------------
# Floorplan from DEF and LEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise Fault(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                           kind.group(1) if kind else "")
    return masters


def read_floorplan(path, masters, slice_master, afe_master):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Fault(f"{path} has no units or die area")
    scale = float(units.group(1))
    die = db.DBox(*[int(value) / scale for value in die.groups()])

    found = {slice_master: [], afe_master: [], "pad": []}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        group = master if master in (slice_master, afe_master) else None
        if group is None and masters.get(master, (0, 0, ""))[2] == "PAD":
            group = "pad"
        if group is None:
            continue
        if master not in masters:
            raise Fault(f"no LEF size for {master}")
        width, height, _ = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        found[group].append((name, db.DBox(left, bottom, left + width, bottom + height)))
    for group in (slice_master, afe_master):
        if len(found[group]) != 4:
            raise Fault(f"expected 4 instances of {group} in {path}, found {len(found[group])}")
    if not found["pad"]:
        raise Fault(f"no pad cell of CLASS PAD found in {path}; give the pad LEF")
    return die, found[slice_master], found[afe_master], found["pad"]


def pad_ring_inner(die, pads):
    inner = [die.left, die.bottom, die.right, die.top]
    for _, box in pads:
        if abs(box.left - die.left) < 1e-3:
            inner[0] = max(inner[0], box.right)
        if abs(box.bottom - die.bottom) < 1e-3:
            inner[1] = max(inner[1], box.top)
        if abs(box.right - die.right) < 1e-3:
            inner[2] = min(inner[2], box.left)
        if abs(box.top - die.top) < 1e-3:
            inner[3] = min(inner[3], box.bottom)
    return db.DBox(*inner)


# ------------------------------------------------------------------------------
# Outline and windows
# ------------------------------------------------------------------------------
def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def read_outline(layout, top, given):
    seal = layer_region(layout, top, *EDGE_SEAL)
    boundary = layer_region(layout, top, *PR_BOUNDARY)
    if not boundary.is_empty():
        raise Fault("the GDS has a prBoundary (189/0), which the deck takes before the seal outline")
    if given == "gds":
        ring = layer_region(layout, top, *EDGE_SEAL_RING)
        if seal.is_empty() and ring.is_empty():
            raise Fault("the GDS has no EdgeSeal boundary (39/4) or seal ring (39/0) to take the outline from")
        return (seal if not seal.is_empty() else ring).bbox().to_dtype(layout.dbu)
    box = db.DBox(*given)
    if not seal.is_empty() and seal.bbox().to_dtype(layout.dbu) != box:
        raise Fault(f"the GDS's EdgeSeal boundary {seal.bbox().to_dtype(layout.dbu)} is not the outline {box}")
    return box


def deck_windows(chip, size):
    step = size / 2.0
    windows = []

    def grid(origin_x, origin_y, count_x, count_y):
        for i in range(count_x):
            for j in range(count_y):
                left = origin_x + i * step + step / 2 - size / 2
                bottom = origin_y + j * step + step / 2 - size / 2
                windows.append(db.DBox(left, bottom, left + size, bottom + size))

    width, height = chip.width(), chip.height()
    origin_x = chip.left + ((size - step) / 2 if width >= size else 0)
    origin_y = chip.bottom + ((size - step) / 2 if height >= size else 0)
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    grid(origin_x, origin_y, count_x, count_y)

    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if need_top:
        grid(origin_x, top_y, max(2, count_x), 1)
    if need_right:
        grid(right_x, origin_y, 1, max(2, count_y))
    if (need_top and width > size) or (need_right and height > size):
        grid(right_x, top_y, 1, 2)

    inside, seen = [], set()
    for window in windows:
        key = tuple(round(value, 3) for value in (window.left, window.bottom, window.right, window.top))
        if key in seen or not chip.enlarged(1e-3, 1e-3).contains(window.p1) \
                or not chip.enlarged(1e-3, 1e-3).contains(window.p2):
            continue
        seen.add(key)
        inside.append(window)
    return inside


# ------------------------------------------------------------------------------
# Areas on a grid of cuts
# ------------------------------------------------------------------------------
# Every region edge and window edge is a cut, so each window's part of each
# region is a sum of grid cells.
class Grid:
    def __init__(self, chip, boxes):
        xs, ys = {chip.left, chip.right}, {chip.bottom, chip.top}
        for box in boxes:
            xs.update([min(max(box.left, chip.left), chip.right), min(max(box.right, chip.left), chip.right)])
            ys.update([min(max(box.bottom, chip.bottom), chip.top), min(max(box.top, chip.bottom), chip.top)])
        self.xs = sorted(round(value, 4) for value in xs)
        self.ys = sorted(round(value, 4) for value in ys)
        self.xs = [value for k, value in enumerate(self.xs) if k == 0 or value > self.xs[k - 1] + 1e-3]
        self.ys = [value for k, value in enumerate(self.ys) if k == 0 or value > self.ys[k - 1] + 1e-3]
        self.cells = [(i, j, db.DBox(self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1]))
                      for i in range(len(self.xs) - 1) for j in range(len(self.ys) - 1)]

    # The region must be flat and merged. Each polygon within one grid cell
    # is counted whole, and only those that cross a cut are clipped, because
    # a clip runs over every polygon of the region.
    def areas(self, region, dbu):
        xs = [round(value / dbu) for value in self.xs]
        ys = [round(value / dbu) for value in self.ys]
        result = {(i, j): 0 for i, j, _ in self.cells}
        crossing = db.Region()
        for polygon in region.each():
            box = polygon.bbox()
            i, i_last = bisect.bisect_right(xs, box.left) - 1, bisect.bisect_left(xs, box.right) - 1
            j, j_last = bisect.bisect_right(ys, box.bottom) - 1, bisect.bisect_left(ys, box.top) - 1
            if i == i_last and j == j_last and (i, j) in result:
                result[(i, j)] += polygon.area()
            else:
                crossing.insert(polygon)
        crossing.merged_semantics = False
        for i in range(len(xs) - 1):
            strip = crossing & db.Region(db.Box(xs[i], ys[0], xs[i + 1], ys[-1]))
            strip.merged_semantics = False
            for j in range(len(ys) - 1):
                result[(i, j)] += (strip & db.Region(db.Box(xs[i], ys[j], xs[i + 1], ys[j + 1]))).area()
        return {key: value * dbu * dbu for key, value in result.items()}

    def inside(self, box):
        return [(i, j) for i, j, cell in self.cells
                if cell.left >= box.left - 1e-4 and cell.right <= box.right + 1e-4
                and cell.bottom >= box.bottom - 1e-4 and cell.top <= box.top + 1e-4]


def region_of_cells(grid, chip, inner, slices, afes):
    owner = {}
    for i, j, cell in grid.cells:
        centre = cell.center()
        if any(box.contains(centre) for _, box in slices):
            owner[(i, j)] = "slices"
        elif any(box.contains(centre) for _, box in afes):
            owner[(i, j)] = "AFEs"
        elif inner.contains(centre):
            owner[(i, j)] = "top band"
        else:
            owner[(i, j)] = "pad ring"
    return owner


# ------------------------------------------------------------------------------
# The deck's run
# ------------------------------------------------------------------------------
def read_deck_log(path):
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise Fault(f"cannot read the deck's log {path}: {error}")
    total = re.search(r"Total Area\s+=\s+([\d.]+)", text)
    if not total or "completed in" not in text:
        raise Fault(f"the deck's log {path} has no density report; the deck did not finish")
    densities = {name: float(value) for name, value in
                 re.findall(r"(\w+)\s+Density %\s+=\s+([\d.]+)%", text)}
    source = re.search(r"Using (prBoundary|EdgeSeal\.boundary|layout extent)", text) or \
        re.search(r"No prBoundary found\. Using (layout extent)", text)
    return float(total.group(1)), densities, source.group(1) if source else "unknown"


def read_markers(path):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(path))
    except RuntimeError as error:
        raise Fault(f"cannot read the deck's markers {path}: {error}")
    counts = {}
    for category in database.each_category():
        counts[category.name()] = category.num_items()
    return counts


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
def table(header, rows, aligns=None):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def heading(text, mark="="):
    return f"{text}\n{mark * len(text)}\n"


def pct(value, digits=2):
    return "n/a" if value is None else f"{100.0 * value:.{digits}f}"


def um(value):
    return f"{value:,.2f}"


def window_text(window):
    return f"({window.left:.0f}, {window.bottom:.0f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--outline", nargs="+", required=True,
                        help="'gds' for the EdgeSeal boundary, or x0 y0 x1 y1 in um")
    parser.add_argument("--sealed", help="write a copy of the GDS with the outline as EdgeSeal boundary, and stop")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rules", action="append", default=[], help="the deck's rule values, later files win")
    parser.add_argument("--deck-log")
    parser.add_argument("--deck-report")
    parser.add_argument("--source", default="the given layout")
    parser.add_argument("--title", default="Nagara-SRC Layer Density")
    parser.add_argument("--output")
    parser.add_argument("--slice", default="nagara_slice")
    parser.add_argument("--afe", default="nagara_afe")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    try:
        run(args)
    except Fault as error:
        sys.exit(f"FAIL: {error}")


def run(args):
    if not pathlib.Path(args.gds).is_file():
        raise Fault(f"no GDS {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    given = "gds" if args.outline == ["gds"] else [float(value) for value in args.outline]
    if given != "gds" and len(given) != 4:
        raise Fault("the outline takes four values or 'gds'")
    chip = read_outline(layout, top, given)

    # Sealed copy
    if args.sealed:
        if layer_region(layout, top, *EDGE_SEAL).is_empty():
            top.shapes(layout.layer(*EDGE_SEAL)).insert(chip)
        layout.write(args.sealed)
        print(f"sealed outline {chip} written to {args.sealed}")
        return

    for option in ("def_path", "output", "deck_log", "deck_report"):
        if getattr(args, option) is None:
            raise Fault(f"--{option.replace('_path', '').replace('_', '-')} is needed for the table")
    if not args.rules:
        raise Fault("--rules is needed for the table")
    values = read_rules(args.rules)
    masters = read_lef(args.lef)
    for master in (args.slice, args.afe):
        if master not in masters:
            raise Fault(f"no LEF for {master}")
    die, slices, afes, pads = read_floorplan(args.def_path, masters, args.slice, args.afe)
    inner = pad_ring_inner(die, pads)
    for name, box in slices + afes:
        if not inner.contains(box.p1) or not inner.contains(box.p2):
            raise Fault(f"{name} {box} lies outside the pad ring's inner edge {inner}")
    if not chip.contains(die.p1) or not chip.contains(die.p2):
        raise Fault(f"the outline {chip} does not hold the die {die}")

    window_sizes = sorted({values[window] for *_, window in RULES if window})
    windows = {size: deck_windows(chip, size) for size in window_sizes}
    cuts = [inner] + [box for _, box in slices + afes] + [w for size in window_sizes for w in windows[size]]
    grid = Grid(chip, cuts)
    owner = region_of_cells(grid, chip, inner, slices, afes)
    cell_area = {(i, j): cell.area() for i, j, cell in grid.cells}

    # Layer areas
    # Merging runs in the hierarchy, which is many times faster than merging
    # the flat layer, and the merged layer is then flattened for the clips.
    store = db.DeepShapeStore()
    store.threads = args.threads
    layer_cells = {}
    for name, number, datatypes, slits in LAYERS:
        shapes = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes = db.Region(top.begin_shapes_rec(index), store) if shapes.is_empty() else \
                    shapes + db.Region(top.begin_shapes_rec(index), store)
        shapes = shapes.merged()
        for datatype in slits:
            index = layout.find_layer(number, datatype)
            if index is not None and not shapes.is_empty():
                shapes -= db.Region(top.begin_shapes_rec(index), store)
        shapes.flatten()
        layer_cells[name] = grid.areas(shapes, dbu)
        print(f"{name}: {sum(layer_cells[name].values()):,.0f} um2", flush=True)

    # Cells, where front-end fill may not go
    # The front ends have no layout here, so their outlines stand in.
    covered = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA"):
            covered.insert(instance.bbox())
    for _, box in afes:
        covered.insert(box.to_itype(dbu))
    covered.merge()
    cover_cells = grid.areas(covered, dbu)

    def total(areas, keys):
        return sum(areas[key] for key in keys)

    region_keys = {region: [key for key in owner if owner[key] == region] for region in REGIONS}
    region_area = {region: total(cell_area, keys) for region, keys in region_keys.items()}
    chip_area = chip.area()

    # Window figures: the window's own density, and each region's part
    window_figures = {}
    for name, *_ in LAYERS:
        size = next((values[window] for _, layer, _, _, window in RULES if layer == name and window), None)
        if size is None:
            continue
        rows = []
        for window in windows[size]:
            keys = grid.inside(window)
            area = total(cell_area, keys)
            parts = {}
            for region in REGIONS:
                part_keys = [key for key in keys if owner[key] == region]
                part_area = total(cell_area, part_keys)
                parts[region] = (part_area, total(layer_cells[name], part_keys))
            rows.append((window, total(layer_cells[name], keys) / area, area, parts))
        window_figures[name] = rows

    # Held to the deck
    deck_area, deck_density, deck_source = read_deck_log(args.deck_log)
    markers = read_markers(args.deck_report)
    if abs(deck_area - chip_area) > 1e-3 * chip_area:
        raise Fault(f"the deck measured {deck_area:,.0f} um2 ({deck_source}), the outline is {chip_area:,.0f} um2")
    mismatches = []
    for name, *_ in LAYERS:
        own = 100.0 * sum(layer_cells[name].values()) / chip_area
        if name not in deck_density:
            mismatches.append(f"{name} has no density in the deck's log")
        elif abs(own - deck_density[name]) > GLOBAL_TOLERANCE_PCT:
            mismatches.append(f"{name} {own:.3f}% here, {deck_density[name]:.3f}% in the deck's log")
    verdicts = {}
    for rule, layer, kind, limit_key, _ in RULES:
        limit = values[limit_key]
        if kind.startswith("global"):
            density = sum(layer_cells[layer].values()) / chip_area
            failing = 1 if (density < limit if kind.endswith("min") else density > limit) else 0
        else:
            densities = [row[1] for row in window_figures[layer]]
            failing = sum(1 for density in densities if (density < limit if kind.endswith("min") else density > limit))
        verdicts[rule] = failing
        if failing != markers.get(rule, 0):
            mismatches.append(f"{rule}: {failing} failing here, {markers.get(rule, 0)} markers from the deck")
    for rule in markers:
        if rule not in RULE_ORDER and markers[rule] and not rule.startswith("Slt.") and rule != "LBE.i":
            mismatches.append(f"{rule}: {markers[rule]} markers from the deck, a rule not tabled here")
    if mismatches:
        raise Fault("the table does not match the deck's run:\n  " + "\n  ".join(mismatches))

    text = document(args, chip, die, inner, slices, afes, values, windows, grid, owner, region_keys,
                    region_area, cell_area, layer_cells, cover_cells, window_figures, verdicts, markers, chip_area)
    pathlib.Path(args.output).write_text(text)
    failing = [rule for rule in RULE_ORDER if verdicts[rule]]
    print(f"density table written to {args.output}; rules missed: {', '.join(failing) or 'none'}")


def document(args, chip, die, inner, slices, afes, values, windows, grid, owner, region_keys, region_area,
             cell_area, layer_cells, cover_cells, window_figures, verdicts, markers, chip_area):
    out = []
    add = out.append
    add(".. " + "=" * 76)
    add(f".. {pathlib.Path(args.output).name} : generated by scripts/density_table.py, do not edit")
    add(".. " + "=" * 76)
    add("")
    add("#" * len(args.title))
    add(args.title)
    add("#" * len(args.title))
    add("")
    add(wrap(f"The layer density of the chip is read from the GDS of {args.source}, with the kit's density "
             f"rules, and generated by ``make density-table`` (scripts/density_table.py). The density area is "
             f"the sealed outline, {um(chip.width())} x {um(chip.height())} µm from ({um(chip.left)}, "
             f"{um(chip.bottom)}), around the {um(die.width())} x {um(die.height())} µm die. The kit's deck "
             f"takes it from the EdgeSeal boundary (39/4) and was run on a copy of the GDS that holds the "
             f"outline there. Every chip figure below equals the deck's own."))
    add("")
    if args.outline == ["gds"]:
        add(wrap("The outline is read from the GDS's own seal boundary."))
    else:
        margins = [die.left - chip.left, die.bottom - chip.bottom, chip.right - die.right, chip.top - die.top]
        add(wrap(f"The GDS holds no seal ring, so the outline is modelled. It lies "
                 f"{', '.join(f'{value:.2f}' for value in margins[:3])} and {margins[3]:.2f} µm beyond the "
                 f"die's west, south, east and north edges, room for a 70 µm bond pad and the ring on the "
                 f"sides with pads and for the ring beyond the analog supply pads at the north corners. It "
                 f"is given to the script (DENSITY_OUTLINE), and read from the seal boundary once the ring "
                 f"is drawn. Bond pads are not in the GDS yet, so their metal is missing from the pad ring's "
                 f"figures."))
    add("")

    # Regions
    add(heading("1  Regions"))
    add(wrap("The sealed outline is split into four regions, listed in the following table. Positions are "
             "in µm from the die's south-west corner. Cells cover the area in which front-end fill may not "
             "lie, the instances of the top cell (slices, front ends, SRAMs, pads and standard cells)."))
    add("")
    rows = []
    for region in REGIONS:
        keys = region_keys[region]
        cover = sum(cover_cells[key] for key in keys)
        rows.append([region, REGION_TEXT[region], um(region_area[region]), pct(region_area[region] / chip_area, 1),
                     pct(cover / region_area[region], 1)])
    rows.append(["chip", "the sealed outline", um(chip_area), "100.0",
                 pct(sum(cover_cells.values()) / chip_area, 1)])
    add(table(["Region", "Extent", "Area (µm²)", "Share (%)", "Cells (%)"], rows))
    add("")
    add(wrap(f"The pad ring's inner edge is at x = {um(inner.left)} and {um(inner.right)} µm and "
             f"y = {um(inner.bottom)} µm. The front ends reach the die's north edge, so the north part of "
             f"the pad ring region is the band between die and outline alone."))
    add("")

    # Windows
    add(heading("2  Rules and Windows"))
    sizes = sorted(windows)
    add(wrap("The deck's windows are squares stepped by half their size from the outline's south-west "
             "corner, with a row flush with the north edge and a column flush with the east edge. Their "
             "number is given in the following table."))
    add("")
    add(table(["Window (µm)", "Step (µm)", "Windows", "Layers"],
              [[f"{size:.0f}", f"{size / 2:.0f}", str(len(windows[size])),
                ", ".join(sorted({layer for _, layer, _, _, window in RULES if window and values[window] == size},
                                 key=[name for name, *_ in LAYERS].index))] for size in sizes]))
    add("")
    add(wrap(f"A region's window figure is the density of its part of each window, over the windows of "
             f"which it covers at least {WINDOW_SHARE_MIN * 100:.0f}%. It shows where fill must bring a "
             f"window, and is no rule of the deck."))
    add("")

    # Density by region
    add(heading("3  Density by Region"))
    add(wrap("The density of each layer is given in the following table, for the chip and for each "
             "region: the global value over the region's area, and the lowest and highest window. The "
             "deck's limits are given beside the chip's figures."))
    add("")
    rows = []
    for name, *_ in LAYERS:
        limits = {kind: values[key] for _, layer, kind, key, _ in RULES if layer == name}
        chip_global = sum(layer_cells[name].values()) / chip_area
        figures = window_figures.get(name)
        low = min(figures, key=lambda row: row[1]) if figures else None
        high = max(figures, key=lambda row: row[1]) if figures else None
        rows.append([name, "chip", pct(chip_global), limit_text(limits, "global"),
                     pct(low[1]) if low else "n/a", pct(high[1]) if high else "n/a", limit_text(limits, "window")])
        for region in REGIONS:
            keys = region_keys[region]
            density = sum(layer_cells[name][key] for key in keys) / region_area[region]
            parts = [row[3][region] for row in figures or [] if row[3][region][0] >= WINDOW_SHARE_MIN * row[2]]
            part_densities = [part[1] / part[0] for part in parts]
            rows.append(["", region, pct(density),  "",
                         pct(min(part_densities)) if part_densities else "n/a",
                         pct(max(part_densities)) if part_densities else "n/a", ""])
    add(table(["Layer", "Region", "Global (%)", "Limits (%)", "Window low (%)", "Window high (%)",
               "Window limits (%)"], rows))
    add("")

    # Verdicts
    add(heading("4  Verdict of the Deck"))
    add(wrap("Each rule of the deck is listed with its figure on the chip and the deck's markers in the "
             "following table. A window rule gives its worst window by its south-west corner (µm)."))
    add("")
    rows = []
    for rule, layer, kind, key, _ in RULES:
        limit = values[key]
        if kind.startswith("global"):
            figure = pct(sum(layer_cells[layer].values()) / chip_area)
            where = "chip"
        else:
            pick = min if kind.endswith("min") else max
            worst = pick(window_figures[layer], key=lambda row: row[1])
            figure, where = pct(worst[1]), window_text(worst[0])
        relation = ">=" if kind.endswith("min") else "<="
        rows.append([rule, layer, kind, f"{relation} {pct(limit, 0)}", figure, where,
                     "pass" if not verdicts[rule] else f"fail ({markers.get(rule, 0)})"])
    add(table(["Rule", "Layer", "Kind", "Limit (%)", "Figure (%)", "Worst at", "Deck (markers)"], rows))
    add("")
    failing = [rule for rule in RULE_ORDER if verdicts[rule]]
    add(wrap(f"The deck's verdict lines are {len(failing)} broken rules of {len(RULES)}"
             + (f": {', '.join(failing)}." if failing else ".")))
    add("")

    # Front-end fill
    add(heading("5  Room for Fill"))
    add(wrap("Front-end fill (Activ and GatPoly) may lie only where no cell stands, and metal fill only "
             "where the layer is free. The rows' own cells cover about 33% Activ, 27% GatPoly and 22% "
             "Metal1, and a slice is a cell, so the slices keep their front-end figures whatever is added "
             "at the top. The area free of cells in each region is given in the following table. Fill of "
             "pattern density d over a free share s raises a region's front-end figure by d times s."))
    add("")
    rows = []
    for region in REGIONS:
        keys = region_keys[region]
        free = region_area[region] - sum(cover_cells[key] for key in keys)
        activ = sum(layer_cells["Activ"][key] for key in keys)
        poly = sum(layer_cells["GatPoly"][key] for key in keys)
        rows.append([region, um(free), pct(free / region_area[region], 1),
                     pct(activ / region_area[region]), pct(poly / region_area[region])])
    add(table(["Region", "Free of cells (µm²)", "Free (%)", "Activ (%)", "GatPoly (%)"], rows))
    add("")

    # AFE requirement
    add(heading("6  What the Front Ends Must Bring"))
    afe_area = region_area["AFEs"]
    add(wrap(f"The four front ends cover {um(afe_area)} µm² ({pct(afe_area / chip_area, 1)}% of the "
             f"outline) and are empty in this layout. The following table gives, for each rule, the density "
             f"that their layout must have for the merged chip to meet it, with the rest of the chip as "
             f"measured here. A global minimum gives the area that the front ends must add and its density "
             f"over their area. A window rule gives the density needed in the front ends' part of the worst "
             f"window, and the window. A minimum over 100% cannot be met by the front ends alone, and a "
             f"maximum below 0 is broken by the rest of the chip."))
    add("")
    rows = []
    for rule, layer, kind, key, _ in RULES:
        limit = values[key]
        if kind.startswith("global"):
            rest = sum(layer_cells[layer][k] for k in owner if owner[k] != "AFEs")
            needed = limit * chip_area - rest
            density = needed / afe_area
            if kind.endswith("min"):
                rows.append([rule, layer, f">= {pct(limit, 0)}", um(max(needed, 0.0)), f">= {pct(max(density, 0.0))}",
                             "chip"])
            else:
                rows.append([rule, layer, f"<= {pct(limit, 0)}", "n/a", f"<= {pct(density)}", "chip"])
            continue
        worst, worst_window = None, None
        for window, _, area, parts in window_figures[layer]:
            part_area = parts["AFEs"][0]
            if part_area <= 0:
                continue
            rest = sum(parts[region][1] for region in REGIONS if region != "AFEs")
            density = (limit * area - rest) / part_area
            if worst is None or (density > worst if kind.endswith("min") else density < worst):
                worst, worst_window = density, window
        if worst is None:
            rows.append([rule, layer, "n/a", "n/a", "n/a", "no window holds a front end"])
        elif kind.endswith("min"):
            rows.append([rule, layer, f">= {pct(limit, 0)}", "n/a", f">= {pct(max(worst, 0.0))}", window_text(worst_window)])
        else:
            rows.append([rule, layer, f"<= {pct(limit, 0)}", "n/a", f"<= {pct(worst)}", window_text(worst_window)])
    add(table(["Rule", "Layer", "Limit (%)", "Area to add (µm²)", "AFE density (%)", "Window"], rows))
    add("")
    return "\n".join(out)


def limit_text(limits, kind):
    low = next((value for key, value in limits.items() if key == f"{kind} min"), None)
    high = next((value for key, value in limits.items() if key == f"{kind} max"), None)
    if low is None and high is None:
        return "n/a"
    if high is None:
        return f">= {pct(low, 0)}"
    return f"{pct(low, 0)} to {pct(high, 0)}"


def wrap(text, width=78):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return "\n".join(lines)


if __name__ == "__main__":
    main()
