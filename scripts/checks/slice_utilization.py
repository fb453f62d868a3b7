#!/usr/bin/env python3
# ==============================================================================
# slice_utilization.py : slice utilization and channels between slices
# ==============================================================================
"""Hold the final slice and chip DEFs to the slice size targets.

Utilization is the area of the standard cells and SRAMs over the slice's own
area (its die), fill and decap cells left out. The floorplan targets 52%, and
the routed slice must land within half a point of it either way. The channels are the gaps
between the four slice instances of the chip, side by side in x.
"""

import argparse
import pathlib
import re
import sys


def read_lef_macros(paths):
    """Size and class of every LEF macro, by name."""
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size:
                macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split() if kind else [])
    return macros


class Def:
    def __init__(self, path):
        path = pathlib.Path(path)
        if not path.is_file():
            raise ValueError(f"missing DEF {path}")
        text = path.read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
        if not (units and die and section):
            raise ValueError(f"{path}: no units, die area or components")
        self.path = path
        self.units = float(units.group(1))
        x0, y0, x1, y1 = (int(value) / self.units for value in die.groups())
        self.die = (x0, y0, x1, y1)
        self.components = []
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
                    location = (x, y, words[index + 5])
            self.components.append((words[1], words[2], location))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def utilization(design, macros, target, tolerance, ceiling):
    missing = sorted({master for _, master, _ in design.components if master not in macros})
    if missing:
        raise ValueError(f"{design.path}: no LEF for {', '.join(missing[:5])}")
    cell_area = macro_area = 0.0
    unplaced = 0
    for _, master, location in design.components:
        width, height, kind = macros[master]
        if kind[:2] == ["CORE", "SPACER"]:
            continue
        unplaced += location is None
        if kind and kind[0] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    x0, y0, x1, y1 = design.die
    area = (x1 - x0) * (y1 - y0)
    percent = 100.0 * (cell_area + macro_area) / area
    print(f"slice area            {area:12.0f} um2 ({x1 - x0:.2f} x {y1 - y0:.2f} um)")
    print(f"standard cell area    {cell_area:12.0f} um2")
    print(f"SRAM area             {macro_area:12.0f} um2")
    low, high = target - tolerance, min(target + tolerance, ceiling)
    print(f"utilization           {percent:12.2f} %   target {low:.2f} to {high:.2f} %")
    faults = []
    if unplaced:
        faults.append(f"{unplaced} slice cells are not placed")
    if round(percent, 2) > high:
        faults.append(f"slice utilization {percent:.2f}% is over {high:.2f}%")
    if round(percent, 2) < low:
        faults.append(f"slice utilization {percent:.2f}% is under {low:.2f}%")
    return faults


def channels(chip, slice_design, master, count, limit):
    x0, y0, x1, y1 = slice_design.die
    width, height = x1 - x0, y1 - y0
    slices = sorted((location, name) for name, cell, location in chip.components if cell == master and location)
    unplaced = [name for name, cell, location in chip.components if cell == master and not location]
    faults = [f"slice {name} is not placed" for name in unplaced]
    if len(slices) != count:
        return faults + [f"{chip.path}: {len(slices)} placed instances of {master}, expected {count}"]
    boxes = []
    for (x, y, orientation), name in slices:
        span_x, span_y = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + span_x, y + span_y))
    print(f"{'Channel':<24} {'Width um':>9}")
    for left, right in zip(boxes, boxes[1:]):
        gap = right[1] - left[3]
        label = f"{left[0]} to {right[0]}"
        print(f"{label:<24} {gap:9.2f}")
        if gap <= 0:
            faults.append(f"{label}: the slices overlap or abut ({gap:.2f} um)")
        elif gap >= limit:
            faults.append(f"{label}: channel of {gap:.2f} um, not under {limit:g} um")
        if min(left[4], right[4]) <= max(left[2], right[2]):
            faults.append(f"{label}: the slices are not side by side")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--chip-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slice-master", default="nagara_slice")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--utilization-target", type=float, default=52.0, help="percent")
    parser.add_argument("--utilization-tolerance", type=float, default=0.5, help="percent either side")
    parser.add_argument("--utilization-max", type=float, default=100.0, help="percent, a tighter ceiling")
    parser.add_argument("--channel-limit", type=float, default=40.0, help="um")
    args = parser.parse_args()

    try:
        for path in args.lef:
            if not pathlib.Path(path).is_file():
                raise ValueError(f"missing LEF {path}")
        macros = read_lef_macros(args.lef)
        slice_design = Def(args.slice_def)
        chip = Def(args.chip_def)
        faults = utilization(slice_design, macros, args.utilization_target, args.utilization_tolerance,
                             args.utilization_max)
        faults += channels(chip, slice_design, args.slice_master, args.slices, args.channel_limit)
    except ValueError as error:
        sys.exit(f"FAIL: {error}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("PASS: slice utilization and channels within the targets")


if __name__ == "__main__":
    main()
