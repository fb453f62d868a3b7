#!/usr/bin/env python3
# ==============================================================================
# spare_cells.py : spare cell reach, ties and scan chains
# ==============================================================================
"""Hold the spare cell groups of one routed level to the ECO rules."""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

# Slot of a spare instance (spare_GG_SLOT) and its master
SLOTS = {
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "nor2_1": "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_1",
    "delay": "sg13g2_dlygate4sd3_1",
    "tiehi": "sg13g2_tiehi",
    "tielo_0": "sg13g2_tielo",
    "tielo_1": "sg13g2_tielo",
    "flop_0": "sg13g2_sdfrbpq_1",
    "flop_1": "sg13g2_sdfrbpq_1",
}

# Spare kinds in report order
KINDS = {
    "sg13g2_inv_1": "inv",
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_a21oi_1": "a21oi",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_buf_1": "buf",
    "sg13g2_dlygate4sd3_1": "delay",
    "sg13g2_tiehi": "tiehi",
    "sg13g2_tielo": "tielo",
    "sg13g2_sdfrbpq_1": "flop",
}
GATES = {"inv", "nand2", "nor2", "a21oi", "mux2", "buf", "delay"}
FLOP_TIES = {"D": "tielo"}
TIE_OUTPUTS = {"tiehi": "L_HI", "tielo": "L_LO"}

SPARE_NAME = re.compile(r"spare_(\d\d)_(\w+)$")
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
LATCHES = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
INPUT_PADS = {"sg13g2_IOPadIn"}

WALK_LIMIT = 100000
LISTED_CELLS = 20


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = self.height = None
        self.kind = []
        self.directions = {}
        self.supplies = set()

    def signal_pins(self, direction):
        return [pin for pin, value in self.directions.items() if value == direction and pin not in self.supplies]


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise ValueError(f"missing LEF {path}")
        macro = pin = None
        in_obstruction = False
        for line in path.read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros[words[1]] = Macro(words[1])
                pin, in_obstruction = None, False
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:2] == [macro.name] and pin is None:
                macro = None
            elif words[0] == "PIN":
                pin = words[1]
                macro.directions.setdefault(pin, "INPUT")
            elif words[0] == "OBS":
                in_obstruction = True
            elif pin is not None:
                if words[0] == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    macro.supplies.add(pin)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
            elif in_obstruction:
                if words[0] == "END" and len(words) == 1:
                    in_obstruction = False
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS":
                macro.kind = words[1:words.index(";")] if ";" in words else words[1:]
    return macros


def is_standard_cell(macro):
    return macro.kind[:1] == ["CORE"] and macro.kind[1:2] not in (["SPACER"], ["WELLTAP"])


def is_antenna(macro):
    return macro.kind[:2] == ["CORE", "ANTENNACELL"]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
STATEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
NET_START = re.compile(r"^\s*-\s+(\S+)((?:\s*\([^()]*\))*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^()]*\)")
PORT_STATEMENT = re.compile(r"^\s*-\s+(\S+)([^;]*);", re.M)


def section_text(text, name, path, required=True):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        if required:
            raise ValueError(f"{path}: no {name} section")
        return ""
    return text[start.end():end]


class Layout:
    def __init__(self, path):
        path = pathlib.Path(path)
        if not path.is_file():
            raise ValueError(f"missing DEF {path}")
        text = path.read_text()
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not (design and units):
            raise ValueError(f"{path}: no design name or units")
        self.path = path
        self.design = design.group(1)
        scale = float(units.group(1))

        self.components = {}
        for name, master, tail in STATEMENT.findall(section_text(text, "COMPONENTS", path)):
            location = PLACEMENT.search(tail)
            if location:
                location = (int(location.group(1)) / scale, int(location.group(2)) / scale, location.group(3))
            self.components[name] = (master, location)

        self.ports = {}
        pins = section_text(text, "PINS", path, False)
        for name, tail in PORT_STATEMENT.findall(pins):
            location = PLACEMENT.search(tail)
            if location:
                self.ports[name] = (int(location.group(1)) / scale, int(location.group(2)) / scale)

        # Special nets count too, because the top's ports reach their pads there.
        self.nets = collections.defaultdict(list)
        self.signal_nets = set()
        self.pin_net = {}
        for name, required in (("NETS", True), ("SPECIALNETS", False)):
            for net, connections in NET_START.findall(section_text(text, name, path, required)):
                for owner, pin in CONNECTION.findall(connections):
                    if owner == "*":
                        continue
                    if owner != "PIN" and owner not in self.components:
                        raise ValueError(f"{path}: net {net} joins unknown instance {owner}")
                    self.nets[net].append((owner, pin))
                    self.pin_net[(owner, pin)] = net
                    if name == "NETS":
                        self.signal_nets.add(net)


# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
class Spares:
    def __init__(self, layout, macros, used):
        self.layout = layout
        self.macros = macros
        self.groups = collections.defaultdict(dict)
        self.faults = []
        for name, (master, location) in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in SLOTS:
                self.faults.append(f"{name} ({master}) does not follow the spare naming")
                continue
            if master != SLOTS[match.group(2)]:
                self.faults.append(f"{name} is {master}, not {SLOTS[match.group(2)]}")
                continue
            if location is None:
                self.faults.append(f"{name} is not placed")
                continue
            self.groups[match.group(1)][match.group(2)] = name
        self.used = set(used)
        for name in sorted(self.used - set(self.instances())):
            self.faults.append(f"--used {name} is no spare instance here")

    def instances(self):
        return [name for slots in self.groups.values() for name in slots.values()]

    def kind(self, name):
        return KINDS[self.layout.components[name][0]]

    def centre(self, name):
        return self.centre_of(name)

    def centre_of(self, name):
        master, (x, y, orientation) = self.layout.components[name]
        macro = self.macros[master]
        width, height = (macro.height, macro.width) if orientation in ("E", "W", "FE", "FW") else (macro.width, macro.height)
        return x + width / 2, y + height / 2

    def loads(self, name, pin):
        net = self.layout.pin_net.get((name, pin))
        if net is None:
            return []
        loads = []
        for owner, other in self.layout.nets[net]:
            if (owner, other) == (name, pin):
                continue
            # Antenna diodes added by the router are no load.
            if owner != "PIN" and is_antenna(self.macros[self.layout.components[owner][0]]):
                continue
            loads.append("PIN " + other if owner == "PIN" else f"{owner}/{other}")
        return loads

    def tie_driven(self, net):
        """True if a tie cell drives the net."""
        for owner, pin in self.layout.nets.get(net, []):
            if owner != "PIN" and self.layout.components[owner][0] in ("sg13g2_tiehi", "sg13g2_tielo"):
                return True
        return False

    def available(self, name):
        """A spare is free unless listed as used or, for a gate, loaded."""
        if name in self.used:
            return False
        macro = self.macros[self.layout.components[name][0]]
        return not (self.kind(name) in GATES and any(self.loads(name, pin) for pin in macro.signal_pins("OUTPUT")))


def check_reach(spares, reach, listed, changed=False):
    layout, macros = spares.layout, spares.macros
    centres = {}
    kinds = {}
    for group, slots in sorted(spares.groups.items()):
        points = [spares.centre(name) for name in slots.values()]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        kinds[group] = {spares.kind(name) for name in slots.values() if spares.available(name)}

    cells = []
    faults = []
    for name, (master, location) in layout.components.items():
        if not is_standard_cell(macros[master]):
            continue
        if location is None:
            faults.append(f"cell {name} is not placed")
            continue
        cells.append((name, location[0] + macros[master].width / 2, location[1] + macros[master].height / 2))

    # Nearest group per cell, once for each distinct set of groups
    holders = {kind: tuple(group for group in centres if kind in kinds[group]) for kind in KINDS.values()}
    nearest = {}
    for groups in set(holders.values()):
        points = [centres[group] for group in groups]
        nearest[groups] = [min((abs(x - gx) + abs(y - gy) for gx, gy in points), default=float("inf"))
                           for _, x, y in cells]
    worst = {}
    for kind, groups in holders.items():
        distances = nearest[groups]
        index = max(range(len(cells)), key=distances.__getitem__, default=None)
        worst[kind] = (len(groups), 0.0, "-") if index is None else (len(groups), distances[index], cells[index][0])

    # On a changed chip a spare that the change took leaves the cells around
    # it short of its kind; reach lost only that way is counted, not failed.
    spent_centres = {}
    if changed:
        for group, slots in spares.groups.items():
            for name in slots.values():
                if name in spares.used:
                    spent_centres.setdefault(spares.kind(name), []).append(centres[group])
    uncovered = []
    spent = {}
    for index, (name, x, y) in enumerate(cells):
        far = [kind for kind, groups in holders.items() if nearest[groups][index] > reach]
        lost = [kind for kind in far
                if any(abs(x - sx) + abs(y - sy) <= reach for sx, sy in spent_centres.get(kind, []))]
        for kind in lost:
            spent[kind] = spent.get(kind, 0) + 1
        far = [kind for kind in far if kind not in lost]
        if far:
            uncovered.append((name, x, y, far))
    for kind, count in sorted(spent.items()):
        print(f"  reach spent by the change: {count} of {len(cells)} cells have no free spare {kind} "
              f"within {reach:g} um, all within reach of the {kind} that the change took")
    for name, x, y, far in uncovered[:listed]:
        faults.append(f"cell {name} at ({x:.1f}, {y:.1f}) has no spare {' '.join(far)} "
                      f"within {reach:g} um")
    if uncovered:
        faults.append(f"{len(uncovered)} of {len(cells)} cells lack a spare within {reach:g} um "
                      f"({min(listed, len(uncovered))} listed)")
    return worst, faults


def net_reach(spares, reach, listed):
    """Nets that no free spare buffer reaches, as the ECO stage measures a splice:
    the farthest of the net's cell centres and ports from the buffer's centre."""
    layout, macros = spares.layout, spares.macros
    buffers = [spares.centre(name) for name in spares.instances()
               if spares.kind(name) == "buf" and spares.available(name)]
    beyond = []
    counted = 0
    for net in sorted(layout.signal_nets):
        places = []
        for owner, pin in layout.nets[net]:
            if owner == "PIN":
                if pin in layout.ports:
                    places.append(layout.ports[pin])
                continue
            master, location = layout.components[owner]
            if location is not None:
                places.append(spares.centre_of(owner))
        if len(places) < 2:
            continue
        counted += 1
        distance = min((max(abs(x - bx) + abs(y - by) for x, y in places) for bx, by in buffers),
                       default=float("inf"))
        if distance > reach:
            beyond.append((distance, net))
    beyond.sort(reverse=True)
    print(f"  nets beyond {reach:g} um of every free spare buffer: {len(beyond)} of {counted}")
    for distance, net in beyond[:min(listed, 5)]:
        print(f"    {net:<40} {distance:>9.1f} um")
    return len(beyond), counted


def check_ties(spares):
    layout, macros = spares.layout, spares.macros
    faults = []
    for group, slots in sorted(spares.groups.items()):
        ties = {}
        for name in slots.values():
            kind = spares.kind(name)
            if kind in TIE_OUTPUTS:
                net = layout.pin_net.get((name, TIE_OUTPUTS[kind]))
                if net is not None:
                    ties[net] = kind
        for name in sorted(slots.values()):
            kind = spares.kind(name)
            if name in spares.used:
                continue
            if kind in GATES:
                pins = {pin: None for pin in macros[layout.components[name][0]].signal_pins("INPUT")}
            elif kind == "flop":
                pins = FLOP_TIES
            else:
                continue
            for pin, level in pins.items():
                net = layout.pin_net.get((name, pin))
                tie = ties.get(net)
                if net is None:
                    faults.append(f"{name}/{pin} is unconnected, not tied by group {group}")
                elif tie is None or (level and tie != level):
                    wanted = f"a {level} of group {group}" if level else f"a tie cell of group {group}"
                    faults.append(f"{name}/{pin} is on net {net}, not tied by {wanted}")
            # A spare flop takes the reset of the logic beside it.
            if kind == "flop":
                net = layout.pin_net.get((name, "RESET_B"))
                if net is None:
                    faults.append(f"{name}/RESET_B is unconnected, not on a reset")
                elif spares.tie_driven(net):
                    faults.append(f"{name}/RESET_B is on tie net {net}, not on a reset")
    return faults


def check_outputs(spares):
    faults = []
    for name in sorted(spares.instances()):
        if name in spares.used or spares.kind(name) not in GATES:
            continue
        macro = spares.macros[spares.layout.components[name][0]]
        for pin in macro.signal_pins("OUTPUT"):
            loads = spares.loads(name, pin)
            if loads:
                shown = ", ".join(loads[:3]) + (" ..." if len(loads) > 3 else "")
                faults.append(f"{name}/{pin} drives {len(loads)} load(s): {shown}")
    return faults


# ------------------------------------------------------------------------------
# Scan chains and clocks
# ------------------------------------------------------------------------------
def trace(layout, macros, instance, pin, step):
    """Follow a pin back through its drivers to a port, or say where it ends."""
    seen = set()
    for _ in range(WALK_LIMIT):
        net = layout.pin_net.get((instance, pin))
        if net is None:
            return None, f"{instance}/{pin} is unconnected"
        connections = layout.nets[net]
        drivers = [(owner, other) for owner, other in connections
                   if owner != "PIN" and macros[layout.components[owner][0]].directions.get(other) == "OUTPUT"]
        ports = [other for owner, other in connections if owner == "PIN"]
        if not drivers:
            if len(ports) == 1:
                return ports[0], None
            return None, f"net {net} has no driver"
        if len(drivers) > 1:
            return None, f"net {net} has {len(drivers)} drivers"
        owner, other = drivers[0]
        master = layout.components[owner][0]
        following = step(master, macros[master], other)
        if following is None:
            return None, f"ends at {owner}/{other} ({master})"
        if (owner, following) in seen:
            return None, f"loops at {owner}/{following}"
        seen.add((owner, following))
        instance, pin = owner, following
    return None, f"passes over {WALK_LIMIT} cells"


def through_buffer(master, macro, pin):
    if master in INPUT_PADS and pin == "p2c":
        return "pad"
    inputs = macro.signal_pins("INPUT")
    if BUFFERS.match(master) and len(inputs) == 1:
        return inputs[0]
    return None


# A chain is followed back through the scan flops before the spare (Q to
# SCD) and any lock-up latch, so that the walk ends at the chain's input.
def through_chain(master, macro, pin):
    if "SCD" in macro.directions and pin in ("Q", "Q_N"):
        return "SCD"
    if LATCHES.match(master) and pin in ("Q", "Q_N"):
        return "D"
    return through_buffer(master, macro, pin)


def through_clock(master, macro, pin):
    if CLOCK_GATES.match(master) and pin == "GCLK":
        return "CLK"
    return through_buffer(master, macro, pin)


def check_chains(spares, chains, expected_flops, scan_enable):
    layout, macros = spares.layout, spares.macros
    faults = []
    clocked = collections.Counter()
    for name in sorted(spares.instances()):
        if spares.kind(name) != "flop":
            continue
        port, end = trace(layout, macros, name, "SCD", through_chain)
        clock, clock_end = trace(layout, macros, name, "CLK", through_clock)
        enable, enable_end = trace(layout, macros, name, "SCE", through_buffer)
        if clock is None:
            faults.append(f"{name}/CLK reaches no clock port: {clock_end}")
        else:
            clocked[clock] += 1
        if port is None:
            faults.append(f"{name}/SCD reaches no scan input: {end}")
        elif port not in chains:
            faults.append(f"{name} is on chain {port}, which has no clock given (--chain)")
        elif clock is not None and chains[port] != clock:
            faults.append(f"{name} is clocked by {clock} but sits on chain {port} of {chains[port]}")
        if enable != scan_enable:
            faults.append(f"{name}/SCE is not on the {scan_enable} tree: {enable_end or 'reaches ' + enable}")
        if not spares.loads(name, "Q"):
            faults.append(f"{name}/Q drives nothing, so the flop is off its chain")

    for clock, count in sorted(expected_flops.items()):
        if clocked[clock] != count:
            faults.append(f"{clocked[clock]} spare flops on {clock}, expected {count}")
    return clocked, faults


# ------------------------------------------------------------------------------
# Groups at named units
# ------------------------------------------------------------------------------
def check_anchors(spares, anchors, distance):
    """Each named unit has a group at the centre of its cells."""
    layout, macros = spares.layout, spares.macros
    centres = {}
    for group, slots in spares.groups.items():
        points = [spares.centre(name) for name in slots.values()]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    faults = []
    for pattern in anchors:
        points = [spares.centre(name) for name, (master, location) in layout.components.items()
                  if location is not None and is_standard_cell(macros[master])
                  and not name.startswith("spare_") and fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
        if not points:
            faults.append(f"no placed cell matches {pattern}")
            continue
        x = sum(px for px, _ in points) / len(points)
        y = sum(py for _, py in points) / len(points)
        group, (gx, gy) = min(centres.items(), key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))
        away = abs(gx - x) + abs(gy - y)
        print(f"  {pattern}: {len(points)} cells centred at ({x:.1f}, {y:.1f}), nearest group {group} at {away:.1f} um")
        if away > distance:
            faults.append(f"no spare group within {distance:g} um of the {len(points)} cells of {pattern} "
                          f"centred at ({x:.1f}, {y:.1f}); the nearest, group {group}, is {away:.1f} um away")
    return faults


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(spares, worst, clocked):
    layout, macros = spares.layout, spares.macros
    names = spares.instances()
    area = sum(macros[layout.components[name][0]].width * macros[layout.components[name][0]].height for name in names)
    print(f"{layout.design}: {len(spares.groups)} spare groups, {len(names)} spare cells, {area:.1f} um2")
    for group, slots in sorted(spares.groups.items()):
        missing = [slot for slot in SLOTS if slot not in slots]
        if missing:
            print(f"  group {group} lacks {' '.join(missing)}")
    print(f"  {'Kind':<7} {'Groups':>6} {'Worst um':>9}  Cell")
    for kind, (groups, distance, cell) in worst.items():
        print(f"  {kind:<7} {groups:>6} {distance:>9.1f}  {cell}")
    print(f"  {'Clock':<12} {'Spare flops':>11}")
    for clock, count in sorted(clocked.items()):
        print(f"  {clock:<12} {count:>11}")


def pairs(values, option, number):
    result = {}
    for value in values:
        key, separator, target = value.rpartition("=")
        if not separator or not key or not target:
            raise ValueError(f"{option} {value}: expected NAME=VALUE")
        result[key] = int(target) if number else target
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reach", type=float, default=260.0, help="um, Manhattan")
    parser.add_argument("--chain", action="append", default=[], help="SCAN_PORT=CLOCK_PORT")
    parser.add_argument("--expect-flops", action="append", default=[], help="CLOCK_PORT=COUNT")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--used", action="append", default=[], help="spare taken by an ECO")
    parser.add_argument("--changed", action="store_true",
                        help="the layout carries a change: reach lost around its used spares is counted, not failed")
    parser.add_argument("--listed", type=int, default=LISTED_CELLS, help="uncovered cells to list")
    parser.add_argument("--anchor", action="append", default=[], help="cell name pattern of a unit with a group of its own")
    parser.add_argument("--anchor-distance", type=float, help="um, Manhattan, unit centre to group centre; half the reach")
    args = parser.parse_args()

    try:
        chains = pairs(args.chain, "--chain", False)
        expected_flops = pairs(args.expect_flops, "--expect-flops", True)
        macros = read_lef_macros(args.lef)
        layout = Layout(args.def_path)
        unknown = sorted({master for master, _ in layout.components.values() if master not in macros})
        if unknown:
            raise ValueError(f"{layout.path}: no LEF for {', '.join(unknown[:5])}")
        spares = Spares(layout, macros, args.used)
        faults = list(spares.faults)
        if spares.groups:
            worst, reach_faults = check_reach(spares, args.reach, args.listed, args.changed)
            faults += check_ties(spares) + check_outputs(spares) + reach_faults
            clocked, chain_faults = check_chains(spares, chains, expected_flops, args.scan_enable)
            faults += chain_faults
            report(spares, worst, clocked)
            net_reach(spares, args.reach, args.listed)
            faults += check_anchors(spares, args.anchor, args.anchor_distance or args.reach / 2)
        else:
            faults.append("no spare cell groups (no spare_GG_SLOT instances)")
    except ValueError as error:
        sys.exit(f"FAIL: {error}")
    for fault in faults:
        print(f"FAIL: {layout.design}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS: {layout.design} spare groups reach every cell, are tied and sit on their clocks' chains")


if __name__ == "__main__":
    main()
