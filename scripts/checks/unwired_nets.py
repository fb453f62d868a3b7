#!/usr/bin/env python3
# ==============================================================================
# unwired_nets.py : top nets that rightly carry no parasitics
# ==============================================================================
"""List the nets of a routed DEF that extraction leaves out by design.

A port net qualifies when it joins exactly one port and one instance pin, has
no wire, and every shape of the port lies on a shape of that pin on the same
layer (a port placed on its pad's bond pin). A special net used as power or
ground qualifies as a supply net. The flat timing checks exempt these nets,
and only these, from the parasitics that every other driven net must have.
"""

import argparse
import pathlib
import re
import sys

BOND_PADS = {"bondpad_70x70"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"}

# DEF orientation as a map of a point in the cell's own frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef_macros(paths):
    """Size and pin rectangles (layer, x0, y0, x1, y1 in um) of every macro."""
    macros = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise ValueError(f"missing LEF {path}")
        text = path.read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                rectangles = []
                layer = None
                # A statement can follow PORT or END on the same line.
                for statement in pin_body.split(";"):
                    words = statement.split()
                    if "LAYER" in words:
                        layer = words[words.index("LAYER") + 1]
                    elif "RECT" in words and layer:
                        x0, y0, x1, y1 = (float(value) for value in words[-4:])
                        rectangles.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                pins[pin] = rectangles
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise ValueError(f"{path}: no {name} section")
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.split()[:1] == ["-"]]


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_pins(statements):
    """Net and shapes (layer, x0, y0, x1, y1 in DEF units) of every port."""
    pins = {}
    for words in statements:
        name, net = words[1], None
        ports = [[None, []]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                net = words[index + 1]
            elif word == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([None, []])
            elif word == "LAYER":
                start = words.index("(", index)
                corners = [int(words[start + offset]) for offset in (1, 2, 5, 6)]
                ports[-1][1].append((words[index + 1], *corners))
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1][0] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        shapes = []
        for location, rectangles in ports:
            if location is None:
                continue
            x, y, orientation = location
            for layer, x0, y0, x1, y1 in rectangles:
                corners = [ORIENTATIONS[orientation](*point) for point in ((x0, y0), (x1, y1))]
                xs, ys = [corner[0] + x for corner in corners], [corner[1] + y for corner in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[name] = (net, shapes)
    return pins


def read_nets(statements):
    """Connections, use and wire presence of every net."""
    nets = {}
    for words in statements:
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            connections.append(tuple(words[index + 1:index + 3]))
            index = end + 1
        options = words[index:]
        use = options[options.index("USE") + 1] if "USE" in options else "SIGNAL"
        wired = any(options[position - 1] == "+" and word in WIRE_KEYWORDS
                    for position, word in enumerate(options) if position)
        nets[name] = (connections, use, wired)
    return nets


def pin_shapes(component, macros, units):
    """Shapes of one instance pin in DEF units, or None if its view is unknown."""
    instance, pin, (master, location) = component
    if master not in macros or location is None or pin not in macros[master][2]:
        return None
    width, height, pins = macros[master]
    x, y, orientation = location
    transform = ORIENTATIONS[orientation]
    outline = [transform(px, py) for px, py in ((0, 0), (width, height))]
    shift_x, shift_y = min(point[0] for point in outline), min(point[1] for point in outline)
    shapes = []
    for layer, x0, y0, x1, y1 in pins[pin]:
        corners = [transform(*point) for point in ((x0, y0), (x1, y1))]
        xs = [round((corner[0] - shift_x) * units) + x for corner in corners]
        ys = [round((corner[1] - shift_y) * units) + y for corner in corners]
        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def covered(shape, shapes):
    layer, x0, y0, x1, y1 = shape
    return any(other[0] == layer and other[1] <= x0 and other[2] <= y0 and x1 <= other[3] and y1 <= other[4]
               for other in shapes)


def unwired_nets(def_path, macros):
    path = pathlib.Path(def_path)
    if not path.is_file():
        raise ValueError(f"missing DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no DEF units")
    units = int(units.group(1))
    components = {words[1]: (words[2], placement(words)) for words in section(text, "COMPONENTS", path)}
    ports = read_pins(section(text, "PINS", path))
    nets = read_nets(section(text, "NETS", path))
    for name, net in read_nets(section(text, "SPECIALNETS", path, required=False)).items():
        if name in nets:
            old = nets[name]
            net = (sorted(set(old[0] + net[0])), net[1] if net[1] != "SIGNAL" else old[1], old[2] or net[2])
        nets[name] = net

    on_pad, supply = [], []
    for name, (connections, use, wired) in sorted(nets.items()):
        if use in ("POWER", "GROUND"):
            supply.append(name)
            continue
        if wired:
            continue
        port = [pin for owner, pin in connections if owner == "PIN"]
        cells = [(owner, pin) for owner, pin in connections if owner not in ("PIN", "*")]
        if any(owner not in components for owner, _ in cells):
            continue
        # A bond pad abuts its pad cell's bond pin and adds no wire
        bonds = [cell for cell in cells if components[cell[0]][0] in BOND_PADS]
        cells = [cell for cell in cells if cell not in bonds]
        if len(port) != 1 or len(cells) != 1 or port[0] not in ports:
            continue
        port_shapes = ports[port[0]][1]
        shapes = pin_shapes((*cells[0], components[cells[0][0]]), macros, units)
        if not (shapes and port_shapes and all(covered(shape, shapes) for shape in port_shapes)):
            continue
        if not all(touches(pin_shapes((*bond, components[bond[0]]), macros, units), shapes) for bond in bonds):
            continue
        on_pad.append((name, port[0], " ".join(f"{owner}/{pin}" for owner, pin in cells + bonds)))
    return on_pad, supply


def touches(shapes, others):
    return any(layer == other[0] and x0 <= other[3] and other[1] <= x1 and y0 <= other[4] and other[2] <= y1
               for layer, x0, y0, x1, y1 in shapes for other in others)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        on_pad, supply = unwired_nets(args.def_path, read_lef_macros(args.lef))
    except (ValueError, IndexError, KeyError) as error:
        sys.exit(f"FAIL: {error}")
    lines = [f"on_pad {net} {port} {pin}" for net, port, pin in on_pad] + [f"supply {net}" for net in supply]
    pathlib.Path(args.output).write_text("".join(line + "\n" for line in lines))
    print(f"{'port nets on their pad pin, no wire':<40} {len(on_pad):6d}")
    print(f"{'supply nets':<40} {len(supply):6d}")


if __name__ == "__main__":
    main()
