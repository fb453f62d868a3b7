#!/usr/bin/env python3
# ==============================================================================
# layout_fingerprint.py : digests of a routed level's GDS and DEF
# ==============================================================================
"""Write the fingerprint of routed levels, or check levels against one.

Every GDS layer and datatype under the top cell gets the number of shapes of
the flattened layout and a digest of its geometry as placed. The digest is
taken cell by cell: a cell's own shapes on the layer, sorted, and each child
cell that holds the layer, with its placements, sorted. A moved or changed
shape, a moved, added or removed instance and a changed via cell all change
it, while the order of shapes in the file and the GDS dates do not. A change
of hierarchy that leaves the flattened geometry alone still counts.

The DEF gives the die area and a digest of its component list (name, master,
placement status, location and orientation).

A check must be given every level of the fingerprint, or name it with --skip,
so that a level is never left out by accident.
"""

import argparse
import collections
import hashlib
import pathlib
import re
import sys

import klayout.db as db

PROPERTIES = re.compile(r"<properties>(.*?)</properties>", re.S)
NAME = re.compile(r"<name>\s*([^<.\s]+)\.([^<\s]+)\s*</name>")
SOURCE = re.compile(r"<source>\s*(\d+)/(\d+)")

PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}

# Masters that the flow's cell count leaves out (pads, covers, fillers, macros)
UNCOUNTED_CLASSES = ("PAD", "COVER", "CORE SPACER", "BLOCK")


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------
def layer_names(path):
    """Name and purpose of every layer and datatype in the kit's layer definitions."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing layer definitions {path}")
    names = {}
    for block in PROPERTIES.findall(path.read_text()):
        name, source = NAME.search(block), SOURCE.search(block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), f"{name.group(1)}.{name.group(2)}")
    if not names:
        raise ValueError(f"{path}: no layer definitions")
    return names


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
def read_layout(path, top=None):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"unreadable GDS {path}: {error}") from None
    tops = layout.top_cells()
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise ValueError(f"{path}: no cell {top}")
    elif len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    else:
        cell = tops[0]
    return layout, cell


def shape_text(shape):
    # Polygons are normalized by the reader, so the start point and the
    # direction in the file do not matter. Properties are left out.
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"text {text} {text.size} {text.font} {int(text.halign)} {int(text.valign)}"
    return f"other {shape}"


def placement_text(array):
    trans = array.cplx_trans if array.is_complex() else array.trans
    if array.is_regular_array():
        return f"{trans} {array.a} {array.b} {array.na} {array.nb}", array.na * array.nb
    return str(trans), 1


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


class LayoutDigest:
    """Shape counts and digests of every cell under a top cell, layer by layer."""

    def __init__(self, layout, top, keys=None):
        self.layout = layout
        self.top = top
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if keys is None or key in keys:
                self.layers[key] = index
        self.count = {}
        self.digest = {}
        self.placements = {}

        used = set(top.called_cells()) | {top.cell_index()}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index in used:
                self._add(layout.cell(cell_index))

    def own_shapes(self, cell, key):
        if key not in self.layers:
            return []
        return [shape_text(shape) for shape in cell.shapes(self.layers[key]).each()]

    def _add(self, cell):
        children = collections.defaultdict(list)
        for instance in cell.each_inst():
            children[instance.cell_index].append(placement_text(instance.cell_inst))
        placements = {}
        for child, texts in children.items():
            texts.sort()
            placements[child] = (texts, sum(members for _, members in texts),
                                 digest(text for text, _ in texts))
        self.placements[cell.cell_index()] = placements

        count, sums = {}, {}
        for key, index in self.layers.items():
            if cell.shapes(index).is_empty():
                continue
            texts = sorted(self.own_shapes(cell, key))
            count[key] = len(texts)
            sums[key] = ["own " + digest(texts)]
        for child, (_, members, placed) in placements.items():
            for key, child_count in self.count[child].items():
                count[key] = count.get(key, 0) + members * child_count
                sums.setdefault(key, []).append(f"cell {self.digest[child][key]} {placed}")
        self.count[cell.cell_index()] = count
        self.digest[cell.cell_index()] = {key: digest(sorted(lines)) for key, lines in sums.items()}

    def top_layers(self):
        cell = self.top.cell_index()
        return {key: (self.count[cell][key], self.digest[cell][key]) for key in self.count[cell]}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_def(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing DEF {path}")
    die, units, declared, components = None, None, None, []
    statement = []
    inside = False
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = " ".join(word for word in words[1:] if word not in ("(", ")", ";"))
                elif words[0] == "COMPONENTS":
                    declared, inside = int(words[1]), True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += words
            if statement[-1] == ";":
                components.append(component_text(path, statement))
                statement = []
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    if die is None or units is None:
        raise ValueError(f"{path}: no DIEAREA or UNITS")
    components.sort()
    return die, units, components


def component_text(path, words):
    if words[0] != "-" or len(words) < 4:
        raise ValueError(f"{path}: unparsed component: {' '.join(words[:8])}")
    name, master = words[1], words[2]
    for place, word in enumerate(words):
        if word in PLACEMENTS and words[place - 1] == "+":
            if word == "UNPLACED":
                return f"{name} {master} UNPLACED"
            x, y, orientation = words[place + 2], words[place + 3], words[place + 5]
            return f"{name} {master} {word} {x} {y} {orientation}"
    return f"{name} {master} UNPLACED"


def master_classes(paths):
    """Class and area in um2 of each macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = ["", 0.0]
            elif name and words[:1] == ["CLASS"]:
                masters[name][0] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:1] == ["SIZE"]:
                masters[name][1] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def die_area(die, units):
    """Area in um2 of a DIEAREA rectangle or polygon."""
    values = [int(word) for word in die.split()]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (left, bottom), (right, top) = points
        points = [(left, bottom), (right, bottom), (right, top), (left, top)]
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2 / units / units


def cell_figures(components, masters):
    cells, area = 0, 0.0
    for line in components:
        master = line.split()[1]
        if master not in masters:
            raise ValueError(f"master {master} is in no LEF")
        kind, size = masters[master]
        if kind.startswith(UNCOUNTED_CLASSES):
            continue
        cells += 1
        area += size
    return {"cells": str(cells), "cell_area_um2": f"{area:.0f}"}


# ------------------------------------------------------------------------------
# Fingerprint
# ------------------------------------------------------------------------------
def level_fingerprint(level, gds, def_file):
    layout, top = read_layout(gds, level)
    layers = LayoutDigest(layout, top).top_layers()
    if not layers:
        raise ValueError(f"{gds}: {level} holds no shape")
    die, units, components = read_def(def_file)
    return {"top": top.name, "dbu": f"{layout.dbu:g}", "die": die, "layers": layers,
            "components": (len(components), digest(components)),
            "die_area_um2": f"{die_area(die, units):.0f}"}, components


def write(args, names):
    lines = [
        "# " + "=" * 78,
        f"# {args.output.name} : layer and component digests of routed levels",
        "# " + "=" * 78,
        f"# Generated by scripts/checks/layout_fingerprint.py from {args.source}.",
        "# Do not edit. Layer lines: GDS layer/datatype, name, shapes, digest. Figure",
        "# lines set each level's figures beside those of the run's record, unchecked.",
    ]
    recorded = collections.defaultdict(dict)
    for level, figure, value in args.recorded or []:
        recorded[level][figure] = value
    masters = master_classes(args.lef) if args.lef else None

    for level, gds, def_file in args.level:
        print(f"{level}: reading {gds} and {def_file}")
        fingerprint, components = level_fingerprint(level, gds, def_file)
        lines += ["", f"level {level}", f"top {fingerprint['top']}", f"dbu {fingerprint['dbu']}",
                  f"die {fingerprint['die']}", "components {} {}".format(*fingerprint["components"])]
        for (number, datatype), (count, value) in sorted(fingerprint["layers"].items()):
            name = names.get((number, datatype), "-")
            source = f"{number}/{datatype}"
            lines.append(f"layer {source:<7} {name:<20} {count:>9} {value}")

        # Figures of the level's own run, which a reader can set beside the record
        figures = {"die_area_um2": fingerprint["die_area_um2"]}
        if masters is not None:
            figures.update(cell_figures(components, masters))
        for figure, value in figures.items():
            lines.append(f"figure {figure} {value} " + figure_note(value, recorded[level].pop(figure, None)))
        for figure, value in recorded[level].items():
            lines.append(f"figure {figure} - recorded {value}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.output}")


def figure_note(value, recorded):
    if recorded is None:
        return "not recorded"
    same = float(f"{float(value):.6g}") == float(f"{float(recorded):.6g}")
    return f"recorded {recorded} " + ("matches" if same else "differs")


def read_fingerprint(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing fingerprint {path}")
    levels, level = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "figure":
            continue
        if words[0] == "level" and len(words) == 2:
            level = levels.setdefault(words[1], {"layers": {}})
        elif level is None:
            raise ValueError(f"{path}:{number}: line before the first level")
        elif words[0] in ("top", "dbu") and len(words) == 2:
            level[words[0]] = words[1]
        elif words[0] == "die":
            level["die"] = " ".join(words[1:])
        elif words[0] == "components" and len(words) == 3:
            level["components"] = (int(words[1]), words[2])
        elif words[0] == "layer" and len(words) == 5:
            number_text, datatype_text = words[1].split("/")
            level["layers"][(int(number_text), int(datatype_text))] = (int(words[3]), words[4])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    for name, level in levels.items():
        missing = {"top", "dbu", "die", "components"} - set(level)
        if missing or not level["layers"]:
            raise ValueError(f"{path}: level {name} lacks {', '.join(sorted(missing)) or 'layers'}")
    if not levels:
        raise ValueError(f"{path}: no level")
    return levels


def check(args, names):
    recorded = read_fingerprint(args.fingerprint)
    given = [level for level, _, _ in args.level]
    skipped = args.skip or []
    for level in skipped:
        if level not in recorded:
            raise ValueError(f"{args.fingerprint} holds no level {level} to skip")
        if level in given:
            raise ValueError(f"level {level} is both given and skipped")
    if sorted(given + skipped) != sorted(recorded):
        raise ValueError(f"{args.fingerprint} holds levels {' '.join(sorted(recorded))}, "
                         f"given {' '.join(sorted(given))}"
                         + (f" and skipped {' '.join(sorted(skipped))}" if skipped else ""))
    failures = []
    for level, gds, def_file in args.level:
        now, _ = level_fingerprint(level, gds, def_file)
        then = recorded[level]
        for field in ("top", "dbu", "die"):
            if now[field] != then[field]:
                failures.append(f"{level}: {field} {now[field]}, recorded {then[field]}")
        if now["components"] != then["components"]:
            failures.append(f"{level}: component list differs ({now['components'][0]} components, "
                            f"recorded {then['components'][0]})")
        differing = 0
        for key in sorted(set(now["layers"]) | set(then["layers"])):
            count, value = now["layers"].get(key, (0, "-"))
            recorded_count, recorded_value = then["layers"].get(key, (0, "-"))
            if value != recorded_value:
                differing += 1
                name = names.get(key, "-")
                failures.append(f"{level}: {name} ({key[0]}/{key[1]}) differs: "
                                f"{count} shapes, recorded {recorded_count}")
        print(f"{level}: {len(now['layers'])} layers, {now['components'][0]} components, "
              f"{differing} layers differ")
    for level in skipped:
        print(f"{level}: not compared")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: {' '.join(given)} match {args.fingerprint}"
          + (f", {' '.join(skipped)} not compared" if skipped else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layers", required=True, help="the kit's layer definitions (.lyp), for names")
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write", help="write the fingerprint of levels")
    writer.add_argument("output", type=pathlib.Path)
    writer.add_argument("--source", required=True, help="the build the levels come from")
    writer.add_argument("--lef", nargs="+", help="LEF files, to count cells as the flow does")
    writer.add_argument("--recorded", nargs=3, action="append", metavar=("LEVEL", "FIGURE", "VALUE"),
                        help="a figure of the run's record to set beside the fingerprint")

    checker = commands.add_parser("check", help="check levels against a fingerprint")
    checker.add_argument("fingerprint", type=pathlib.Path)
    checker.add_argument("--skip", action="append", metavar="LEVEL",
                         help="a level of the fingerprint that is not compared")

    for command in (writer, checker):
        command.add_argument("--level", nargs=3, action="append", required=True,
                             metavar=("LEVEL", "GDS", "DEF"), help="a level's top cell, final GDS and final DEF")
    args = parser.parse_args()

    try:
        names = layer_names(args.layers)
        if args.command == "write":
            write(args, names)
        else:
            check(args, names)
    except (ValueError, OSError) as error:
        sys.exit(f"FAIL: {error}")


if __name__ == "__main__":
    main()
