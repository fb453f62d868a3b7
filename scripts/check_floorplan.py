#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed slice against its floorplan and scan targets
# ==============================================================================
"""Hold a placed slice DEF and the flow's settings to the slice floorplan and scan targets."""

import argparse
import pathlib
import re
import sys

SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
SCAN_OUTPUT_PIN = "Q"
SUPPLY_LAYER = "TopMetal1"
PIN_TOLERANCE_UM = 1.0


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(path):
    """'set NAME VALUE' lines of a flow settings file; a braced value may span lines."""
    settings = {}
    pending = None
    for line in path.read_text().splitlines():
        if pending is not None:
            name, value = pending
            value += " " + line.strip()
        else:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
        if value.count("{") > value.count("}"):
            pending = (name, value)
            continue
        pending = None
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Sizes of LEF macros and sites, by name."""
    sizes = {}
    for path in paths:
        text = path.read_text()
        for name, body in re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


class Design:
    def __init__(self, path):
        text = path.read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.units = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups()) if die else None

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site = match.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            self.rows.append({"site": site, "x": x, "y": y, "width": count_x * step_x,
                              "count_y": count_y, "step_y": step_y})

        self.components = {}
        for words in def_statements(text, "COMPONENTS"):
            if words[0] != "-":
                continue
            component = {"master": words[2], "status": None, "location": None,
                         "orientation": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    component["status"] = word
                    if word != "UNPLACED":
                        component["location"] = (int(words[index + 2]) / self.units,
                                                 int(words[index + 3]) / self.units)
                        component["orientation"] = words[index + 5]
                if word == "HALO":
                    component["halo"] = tuple(int(value) / self.units for value in words[index + 1:index + 5])
            self.components[words[1]] = component

        self.pins = {}
        for words in def_statements(text, "PINS"):
            if words[0] != "-":
                continue
            pin = {"net": None, "layers": [], "location": None, "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    pin["location"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            self.pins[words[1]] = pin

        self.nets = {}
        for words in def_statements(text, "NETS"):
            if words[0] != "-":
                continue
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = connections

        self.net_of = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Checker:
    def __init__(self, design, settings, sizes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.failures = []

    def fail(self, message):
        if message in self.failures:
            return
        self.failures.append(message)
        print(f"FAIL {message}")

    def setting(self, name, kind=str):
        if name not in self.settings:
            self.fail(f"settings: {name} is not set")
            return None
        try:
            return kind(self.settings[name])
        except ValueError:
            self.fail(f"settings: {name} = {self.settings[name]} is not a {kind.__name__}")
            return None

    def rings(self):
        pattern = self.setting("ring_master")
        if pattern is None:
            return {}
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        return {name: component for name, component in self.design.components.items()
                if regex.match(component["master"])}

    def core_box(self):
        if not self.design.rows:
            self.fail("rows: the DEF has no rows")
            return None
        boxes = [self.row_box(row) for row in self.design.rows]
        if None in boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def row_box(self, row):
        if row["site"] not in self.sizes:
            self.fail(f"rows: no LEF size for site {row['site']}")
            return None
        height = self.sizes[row["site"]][1]
        units = self.design.units
        x0, y0 = row["x"] / units, row["y"] / units
        return (x0, y0, x0 + row["width"] / units,
                y0 + (row["count_y"] - 1) * row["step_y"] / units + height)

    def check_utilization(self):
        limit = self.setting("target_utilization", float)
        core = self.core_box()
        if limit is None or core is None:
            return
        area = 0.0
        for name, component in self.design.components.items():
            master = component["master"]
            if master not in self.sizes:
                self.fail(f"utilization: no LEF size for {master} ({name})")
                return
            if re.match(r"sg13g2_(fill|decap)", master):
                continue
            width, height = self.sizes[master]
            area += width * height
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = area / core_area
        print(f"utilization {100 * utilization:.2f}% of {core_area:.0f} um2 (limit {100 * limit:.0f}%)")
        if utilization > limit:
            self.fail(f"utilization: {100 * utilization:.2f}% is over {100 * limit:.0f}%")

    def check_rings(self):
        rings = self.rings()
        if len(rings) != 2:
            self.fail(f"rings: expected two latency rings, found {len(rings)}")
            return
        expected = {"west": self.setting("west_ring_x", float), "east": self.setting("east_ring_x", float)}
        orientation = self.setting("ring_orientation")
        halo_x = self.setting("ring_halo_x", float)
        halo_y = self.setting("ring_halo_y", float)
        def_orientation = {"MX": "FS", "R0": "N", "MY": "FN", "R180": "S"}.get(orientation, orientation)
        sides = set()
        for name, ring in rings.items():
            side = "west" if "west" in name.lower() else "east" if "east" in name.lower() else None
            if side is None:
                self.fail(f"rings: cannot tell the side of {name}")
                continue
            sides.add(side)
            if ring["status"] != "FIXED":
                self.fail(f"rings: {name} is {ring['status']}, not FIXED")
            if ring["orientation"] != def_orientation:
                self.fail(f"rings: {name} orientation {ring['orientation']}, expected {def_orientation} ({orientation})")
            if ring["location"] is None or expected[side] is None or \
                    abs(ring["location"][0] - expected[side]) > 1e-3 or abs(ring["location"][1]) > 1e-3:
                self.fail(f"rings: {name} at {ring['location']}, expected ({expected[side]}, 0) flush with the south edge")
            halo = ring["halo"]
            if halo is None or halo_x is None or halo_y is None or \
                    min(halo[0], halo[2]) < halo_x - 1e-3 or min(halo[1], halo[3]) < halo_y - 1e-3:
                self.fail(f"halos: {name} has halo {halo}, expected at least {halo_x} x {halo_y} um")
            self.check_keep_out(name, ring, halo_x or 0.0, halo_y or 0.0)
        if sides != {"west", "east"}:
            self.fail(f"rings: sides {sorted(sides)}, expected one west and one east")

    def check_keep_out(self, name, ring, halo_x, halo_y):
        width, height = self.sizes.get(ring["master"], (0.0, 0.0))
        if ring["location"] is None or width == 0.0:
            return
        x0 = ring["location"][0] - halo_x
        y0 = ring["location"][1] - halo_y
        x1 = ring["location"][0] + width + halo_x
        y1 = ring["location"][1] + height + halo_y
        for row in self.design.rows:
            box = self.row_box(row)
            if box is None:
                return
            rx0, ry0, rx1, ry1 = box
            if rx0 < x1 - 1e-3 and x0 + 1e-3 < rx1 and ry0 < y1 - 1e-3 and y0 + 1e-3 < ry1:
                self.fail(f"halos: row at ({rx0}, {ry0}) enters the keep-out of {name}")
                return

    def check_pins(self):
        die = self.design.die
        rings = self.rings()
        first = self.setting("strip_first_x", float)
        pitch = self.setting("strip_pitch", float)
        count = self.setting("strip_count", int)
        if die is None or None in (first, pitch, count):
            self.fail("pins: die area or strip settings missing")
            return
        x_min, y_min, x_max, y_max = die
        gap = self.ring_gap(rings)

        def side(location):
            x, y = location
            if abs(y - y_max) < PIN_TOLERANCE_UM:
                return "north"
            if abs(y - y_min) < PIN_TOLERANCE_UM:
                return "south"
            if abs(x - x_min) < PIN_TOLERANCE_UM:
                return "west"
            if abs(x - x_max) < PIN_TOLERANCE_UM:
                return "east"
            return "inside"

        strips_seen = set()
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                if set(pin["layers"]) != {SUPPLY_LAYER}:
                    self.fail(f"pins: supply pin {name} on {sorted(set(pin['layers']))}, expected {SUPPLY_LAYER} only")
                continue
            if pin["location"] is None:
                self.fail(f"pins: {name} is not placed")
                continue
            where = side(pin["location"])
            strip = re.match(r"hit_(high|low)\[(\d+)\]$", name)
            if strip:
                index = int(strip.group(2))
                centre = first + index * pitch
                strips_seen.add(name)
                if where != "north":
                    self.fail(f"pins: {name} on the {where} side, expected north")
                elif abs(pin["location"][0] - centre) > PIN_TOLERANCE_UM:
                    self.fail(f"pins: {name} at x = {pin['location'][0]}, expected within "
                              f"{PIN_TOLERANCE_UM} um of {centre}")
            elif name.startswith("afe_"):
                if where != "north":
                    self.fail(f"pins: {name} on the {where} side, expected north")
            elif re.match(r"(nbr|edge)_west_", name):
                if where != "west":
                    self.fail(f"pins: {name} on the {where} side, expected west")
            elif re.match(r"(nbr|edge)_east_", name):
                if where != "east":
                    self.fail(f"pins: {name} on the {where} side, expected east")
            else:
                if where != "south":
                    self.fail(f"pins: {name} on the {where} side, expected south")
                elif gap and not gap[0] <= pin["location"][0] <= gap[1]:
                    self.fail(f"pins: {name} at x = {pin['location'][0]}, outside the gap {gap} between the rings")
        missing = [f"hit_{kind}[{index}]" for kind in ("high", "low") for index in range(count)
                   if f"hit_{kind}[{index}]" not in strips_seen]
        if missing:
            self.fail(f"pins: {len(missing)} strip pins are missing, such as {missing[0]}")

    def ring_gap(self, rings):
        boxes = []
        for ring in rings.values():
            if ring["location"] and ring["master"] in self.sizes:
                boxes.append((ring["location"][0], ring["location"][0] + self.sizes[ring["master"]][0]))
        if len(boxes) != 2:
            return None
        boxes.sort()
        return (boxes[0][1], boxes[1][0])

    def check_scan(self):
        swap = self.setting("scan_swap")
        if swap is None:
            return
        words = swap.split()
        plain = set(words[0::2])
        scan = set(words[1::2])
        design = self.design
        flops = {name for name, component in design.components.items() if component["master"] in scan}
        leftover = sorted(name for name, component in design.components.items() if component["master"] in plain)
        if leftover:
            self.fail(f"scan: {len(leftover)} flops were not swapped, such as {leftover[0]}")
        if not flops:
            self.fail("scan: the design holds no scan flops")
            return

        chain = []
        seen = set()
        net = design.pins.get("scan_in", {}).get("net")
        if net is None:
            self.fail("scan: no scan_in port")
            return
        while True:
            loads = self.scan_loads(net)
            if "scan_out" in loads:
                break
            flop_loads = [load for load in loads if load in flops]
            if len(flop_loads) != 1:
                self.fail(f"scan: net {net} after {len(chain)} flops feeds {len(flop_loads)} scan inputs, expected one")
                return
            flop = flop_loads[0]
            if flop in seen:
                self.fail(f"scan: the chain loops at {flop}")
                return
            seen.add(flop)
            chain.append(flop)
            net = design.net_of.get((flop, SCAN_OUTPUT_PIN))
            if net is None:
                self.fail(f"scan: {flop}/{SCAN_OUTPUT_PIN} drives nothing")
                return
        print(f"scan chain scan_in -> scan_out through {len(chain)} of {len(flops)} scan flops")
        if len(chain) != len(flops):
            missing = sorted(flops - seen)
            self.fail(f"scan: {len(missing)} scan flops are not in the chain, such as {missing[0]}")
        never_last = self.settings.get("scan_never_last", "").split()
        if chain and any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), chain[-1]) for pattern in never_last):
            self.fail(f"scan: the chain ends on {chain[-1]}, a first synchronizer stage")

        enabled = self.buffered_loads(design.pins.get("scan_en", {}).get("net"), SCAN_ENABLE_PIN)
        unreached = flops - enabled
        if unreached:
            self.fail(f"scan: {len(unreached)} scan flops have no scan_en on {SCAN_ENABLE_PIN}, "
                      f"such as {sorted(unreached)[0]}")
        fanout = len([1 for instance, pin in design.nets.get(design.pins.get("scan_en", {}).get("net"), [])
                      if instance != "PIN"])
        if fanout > 8:
            self.fail(f"scan: scan_en drives {fanout} pins with no buffer tree")

    def follow(self, net, target_pin):
        """Instances whose target pin the net reaches through buffers and inverters, with the inversion count."""
        reached = {}
        pending = [(net, 0)] if net else []
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if pin == target_pin:
                        reached[pin] = inversions
                    continue
                master = self.design.components.get(instance, {}).get("master", "")
                if pin == target_pin:
                    reached[instance] = inversions
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    following = self.design.net_of.get((instance, "X"))
                    if following:
                        pending.append((following, inversions))
                elif pin == "A" and re.match(r"sg13g2_inv_", master):
                    following = self.design.net_of.get((instance, "Y"))
                    if following:
                        pending.append((following, inversions + 1))
        return reached

    def scan_loads(self, net):
        loads = set(self.follow(net, SCAN_DATA_PIN))
        if "scan_out" in self.follow(net, "scan_out"):
            loads.add("scan_out")
        return loads

    def buffered_loads(self, net, target_pin):
        return {instance for instance, inversions in self.follow(net, target_pin).items() if inversions % 2 == 0}

    def check_layers(self):
        low = self.setting("min_routing_layer")
        high = self.setting("max_routing_layer")
        grid = self.setting("grid_pin_layer")
        if (low, high) != ("Metal1", "Metal5"):
            self.fail(f"layers: signal routing {low} to {high}, expected Metal1 to Metal5")
        if grid != SUPPLY_LAYER:
            self.fail(f"layers: supply pins on {grid}, expected {SUPPLY_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--settings", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path)
    args = parser.parse_args()

    for path in [args.def_file, args.settings, *args.lef]:
        if not path.is_file():
            sys.exit(f"FAIL missing input {path}")

    checker = Checker(Design(args.def_file), read_settings(args.settings), read_lef_sizes(args.lef))
    checker.check_utilization()
    checker.check_rings()
    checker.check_pins()
    checker.check_scan()
    checker.check_layers()
    if checker.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(checker.failures)} failures")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
