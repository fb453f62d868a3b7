#!/usr/bin/env python3
# ==============================================================================
# frozen_floorplan.py : outlines, pads, slice pins and macros kept
# ==============================================================================
"""Compare the slice and top DEFs with a frozen floorplan table, or write it."""

import argparse
import fnmatch
import json
import pathlib
import re
import sys

PAD_MASTERS = "sg13g2_IOPad*"
MACRO_MASTERS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "nagara_afe",
    "nagara_slice",
]
ROTATED = ("E", "W", "FE", "FW")
SIDES = ("west", "east", "south", "north")


# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------
def read_lef_sizes(paths):
    """Width and height in um of every macro and site."""
    sizes = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise ValueError(f"missing LEF {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.split()[:1] == ["-"]]


class Floorplan:
    """The frozen features of one level, in the DEF's units."""

    def __init__(self, path, sizes, pad_masters, macro_masters):
        path = pathlib.Path(path)
        if not path.is_file():
            raise ValueError(f"missing DEF {path}")
        text = path.read_text()
        # Wires are of no interest, so the read stops at the nets.
        cut = re.search(r"^(SPECIALNETS|NETS)\s", text, re.M)
        text = text[:cut.start()] if cut else text
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not (design and units and die):
            raise ValueError(f"{path}: no design name, units or die area")
        self.path = path
        self.design = design.group(1)
        self.units = int(units.group(1))
        self.die = [int(value) for value in die.groups()]
        self.core = self.read_core(text, sizes)

        self.pads = {}
        self.macros = {}
        pads = []
        for words in section(text, "COMPONENTS", path):
            name, master = words[1], words[2]
            is_pad = fnmatch.fnmatchcase(master, pad_masters)
            if not (is_pad or master in macro_masters):
                continue
            location = self.placement(words)
            if location is None:
                raise ValueError(f"{path}: {name} ({master}) is not placed")
            if is_pad:
                pads.append((name, master, location))
            else:
                self.macros[name] = {"master": master, "location": location[:2], "orientation": location[2]}
        self.read_pads(pads, sizes)
        self.pins = self.read_pins(section(text, "PINS", path))

    @staticmethod
    def placement(words):
        for index, word in enumerate(words[:-5]):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                return [int(words[index + 2]), int(words[index + 3]), words[index + 5]]
        return None

    def read_core(self, text, sizes):
        """Bounding box of the rows."""
        boxes = []
        for site, x, y, orientation, count_x, count_y, step_x, step_y in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            if site not in sizes:
                raise ValueError(f"{self.path}: no LEF for site {site}")
            width, height = (round(size * self.units) for size in sizes[site])
            x, y = int(x), int(y)
            columns, rows = int(count_x), int(count_y)
            span_x = (columns - 1) * int(step_x or 0) + width
            span_y = (rows - 1) * int(step_y or 0) + height
            boxes.append((x, y, x + span_x, y + span_y))
        if not boxes:
            raise ValueError(f"{self.path}: no rows")
        return [min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)]

    def read_pads(self, pads, sizes):
        """Side from the nearest die edge, then order along the side."""
        x0, y0, x1, y1 = self.die
        for name, master, (x, y, orientation) in pads:
            if master not in sizes:
                raise ValueError(f"{self.path}: no LEF for pad {master}")
            width, height = (round(size * self.units) for size in sizes[master])
            if orientation in ROTATED:
                width, height = height, width
            gaps = (x - x0, x1 - (x + width), y - y0, y1 - (y + height))
            side = SIDES[gaps.index(min(gaps))]
            self.pads[name] = {"master": master, "side": side, "order": 0, "location": [x, y],
                               "orientation": orientation}
        for side in SIDES:
            axis = 1 if side in ("west", "east") else 0
            names = sorted((pad["location"][axis], name) for name, pad in self.pads.items() if pad["side"] == side)
            for order, (_, name) in enumerate(names, start=1):
                self.pads[name]["order"] = order

    @staticmethod
    def read_pins(statements):
        """Shapes and placement of each port of each pin."""
        pins = {}
        for words in statements:
            ports = [{"shapes": [], "placement": None}]
            index = 2
            while index < len(words):
                word = words[index]
                if word == "PORT" and (ports[-1]["shapes"] or ports[-1]["placement"]):
                    ports.append({"shapes": [], "placement": None})
                elif word in ("LAYER", "POLYGON") and words[index - 1] == "+":
                    end = index + 2
                    while end < len(words) and words[end] != "+":
                        end += 1
                    layer = words[index + 1]
                    points = [int(value) for value in words[index + 2:end] if re.fullmatch(r"-?\d+", value)]
                    if word == "LAYER":
                        points = points[-4:]
                    ports[-1]["shapes"].append([layer] + points)
                    index = end - 1
                elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    ports[-1]["placement"] = [int(words[index + 2]), int(words[index + 3]), words[index + 5]]
                index += 1
            pins[words[1]] = ports
        return pins

    def scaled(self, units):
        """The features in another DEF unit, as the table keeps them."""
        if units == self.units:
            return self
        factor = units / self.units

        def scale(value):
            if isinstance(value, list):
                return [scale(item) for item in value]
            if isinstance(value, dict):
                return {key: scale(item) if key != "order" else item for key, item in value.items()}
            return round(value * factor) if isinstance(value, int) else value

        copy = object.__new__(Floorplan)
        copy.__dict__ = {key: scale(value) if key not in ("path", "design") else value
                         for key, value in self.__dict__.items()}
        copy.units = units
        return copy


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def level_entry(plan, with_pads, with_pins):
    entry = {"design": plan.design, "die": plan.die, "core": plan.core, "macros": dict(sorted(plan.macros.items()))}
    if with_pads:
        entry["pads"] = dict(sorted(plan.pads.items()))
    if with_pins:
        entry["pins"] = dict(sorted(plan.pins.items()))
    return entry


def render(value, depth=0):
    """Nested tables on their own lines, each entry on one."""
    if isinstance(value, dict) and depth < 3 and value:
        indent = "  " * (depth + 1)
        items = [f"{indent}{json.dumps(key)}: {render(item, depth + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + "  " * depth + "}"
    return json.dumps(value)


def held_top(path, top_entry, slice_master, units):
    """The top of an earlier table, with the slice instances' places of the new top."""
    held = json.loads(pathlib.Path(path).read_text())
    if held["units"] != units:
        raise ValueError(f"{path}: units {held['units']}, the new DEFs {units}")
    entry = held["top"]
    if entry["design"] != top_entry["design"]:
        raise ValueError(f"{path}: top {entry['design']}, the new DEF {top_entry['design']}")
    macros = {name: macro for name, macro in entry["macros"].items() if macro["master"] != slice_master}
    slices = {name: macro for name, macro in top_entry["macros"].items() if macro["master"] == slice_master}
    if not slices:
        raise ValueError(f"no {slice_master} instance in the new top DEF")
    entry["macros"] = dict(sorted({**macros, **slices}.items()))
    return entry, held["source"]


def write_table(path, source, slice_plan, top_plan, pad_masters, macro_masters, keep_top=None):
    if top_plan.units != slice_plan.units:
        top_plan = top_plan.scaled(slice_plan.units)
    top_entry = level_entry(top_plan, True, False)
    if keep_top:
        top_entry, held_source = held_top(keep_top, top_entry, slice_plan.design, slice_plan.units)
        source = f"{source}; the top's die, core, pads and other macros held from {held_source}"
    table = {
        "generated": "Generated by scripts/checks/frozen_floorplan.py --write. Write it anew, never edit it.",
        "source": source,
        "units": slice_plan.units,
        "pad_masters": pad_masters,
        "macro_masters": macro_masters,
        "slice": level_entry(slice_plan, False, True),
        "top": top_entry,
    }
    pathlib.Path(path).write_text(render(table) + "\n")
    print(f"{path}: {len(top_entry['pads'])} pads, {len(slice_plan.pins)} slice pins, "
          f"{len(slice_plan.macros) + len(top_entry['macros'])} macros from {source}")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def microns(values, units):
    return " ".join(f"{value / units:.3f}" for value in values)


def place_text(location, orientation, units):
    return f"({microns(location, units)}) {orientation}"


def port_text(port, units):
    shapes = "; ".join(f"{shape[0]} ({microns(shape[1:], units)})" for shape in port["shapes"])
    placement = port["placement"]
    where = place_text(placement[:2], placement[2], units) if placement else "unplaced"
    return f"{shapes or 'no shapes'} at {where}"


def compare_entries(label, frozen, current, describe):
    faults = []
    for name in sorted(set(frozen) - set(current)):
        faults.append(f"{label} {name} ({frozen[name]['master']}) is missing")
    for name in sorted(set(current) - set(frozen)):
        faults.append(f"{label} {name} ({current[name]['master']}) is new")
    for name in sorted(set(frozen) & set(current)):
        faults += describe(name, frozen[name], current[name])
    return faults


def compare_level(entry, plan, units):
    design = entry["design"]
    faults = []
    if plan.design != design:
        faults.append(f"{plan.path} holds {plan.design}, the table {design}")
    for outline in ("die", "core"):
        if getattr(plan, outline) != entry[outline]:
            faults.append(f"{design} {outline} is ({microns(getattr(plan, outline), units)}), "
                          f"was ({microns(entry[outline], units)})")

    def macro(name, old, new):
        lines = []
        if new["master"] != old["master"]:
            lines.append(f"{design} macro {name} is {new['master']}, was {old['master']}")
        if [new["location"], new["orientation"]] != [old["location"], old["orientation"]]:
            lines.append(f"{design} macro {name} moved to {place_text(new['location'], new['orientation'], units)}, "
                         f"was {place_text(old['location'], old['orientation'], units)}")
        return lines

    faults += compare_entries(f"{design} macro", entry["macros"], plan.macros, macro)

    def pad(name, old, new):
        lines = []
        if new["master"] != old["master"]:
            lines.append(f"{design} pad {name} is {new['master']}, was {old['master']}")
        if new["side"] != old["side"]:
            lines.append(f"{design} pad {name} is on the {new['side']} side, was on the {old['side']}")
        elif new["order"] != old["order"]:
            lines.append(f"{design} pad {name} is number {new['order']} along the {new['side']} side, "
                         f"was number {old['order']}")
        if [new["location"], new["orientation"]] != [old["location"], old["orientation"]]:
            lines.append(f"{design} pad {name} moved to {place_text(new['location'], new['orientation'], units)}, "
                         f"was {place_text(old['location'], old['orientation'], units)}")
        return lines

    if "pads" in entry:
        faults += compare_entries(f"{design} pad", entry["pads"], plan.pads, pad)

    if "pins" in entry:
        frozen, current = entry["pins"], plan.pins
        for name in sorted(set(frozen) - set(current)):
            faults.append(f"{design} pin {name} is missing")
        for name in sorted(set(current) - set(frozen)):
            faults.append(f"{design} pin {name} is new")
        for name in sorted(set(frozen) & set(current)):
            old, new = frozen[name], current[name]
            if old == new:
                continue
            if len(old) != len(new):
                faults.append(f"{design} pin {name} has {len(new)} ports, was {len(old)}")
                continue
            for number, (old_port, new_port) in enumerate(zip(old, new)):
                if old_port == new_port:
                    continue
                port = f" port {number + 1}" if len(old) > 1 else ""
                if old_port["shapes"] == new_port["shapes"] and old_port["placement"] and new_port["placement"]:
                    faults.append(f"{design} pin {name}{port} moved to "
                                  f"{place_text(new_port['placement'][:2], new_port['placement'][2], units)}, "
                                  f"was {place_text(old_port['placement'][:2], old_port['placement'][2], units)}")
                else:
                    faults.append(f"{design} pin {name}{port} changed: {port_text(new_port, units)}, "
                                  f"was {port_text(old_port, units)}")
    return faults


def check_table(path, slice_path, top_path, sizes):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"missing table {path}")
    try:
        table = json.loads(path.read_text())
        units = table["units"]
        pad_masters, macro_masters = table["pad_masters"], table["macro_masters"]
        levels = [("slice", table["slice"], slice_path), ("top", table["top"], top_path)]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise ValueError(f"{path}: not a frozen floorplan table ({error})")
    faults = []
    counts = {"pads": 0, "pins": 0, "macros": 0}
    for level, entry, def_path in levels:
        plan = Floorplan(def_path, sizes, pad_masters, macro_masters).scaled(units)
        if level == "slice" and plan.pads:
            faults.append(f"{plan.design} holds pads: {', '.join(sorted(plan.pads)[:5])}")
        faults += compare_level(entry, plan, units)
        for key in counts:
            counts[key] += len(entry.get(key, {}))
    return table["source"], counts, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--table", help="compare with this table")
    mode.add_argument("--write", help="write this table")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="for pad and site sizes")
    parser.add_argument("--source", help="layouts the table is written from (with --write)")
    parser.add_argument("--pad-master", default=PAD_MASTERS, help="pattern (with --write)")
    parser.add_argument("--macro-master", action="append", help="(with --write)")
    parser.add_argument("--keep-top", help="earlier table whose top is kept but for the slice places (with --write)")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        if args.write:
            if not args.source:
                raise ValueError("--write needs --source")
            masters = args.macro_master or MACRO_MASTERS
            slice_plan = Floorplan(args.slice_def, sizes, args.pad_master, masters)
            top_plan = Floorplan(args.top_def, sizes, args.pad_master, masters)
            write_table(args.write, args.source, slice_plan, top_plan, args.pad_master, masters, args.keep_top)
            return
        source, counts, faults = check_table(args.table, args.slice_def, args.top_def, sizes)
    except ValueError as error:
        sys.exit(f"FAIL: {error}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS: floorplan of {source} kept: die and core of both levels, {counts['pads']} pads, "
          f"{counts['pins']} slice pins, {counts['macros']} macros")


if __name__ == "__main__":
    main()
