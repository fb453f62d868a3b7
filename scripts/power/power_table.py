#!/usr/bin/env python3
# ==============================================================================
# power_table.py : chip power per supply, clock domain, kind and unit
# ==============================================================================
"""Join the power sessions of each corner into tables per supply, domain, kind and unit.

Every corner has two sessions: one with the pads' full Liberty and one with
their core side only (core_side_lib.py). A pad's core supply share is its
power in the second session, and the rest is drawn from the I/O supply.
Every other cell draws from the core supply. The analog supply pads carry no
signal and are left out.
"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

import power_units

DOMAIN_ORDER = ["cclk", "afe_clk", "bclk", "rclk", "spi_sck", "spi_csn", "several", "none"]
DOMAIN_TEXT = {
    "cclk": "CCLK",
    "afe_clk": "AFE clock gates and front ends",
    "bclk": "BCLK",
    "rclk": "RCLK, with ro_clk",
    "spi_sck": "SCK",
    "spi_csn": "spi_csn (frame guard)",
    "several": "unassigned, several domains",
    "none": "unassigned, no register",
}
KIND_ORDER = ["register", "clock", "logic", "macro", "pad", "filler"]
SUM_TOLERANCE = 0.005
BLOCK_MODULE = "nagara_slice"

Fault = power_units.Fault


def plain(name):
    return name.replace("\\", "")


def read_session(folder):
    folder = pathlib.Path(folder)
    for name in ("groups.tsv", "instances.json", "power.json"):
        if not (folder / name).is_file():
            raise Fault(f"missing input {folder / name}")
    with open(folder / "groups.tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "cell", "domain", "kind"}:
        raise Fault(f"{folder / 'groups.tsv'} has no instance table")
    try:
        instances = json.loads((folder / "instances.json").read_text())
        totals = json.loads((folder / "power.json").read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"unreadable power report in {folder}: {error}")
    entries = {plain(entry["name"]): entry for entry in instances}
    groups = {plain(row["instance"]): row for row in rows}
    missing = [name for name in groups if name not in entries]
    if missing:
        raise Fault(f"{folder}: {len(missing)} instances have no power, first {missing[0]}")
    listed = sum(entries[name]["total"] for name in groups)
    total = totals["Total"]["total"]
    if abs(listed - total) > SUM_TOLERANCE * max(total, 1e-12):
        raise Fault(f"{folder}: instances add up to {listed:.6g} W, the report gives {total:.6g} W")
    return groups, entries


def read_gates(folder):
    path = pathlib.Path(folder) / "gates.tsv"
    if not path.is_file():
        raise Fault(f"missing input {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    gates = []
    for row in rows:
        density = float(row["density"])
        # A gate that never opens in the workload has no period.
        gate = {"gate": row["gate"], "rate_mhz": density / 2e6, "period_ns": 2e9 / density if density > 0 else None,
                "duty": float(row["duty"]), "clock": row["clock"], "pins": int(row["pins"])}
        if float(row["clock_period"]) > 0:
            gate["clock_mhz"] = 1e3 / float(row["clock_period"])
            gate["share"] = float(row["clock_period"]) * density / 2e9
        gates.append(gate)
    return gates


def corner_figures(full_folder, core_folder, voltages_path, units):
    groups, full_entries = read_session(full_folder)
    core_groups, core_entries = read_session(core_folder)
    full = {name: entry["total"] for name, entry in full_entries.items()}
    core = {name: entry["total"] for name, entry in core_entries.items()}
    if {name: (row["domain"], row["kind"]) for name, row in groups.items()} != \
       {name: (row["domain"], row["kind"]) for name, row in core_groups.items()}:
        raise Fault(f"{full_folder} and {core_folder} group the instances differently")
    voltages = json.loads(pathlib.Path(voltages_path).read_text())

    # Cells other than pads must not see the reduced pad Liberty.
    others = [name for name, row in groups.items() if row["kind"] != "pad"]
    others_full = sum(full[name] for name in others)
    others_core = sum(core[name] for name in others)
    if abs(others_full - others_core) > SUM_TOLERANCE * max(others_full, 1e-12):
        raise Fault(f"cells other than pads differ between the sessions: {others_full:.6g} W "
                    f"and {others_core:.6g} W")

    domains = collections.defaultdict(lambda: {"core": 0.0, "io": 0.0, "registers": 0})
    kinds = collections.defaultdict(lambda: {"core": 0.0, "io": 0.0})
    excluded = 0.0
    for name, row in groups.items():
        if row["domain"] == "analog":
            excluded += full[name]
            continue
        if row["kind"] == "pad":
            core_share = core[name]
            io_share = full[name] - core[name]
        else:
            core_share, io_share = full[name], 0.0
        entry = domains[row["domain"]]
        entry["core"] += core_share
        entry["io"] += io_share
        if row["kind"] in ("register", "macro"):
            entry["registers"] += 1
        kinds[row["kind"]]["core"] += core_share
        kinds[row["kind"]]["io"] += io_share
    unknown = set(domains) - set(DOMAIN_ORDER)
    if unknown:
        raise Fault(f"domains without a row: {', '.join(sorted(unknown))}")
    unknown = set(kinds) - set(KIND_ORDER)
    if unknown:
        raise Fault(f"cell kinds without a row: {', '.join(sorted(unknown))}")

    core_w = sum(entry["core"] for entry in domains.values())
    io_w = sum(entry["io"] for entry in domains.values())

    # By kind and by unit
    split, io = power_units.kind_split(full_folder, groups, full_entries, core_entries)
    power_kinds = {kind: sum(parts.get(kind, 0.0) for parts in split.values()) for kind in power_units.KINDS}
    if abs(sum(power_kinds.values()) - core_w) > SUM_TOLERANCE * core_w:
        raise Fault(f"{full_folder}: the kinds add up to {sum(power_kinds.values()):.6g} W, "
                    f"the core supply draws {core_w:.6g} W")
    unit_tables = {}
    if units:
        blocks = units["blocks"]
        top = power_units.unit_power(split, units["top"], "")
        each = [power_units.unit_power(split, units["block"], block) for block in blocks]
        mean = collections.defaultdict(lambda: collections.defaultdict(float))
        for table_ in each:
            for unit, parts in table_.items():
                for kind, power in parts.items():
                    mean[unit][kind] += power / len(blocks)
        listed = sum(sum(parts.values()) for table_ in [top] + each for parts in table_.values())
        if abs(listed - core_w) > SUM_TOLERANCE * core_w:
            raise Fault(f"{full_folder}: the units add up to {listed:.6g} W, the core supply draws {core_w:.6g} W")
        unit_tables = {
            "top": {unit: {kind: power * 1e3 for kind, power in parts.items()} for unit, parts in top.items()},
            "block": {unit: {kind: power * 1e3 for kind, power in parts.items()} for unit, parts in mean.items()},
            "block_totals": {block: sum(sum(parts.values()) for parts in table_.values()) * 1e3
                             for block, table_ in zip(blocks, each)},
        }
    return {
        "power_kinds": {kind: power * 1e3 for kind, power in power_kinds.items()},
        "pads_io_mw": sum(io.values()) * 1e3,
        "units": unit_tables,
        "gates": read_gates(full_folder),
        "voltages": voltages,
        "supplies": {
            "core": {"mw": core_w * 1e3, "ma": core_w / voltages["core"] * 1e3},
            "io": {"mw": io_w * 1e3, "ma": io_w / voltages["io"] * 1e3},
        },
        "domains": {name: {"core_mw": entry["core"] * 1e3, "io_mw": entry["io"] * 1e3,
                           "registers": entry["registers"]} for name, entry in domains.items()},
        "kinds": {name: {"core_mw": entry["core"] * 1e3, "io_mw": entry["io"] * 1e3}
                  for name, entry in kinds.items()},
        "excluded_analog_mw": excluded * 1e3,
    }


def read_run(path):
    """Name and summary of the simulated workload, which must have passed."""
    if not pathlib.Path(path).is_file():
        raise Fault(f"missing input {path}")
    text = pathlib.Path(path).read_text()
    found = re.search(r"^run (\w+):", text, re.M)
    if not found or not re.search(r"^BENCH PASS$", text, re.M):
        raise Fault(f"{path} holds no passing bench run")
    summary = re.search(r"^summary: (.*)$", text, re.M)
    return {"name": found.group(1), "summary": summary.group(1) if summary else ""}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def figure(value):
    return f"{value:.3f}"


UNIT_KINDS = ["sram", "clock_tree", "clock_pins", "register_data", "combinational"]
UNIT_HEADER = ["SRAM (mW)", "clock tree (mW)", "clock pins (mW)", "registers (mW)", "logic (mW)"]


def unit_rows(units, level, blocks):
    """Rows of a unit table: unit, the kinds, other kinds together, total."""
    rows = []
    entries = dict(units[level])
    if level == "top":
        entries["slices"] = {kind: sum(parts.get(kind, 0.0) for parts in units["block"].values()) * blocks
                             for kind in power_units.KINDS}
    for unit in sorted(entries, key=lambda u: (u.startswith(("slice", "spares", "pad", "front", "input", "top")), u)):
        parts = entries[unit]
        other = sum(power for kind, power in parts.items() if kind not in UNIT_KINDS)
        total = sum(parts.values())
        rows.append([unit] + [parts.get(kind, 0.0) for kind in UNIT_KINDS] + [other, total])
    total_row = ["total"] + [sum(row[i] for row in rows) for i in range(1, len(rows[0]))]
    # Cells with no connection, such as antenna diodes, draw only leakage.
    rows = [row for row in rows if row[0] != "unassigned" or abs(row[-1]) >= 0.0005]
    return [["cells without connection" if row[0] == "unassigned" else row[0]] + row[1:] for row in rows] \
        + [total_row]


def unit_table(units, level, blocks):
    rows = unit_rows(units, level, blocks)
    header = ["Unit"] + UNIT_HEADER + ["other (mW)", "total (mW)"]
    return table(header, [[row[0]] + [figure(value) for value in row[1:]] for row in rows])


def write_rst(path, result):
    corners = result["corners"]
    names = list(corners)
    lines = []
    lines.append("Supplies")
    lines.append("--------")
    lines.append("")
    lines.append("The power and current of each supply at each corner are given in the following table.")
    lines.append("")
    header = ["Supply"]
    for name in names:
        header += [f"{name} (V)", f"{name} (mW)", f"{name} (mA)"]
    rows = []
    for supply, text in (("core", "VDD, core"), ("io", "IOVDD, pad ring")):
        row = [text]
        for name in names:
            figures = corners[name]
            row += [f"{figures['voltages'][supply]:.2f}", figure(figures["supplies"][supply]["mw"]),
                    figure(figures["supplies"][supply]["ma"])]
        rows.append(row)
    row = ["AVDD, front ends"]
    for name in names:
        row += ["", "not included", ""]
    rows.append(row)
    lines.append(table(header, rows))
    lines.append("")

    lines.append("Clock domains")
    lines.append("-------------")
    lines.append("")
    lines.append("The power of each clock domain, split by supply, is given in the following table.")
    lines.append("")
    header = ["Domain", "Clocked cells"]
    for name in names:
        header += [f"{name} VDD (mW)", f"{name} IOVDD (mW)"]
    rows = []
    first = corners[names[0]]["domains"]
    for domain in DOMAIN_ORDER:
        if domain not in first:
            continue
        row = [DOMAIN_TEXT[domain], str(first[domain]["registers"])]
        for name in names:
            entry = corners[name]["domains"].get(domain, {"core_mw": 0.0, "io_mw": 0.0})
            row += [figure(entry["core_mw"]), figure(entry["io_mw"])]
        rows.append(row)
    lines.append(table(header, rows))
    lines.append("")

    lines.append("Kinds")
    lines.append("-----")
    lines.append("")
    lines.append("The power of the core supply by kind of load is given in the following table, with the pads' "
                 "I/O supply share below it.")
    lines.append("")
    header = ["Kind"] + [f"{name} (mW)" for name in names]
    rows = [[power_units.KIND_TEXT[kind]] + [figure(corners[name]["power_kinds"][kind]) for name in names]
            for kind in power_units.KINDS]
    rows.append(["core supply, total"] + [figure(corners[name]["supplies"]["core"]["mw"]) for name in names])
    rows.append(["pads, I/O supply"] + [figure(corners[name]["pads_io_mw"]) for name in names])
    lines.append(table(header, rows))
    lines.append("")

    typical = "typ" if "typ" in corners else names[0]
    units = corners[typical]["units"]
    if units:
        blocks = len(units["block_totals"])
        for level, title, text in (
                ("block", "Slice units", f"The power of one slice by unit and kind at {typical} is given in the "
                                         f"following table, as the mean of the {blocks} slices."),
                ("top", "Top units", f"The power of the top by unit and kind at {typical} is given in the "
                                     f"following table, the {blocks} slices as one row.")):
            lines.append(title)
            lines.append("-" * len(title))
            lines.append("")
            lines.append(text)
            lines.append("")
            lines.append(unit_table(units, level, blocks))
            lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def unit_shares(args, folder):
    """Unit of every instance of the top and of the block, from the final netlists."""
    groups, _ = read_session(folder)
    directions = power_units.pin_directions(args.liberty)
    block = power_units.Netlist(args.block_netlist, directions)
    for port, kind in block.ports.items():
        directions[(args.block_module, port)] = kind
    top = power_units.Netlist(args.top_netlist, directions)
    return {
        "blocks": args.block,
        "block": power_units.level_units(block, groups, args.block[0], set(), "-", "spares", "pad ring",
                                         "front ends", "input registers"),
        "top": power_units.level_units(top, groups, "", set(args.block), "slice connections", "spares",
                                       "pad ring", "front ends", "top registers"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:FULL_FOLDER:CORE_SIDE_FOLDER:VOLTAGES_JSON")
    parser.add_argument("--run-log", action="append", required=True,
                        help="log of the simulated workload, once for each activity file")
    parser.add_argument("--top-netlist", required=True, help="final netlist of the top")
    parser.add_argument("--block-netlist", required=True, help="final netlist of the hardened block")
    parser.add_argument("--block", action="append", required=True, help="instance of the block in the top")
    parser.add_argument("--block-module", default=BLOCK_MODULE, help="module of the hardened block")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty for pin directions")
    parser.add_argument("--json", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        runs = [read_run(path) for path in args.run_log]
        if len({run["name"] for run in runs}) != 1:
            raise Fault("the activity files come from different runs: "
                        + ", ".join(run["name"] for run in runs))
        corners = [corner.split(":") for corner in args.corner]
        if any(len(parts) != 4 for parts in corners):
            raise Fault("--corner: expected NAME:FULL:CORE_SIDE:VOLTAGES")
        units = unit_shares(args, corners[0][1])
        result = {"run": runs[0], "corners": {}}
        for parts in corners:
            result["corners"][parts[0]] = corner_figures(*parts[1:], units)
    except Fault as fault:
        sys.exit(f"FAIL: {fault}")

    pathlib.Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    write_rst(args.rst, result)
    print(pathlib.Path(args.rst).read_text())
    for name, figures in result["corners"].items():
        print(f"{name}: analog supply pads left out, the timer gives them {figures['excluded_analog_mw']:.3f} mW")
    print(f"PASS: power of the run {result['run']['name']} at {', '.join(result['corners'])}")


if __name__ == "__main__":
    main()
