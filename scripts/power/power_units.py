# ==============================================================================
# power_units.py : chip power by kind and by unit
# ==============================================================================
"""Power of each instance by kind, and the unit that each instance belongs to.

A register's clock pin loads the net of its clock driver, whose switching
power is the driver's, so the pin takes its share of that power by its share
of the net's capacitance.
"""

import collections
import csv
import json
import pathlib
import re

KINDS = ["sram", "clock_tree", "clock_pins", "register_data", "combinational", "front_ends", "pads"]
KIND_TEXT = {
    "sram": "SRAM accesses",
    "clock_tree": "clock tree cells and wires",
    "clock_pins": "register clock pins",
    "register_data": "register internal and data",
    "combinational": "combinational logic",
    "front_ends": "front-end pins",
    "pads": "pads, core supply",
}
TOLERANCE = 0.005


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_json_list(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Fault(f"missing input {path}")
    try:
        return {plain(entry["name"]): entry for entry in json.loads(path.read_text())}
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Fault(f"unreadable power report {path}: {error}")


def read_clock_pins(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Fault(f"missing input {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"register", "driver", "pin_capacitance", "net_capacitance"}:
        raise Fault(f"{path} has no clock pin table")
    return rows


# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------
def kind_split(folder, groups, full, core):
    """Core supply power of each instance by kind, and the pads' I/O supply share."""
    folder = pathlib.Path(folder)
    clock_only = read_json_list(folder / "register_clock.json")
    moved = collections.defaultdict(float)
    pin_share = collections.defaultdict(float)
    for row in read_clock_pins(folder / "clock_pins.tsv"):
        register, driver = plain(row["register"]), plain(row["driver"])
        if driver == "-":
            raise Fault(f"the clock pin of {register} has no driving cell")
        if driver not in full:
            raise Fault(f"clock driver {driver} of {register} has no power")
        net = float(row["net_capacitance"])
        if net <= 0:
            raise Fault(f"the clock net of {register} has no capacitance")
        share = full[driver]["switching"] * float(row["pin_capacitance"]) / net
        moved[driver] += share
        pin_share[register] += share

    split, io = {}, {}
    for name, row in groups.items():
        if row["domain"] == "analog":
            continue
        power = full[name]["total"]
        parts = collections.defaultdict(float)
        if row["kind"] == "pad":
            parts["pads"] = core[name]["total"]
            io[name] = power - core[name]["total"]
        elif row["kind"] == "macro":
            parts["sram" if row["cell"].startswith("RM_") else "front_ends"] = power
        elif row["kind"] == "register":
            if name not in clock_only:
                raise Fault(f"register {name} has no power with its clock alone")
            clock_internal = clock_only[name]["internal"]
            if clock_internal > full[name]["internal"] * (1 + TOLERANCE) + 1e-12:
                raise Fault(f"register {name} draws more with its data still than moving")
            parts["clock_pins"] = clock_internal + pin_share[name]
            parts["register_data"] = power - clock_internal
        elif row["kind"] == "clock":
            parts["clock_tree"] = power
        else:
            parts["combinational"] = power
        if moved[name]:
            source = next(iter(parts))
            parts[source] -= moved[name]
            if parts[source] < -1e-12:
                raise Fault(f"{name} passes on more clock pin switching than it draws")
        split[name] = dict(parts)
    return split, io


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}\n]*);?|/\*.*?\*/', re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w\\$\[\]\.]+)\s*;", re.M)


def pin_directions(liberty_files):
    found = {}
    for path in liberty_files:
        stack = []
        for match in GROUP.finditer(pathlib.Path(path).read_text()):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
            elif match.group(0) == "}":
                if stack:
                    stack.pop()
            elif match.group(3) == "direction" and len(stack) >= 2 and stack[-1][0] in ("pin", "bus") \
                    and stack[-2][0] == "cell":
                found[(stack[-2][1], stack[-1][1])] = match.group(4).strip().strip('"')
    return found


# Cells of metal alone, with no timing view and no power
METAL_ONLY = {"bondpad_70x70"}


class Netlist:
    """Instances of one flat module, with the nets on each pin."""

    def __init__(self, path, directions):
        text = pathlib.Path(path).read_text()
        self.ports = {plain(name): kind for kind, name in PORT.findall(text)}
        self.cells = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "endmodule") or cell in METAL_ONLY:
                continue
            name = plain(name).strip()
            self.cells[name] = cell
            for pin, nets in CONNECTION.findall(body):
                direction = directions.get((cell, pin))
                if direction is None:
                    raise Fault(f"{path}: no direction for pin {pin} of {cell}")
                for net in re.split(r"\s*,\s*", nets.strip("{} \n")):
                    net = plain(net).strip()
                    if not net or "'" in net:
                        continue
                    if direction == "output":
                        self.outputs[name].append(net)
                        self.drivers[net] = name
                    else:
                        self.inputs[name].append(net)
                        self.loads[net].append(name)
        if not self.cells:
            raise Fault(f"{path} holds no instances")


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def attribute(netlist, named, clock_cells):
    """Unit shares of every instance: {instance: {unit: fraction}}."""
    units = {name: {unit: 1.0} for name, unit in named.items()}

    # Logic: the nearest named instance that it feeds, else the nearest that feeds it
    for direction in ("forward", "backward"):
        frontier = [name for name in named]
        seen = set(units)
        while frontier:
            following = []
            for name in frontier:
                unit = next(iter(units[name]))
                if direction == "forward":
                    neighbours = [netlist.drivers[net] for net in netlist.inputs[name] if net in netlist.drivers]
                else:
                    neighbours = [load for net in netlist.outputs[name] for load in netlist.loads[net]]
                for other in neighbours:
                    if other in seen or other in clock_cells:
                        continue
                    seen.add(other)
                    units[other] = {unit: 1.0}
                    following.append(other)
            frontier = following

    # Clock tree: shared by the units of the pins that it reaches
    reach = {}

    def sinks(name):
        if name in reach:
            return reach[name]
        reach[name] = collections.Counter()
        counted = collections.Counter()
        for net in netlist.outputs[name]:
            for load in netlist.loads[net]:
                if load in clock_cells:
                    counted.update(sinks(load))
                elif load in units:
                    for unit, fraction in units[load].items():
                        counted[unit] += fraction
        reach[name] = counted
        return counted

    for name in clock_cells:
        counted = sinks(name)
        total = sum(counted.values())
        if total:
            units[name] = {unit: count / total for unit, count in counted.items()}

    # A clock cell that reaches no clock pin, such as the buffer of a clock
    # that leaves the block, goes with the cell that drives it.
    pending = [name for name in clock_cells if name not in units]
    while pending:
        left = []
        for name in pending:
            drivers = [netlist.drivers[net] for net in netlist.inputs[name] if net in netlist.drivers]
            owner = next((driver for driver in drivers if driver in units), None)
            if owner is None:
                left.append(name)
            else:
                units[name] = dict(units[owner])
        if len(left) == len(pending):
            break
        pending = left
    return units


def level_units(netlist, groups, prefix, blocks, block_unit, spare_unit, pad_unit, front_end_unit, own_unit):
    """Instance name within the level and its unit, for every cell of one level."""
    named = {}
    clock_cells = set()
    for local, cell in netlist.cells.items():
        flat = f"{prefix}/{local}" if prefix else local
        row = groups.get(flat)
        if row is None and local not in blocks:
            continue
        if local in blocks:
            named[local] = block_unit
        elif local.startswith("spare_"):
            named[local] = spare_unit
        elif row["kind"] == "pad" or cell.startswith("sg13g2_IOPad"):
            named[local] = pad_unit
        elif row["kind"] == "macro" and not cell.startswith("RM_"):
            named[local] = front_end_unit
        elif "." in local:
            named[local] = local.split(".")[0]
        elif row["kind"] == "register":
            named[local] = own_unit
        elif row["kind"] == "clock":
            clock_cells.add(local)
    return attribute(netlist, named, clock_cells)


def unit_power(split, shares, prefix):
    """Power by unit and kind of the instances under prefix ('' for the top)."""
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    unassigned = collections.defaultdict(float)
    for flat, parts in split.items():
        if prefix:
            if not flat.startswith(prefix + "/"):
                continue
            local = flat[len(prefix) + 1:]
        else:
            if "/" in flat:
                continue
            local = flat
        owners = shares.get(local)
        for kind, power in parts.items():
            if not owners:
                unassigned[kind] += power
                continue
            for unit, fraction in owners.items():
                table[unit][kind] += power * fraction
    if any(abs(value) > 1e-9 for value in unassigned.values()):
        table["unassigned"] = unassigned
    return table
