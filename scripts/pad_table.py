#!/usr/bin/env python3
# ==============================================================================
# pad_table.py : pad order, positions and supply currents
# ==============================================================================
"""Write the pad tables of the chip from its final DEF and its power run.

Each pad is listed on its side with the signal or supply on its bond pin and
the position of that pin's centre. The bond pin is the pin that the pad
cell's LEF draws as a strip along its outer edge. The supply currents come
from the JSON file of the power run. Any part of the DEF that cannot be read
stops the script with a failure.
"""

import argparse
import json
import pathlib
import re
import sys
import textwrap

BOND_STRIP_UM = 5.0
BOND_PAD = "bondpad_70x70"
BOND_PAD_UM = 70.0
SIDE_ORDER = ["west", "south", "east"]
SIDE_TEXT = {
    "west": "from south to north",
    "south": "from west to east",
    "east": "from south to north",
    "north": "from west to east",
}
# Supply pads by the pin that they bond, and the supply of the power run
# that feeds it
SUPPLY_OF_BOND_PIN = {"vdd": "core", "vss": "core", "iovdd": "io", "iovss": "io"}
SUPPLY_TEXT = {"core": "core", "io": "pad ring"}


class DefFault(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    """Pad macros: size and the bond pin's strip along the outer edge."""
    macros = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise DefFault(f"missing input {path}")
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                continue
            kind = kind.group(1).split()
            if kind[0] != "PAD" or "SPACER" in kind:
                continue
            strips = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    x0, y0, x1, y1 = (float(value) for value in rect)
                    if min(y0, y1) == 0.0 and abs(y1 - y0) <= BOND_STRIP_UM:
                        strips.setdefault(pin, []).append((min(x0, x1), max(x0, x1)))
            if len(strips) != 1:
                raise DefFault(f"pad {name}: {len(strips)} pins lie along the outer edge, expected one bond pin")
            pin, spans = next(iter(strips.items()))
            centre = (min(span[0] for span in spans) + max(span[1] for span in spans)) / 2
            macros[name] = {"width": float(size.group(1)), "depth": float(size.group(2)),
                            "bond_pin": pin, "bond_x": centre, "class": " ".join(kind)}
    if not macros:
        raise DefFault("no pad macro in the LEF files")
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def section(text, name, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        if required:
            raise DefFault(f"no complete {name} section")
        return 0, []
    statements = [statement.split() for statement in match.group(2).split(";")]
    return int(match.group(1)), [words for words in statements if words]


def connections(words, name):
    """The ( instance pin ) pairs of a net statement, up to its first option."""
    found = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise DefFault(f"net {name}: unparsed connection near '{' '.join(words[index:index + 4])}'")
        close = words.index(")", index) if ")" in words[index:] else -1
        if close < 0 or close - index < 3:
            raise DefFault(f"net {name}: unparsed connection near '{' '.join(words[index:index + 4])}'")
        found.append((words[index + 1], words[index + 2]))
        index = close + 1
    return found


def bond_point(x, y, orient, macro):
    """Die coordinates of the bond pin's centre for a placed pad."""
    width, depth, px = macro["width"], macro["depth"], macro["bond_x"]
    points = {
        "N": (x + px, y),
        "S": (x + width - px, y + depth),
        "FN": (x + width - px, y),
        "FS": (x + px, y + depth),
        "W": (x + depth, y + px),
        "E": (x, y + width - px),
    }
    if orient not in points:
        raise KeyError(orient)
    return points[orient]


def read_def(path, macros):
    if not pathlib.Path(path).is_file():
        raise DefFault(f"missing input {path}")
    text = pathlib.Path(path).read_text(errors="replace")
    faults = []

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    for found, what in ((design, "DESIGN"), (units, "UNITS DISTANCE MICRONS"), (die, "rectangular DIEAREA")):
        if not found:
            raise DefFault(f"no {what} statement")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    if not re.search(r"^\s*END\s+DESIGN\s*$", text, re.M):
        faults.append("the DEF ends before END DESIGN")

    declared, statements = section(text, "COMPONENTS")
    if declared != len(statements):
        faults.append(f"COMPONENTS declares {declared} components, {len(statements)} found")
    pads = []
    bond_pads = []
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            faults.append(f"unparsed component '{' '.join(words[:6])}'")
            continue
        name, master = words[1], words[2]
        if master == BOND_PAD:
            try:
                at = words.index("(", words.index("+"))
                bond_pads.append((name, int(words[at + 1]) / scale + BOND_PAD_UM / 2,
                                  int(words[at + 2]) / scale + BOND_PAD_UM / 2))
            except (ValueError, IndexError):
                faults.append(f"{name}: bond pad is not placed")
            continue
        if master not in macros:
            continue
        placement = None
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                placement = words[index + 2:index + 7]
        if not placement or len(placement) < 5 or placement[0] != "(" or placement[3] != ")":
            faults.append(f"{name}: pad is not placed")
            continue
        try:
            x, y = int(placement[1]) / scale, int(placement[2]) / scale
        except ValueError:
            faults.append(f"{name}: unparsed location {' '.join(placement)}")
            continue
        try:
            bond_x, bond_y = bond_point(x, y, placement[4], macros[master])
        except KeyError:
            faults.append(f"{name}: orientation {placement[4]} is not supported")
            continue
        sides = [side for side, hit in (("west", bond_x == die_box[0]), ("east", bond_x == die_box[2]),
                                        ("south", bond_y == die_box[1]), ("north", bond_y == die_box[3])) if hit]
        if len(sides) != 1:
            faults.append(f"{name}: its bond pin touches no edge of the die")
            continue
        pads.append({"name": name, "cell": master, "side": sides[0], "x": bond_x, "y": bond_y,
                     "bond_pin": macros[master]["bond_pin"]})
    if not pads and not faults:
        faults.append("no placed pad")

    # Nets on each pad's bond pin, explicit connections before wildcards
    explicit = {}
    wildcard = {}
    ports = {}
    uses = {}
    nets_found = False
    for name in ("SPECIALNETS", "NETS"):
        declared, statements = section(text, name, required=False)
        if re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M) and not re.search(rf"^\s*END\s+{name}\s*$", text, re.M):
            faults.append(f"the {name} section is not complete")
        if statements or declared:
            nets_found = True
        if declared != len(statements):
            faults.append(f"{name} declares {declared} nets, {len(statements)} found")
        for words in statements:
            if len(words) < 2 or words[0] != "-":
                faults.append(f"unparsed net '{' '.join(words[:6])}'")
                continue
            try:
                pairs = connections(words, words[1])
            except DefFault as fault:
                faults.append(str(fault))
                continue
            if "USE" in words:
                uses[words[1]] = words[words.index("USE") + 1]
            for instance, pin in pairs:
                if instance == "PIN":
                    ports[words[1]] = pin
                elif instance == "*":
                    wildcard.setdefault(pin, words[1])
                else:
                    explicit[(instance, pin)] = words[1]
    if not nets_found:
        faults.append("no NETS or SPECIALNETS section")

    for pad in pads:
        net = explicit.get((pad["name"], pad["bond_pin"])) or wildcard.get(pad["bond_pin"])
        if net is None:
            faults.append(f"{pad['name']}: no net on its bond pin {pad['bond_pin']}")
            continue
        pad["net"] = net
        pad["supply"] = uses.get(net) in ("POWER", "GROUND")
        pad["port"] = "" if pad["supply"] else ports.get(net, net)

    # Each pad's bond pad abuts it outside the die, centred on its bond pin
    outward = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
    unmatched = {name: (x, y) for name, x, y in bond_pads}
    for pad in pads:
        dx, dy = outward[pad["side"]]
        want = (pad["x"] + dx * BOND_PAD_UM / 2, pad["y"] + dy * BOND_PAD_UM / 2)
        found = [name for name, (x, y) in unmatched.items() if abs(x - want[0]) < 0.01 and abs(y - want[1]) < 0.01]
        if not found:
            faults.append(f"{pad['name']}: no bond pad centred at ({want[0]:.2f}, {want[1]:.2f})")
            continue
        pad["bond_pad"] = want
        del unmatched[found[0]]
    for name in sorted(unmatched):
        faults.append(f"{name}: bond pad beside no pad")

    if pads and not any(pad.get("supply") for pad in pads):
        faults.append("no supply pad: no net on a bond pin is used as power or ground")
    if faults:
        raise DefFault("\n".join(faults))
    return {"design": design.group(1), "die": die_box, "pads": pads}


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def heading(number, title, mark):
    text = f"{number}  {title}"
    return [text, mark * len(text), ""]


def plain(name):
    return name.replace("\\", "")


def read_power(path):
    if not pathlib.Path(path).is_file():
        raise DefFault(f"missing input {path}")
    try:
        power = json.loads(pathlib.Path(path).read_text())
        corners = power["corners"]
        run = power["run"]["name"]
        for figures in corners.values():
            for supply in SUPPLY_TEXT:
                figures["supplies"][supply]["ma"]
                figures["voltages"][supply]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise DefFault(f"{path} is not a power run's JSON file ({error})")
    return run, corners


def read_sealed(path):
    if not pathlib.Path(path).is_file():
        raise DefFault(f"missing input {path}")
    figures = dict(line.split()[:2] for line in pathlib.Path(path).read_text().splitlines() if line.strip())
    try:
        return [float(figures[f"sealed_{name}_um"]) for name in ("x0", "y0", "x1", "y1")]
    except (KeyError, ValueError):
        raise DefFault(f"{path} holds no sealed outline")


def paragraph(text):
    return textwrap.wrap(text, width=79) + [""]


DOMAIN_TEXT = {
    "cclk": "CCLK (slices and top)",
    "afe_clk": "AFE clock gates",
    "bclk": "BCLK",
    "rclk": "RCLK and ``ro_clk``",
    "spi_sck": "SCK",
    "spi_csn": "``spi_csn`` (frame guard)",
    "several": "logic between domains",
    "none": "logic of no register",
}


def write_document(path, chip, run, corners, source, sealed_box=None):
    die = chip["die"]
    sealed = ""
    if sealed_box:
        x0, y0, x1, y1 = sealed_box
        sealed = (f" The seal ring's outer edge runs from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), so "
                  f"the sealed die is {x1 - x0:,.2f} x {y1 - y0:,.2f} µm.")
    pads = chip["pads"]
    names = list(corners)
    lines = [
        ".. " + "=" * 76,
        f".. {pathlib.Path(path).name} : generated by scripts/pad_table.py, do not edit",
        ".. " + "=" * 76,
        "",
        "#" * 21,
        "Nagara-SRC Pad Tables",
        "#" * 21,
        "",
    ]
    lines += paragraph(
        f"The pad order and positions are read from the final layout of ``{chip['design']}``, and "
        f"the supply currents from the power run on its routed netlist with the activity of the "
        f"bench run ``{run}``, both of {source}. The die is {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} µm. "
        f"Positions are in µm from the die's south-west corner and give the centre of each pad's "
        f"bond pin, which lies on the die edge, and of its {BOND_PAD_UM:.0f} x {BOND_PAD_UM:.0f} µm bond pad, "
        f"which abuts the pad outside the die.{sealed}")

    counts = {side: sum(1 for pad in pads if pad["side"] == side) for side in SIDE_ORDER + ["north"]}
    number = 1
    lines += heading(number, "Pads per Side", "=")
    lines += paragraph("The number of pads on each side is given in the following table.")
    shown = [side for side in SIDE_ORDER + ["north"] if side != "north" or counts[side]]
    lines += table(["Side", "Pads"], [[side, str(counts[side])] for side in shown])
    lines.append("")

    for side in shown:
        on_side = [pad for pad in pads if pad["side"] == side]
        if not on_side:
            continue
        number += 1
        key = (lambda pad: pad["y"]) if side in ("west", "east") else (lambda pad: pad["x"])
        on_side.sort(key=key)
        lines += heading(number, f"{side.capitalize()} Side", "=")
        lines += paragraph(f"The pads of the {side} side are listed {SIDE_TEXT[side]} in the following table.")
        rows = []
        for order, pad in enumerate(on_side, 1):
            signal = f"``{plain(pad['net'])}`` (supply)" if pad["supply"] else f"``{plain(pad['port'])}``"
            bond_x, bond_y = pad["bond_pad"]
            rows.append([str(order), signal, f"``{pad['cell']}``", f"{pad['x']:.2f}", f"{pad['y']:.2f}",
                         f"{bond_x:.2f}", f"{bond_y:.2f}", f"``{plain(pad['name'])}``"])
        lines += table(["Order", "Port or supply", "Cell", "x (µm)", "y (µm)", "Bond pad x (µm)",
                        "Bond pad y (µm)", "Instance"], rows)
        lines.append("")

    number += 1
    lines += heading(number, "Supply Currents", "=")
    lines += paragraph(
        "The mean current of each supply net over the bench run is given in the second table below, at "
        "the supply voltages of each corner that the first table lists. A ground net returns the current "
        "of its supply. The current per pad assumes that the pads of a net share it evenly. The front "
        "ends' own current is not included.")
    rows = [[name, f"{corners[name]['voltages']['core']:.2f}", f"{corners[name]['voltages']['io']:.2f}"]
            for name in names]
    lines += table(["Corner", "Core (V)", "Pad ring (V)"], rows)
    lines.append("")
    supplies = {}
    for pad in pads:
        if pad["supply"]:
            supplies.setdefault(pad["net"], []).append(pad)
    order = {"core": 0, "io": 1, None: 2}
    rows = []
    for net in sorted(supplies, key=lambda net: (order[SUPPLY_OF_BOND_PIN.get(supplies[net][0]["bond_pin"])], net)):
        group = supplies[net]
        supply = SUPPLY_OF_BOND_PIN.get(group[0]["bond_pin"])
        row = [f"``{plain(net)}``", SUPPLY_TEXT.get(supply, "front ends"), str(len(group))]
        for name in names:
            if supply is None:
                row += ["not included", "."]
            else:
                current = corners[name]["supplies"][supply]["ma"]
                row += [f"{current:.2f}", f"{current / len(group):.2f}"]
        rows.append(row)
    header = ["Net", "Supply", "Pads"]
    for name in names:
        header += [f"{name} (mA)", f"{name}, per pad (mA)"]
    lines += table(header, rows)
    lines.append("")

    number += 1
    lines += heading(number, "Power per Clock Domain", "=")
    lines += paragraph(
        "The mean power of the same run is split by clock domain in the following table, on the core "
        "supply and on the pad ring. A cell belongs to the domain of the registers that it feeds, or "
        "else of those that feed it. The pads of a domain's outputs count in that domain.")
    domains = [name for name in DOMAIN_TEXT if any(name in corners[corner]["domains"] for corner in names)]
    rows = []
    for domain in domains:
        row = [DOMAIN_TEXT[domain]]
        for name in names:
            figures = corners[name]["domains"].get(domain, {"core_mw": 0.0, "io_mw": 0.0})
            row += [f"{figures['core_mw']:.3f}", f"{figures['io_mw']:.3f}"]
        rows.append(row)
    total = ["total"]
    for name in names:
        total += [f"{corners[name]['supplies']['core']['mw']:.3f}", f"{corners[name]['supplies']['io']['mw']:.3f}"]
    rows.append(total)
    header = ["Domain"]
    for name in names:
        header += [f"{name} core (mW)", f"{name} pads (mW)"]
    lines += table(header, rows)
    lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the chip")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the pad cells")
    parser.add_argument("--power", required=True, help="JSON file of the power run")
    parser.add_argument("--source", required=True, help="the layout and run that the figures come from")
    parser.add_argument("--output", required=True)
    parser.add_argument("--sealed", help="sealed die figures of the chip finish")
    args = parser.parse_args()

    try:
        chip = read_def(args.def_path, read_lef(args.lef))
        run, corners = read_power(args.power)
        sealed_box = read_sealed(args.sealed) if args.sealed else None
    except DefFault as fault:
        for line in str(fault).splitlines():
            print(f"FAIL: {line}")
        sys.exit(1)
    write_document(args.output, chip, run, corners, args.source, sealed_box)
    sides = ", ".join(f"{side} {sum(1 for pad in chip['pads'] if pad['side'] == side)}" for side in SIDE_ORDER)
    print(f"PASS: {len(chip['pads'])} pads ({sides}) written to {args.output}")


if __name__ == "__main__":
    main()
