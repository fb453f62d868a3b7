#!/usr/bin/env python3
# ==============================================================================
# power_table.py : chip power per supply and clock domain
# ==============================================================================
"""Join the power sessions of each corner into tables per supply and domain.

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
KIND_TEXT = {
    "register": "registers",
    "clock": "clock network",
    "logic": "logic",
    "macro": "SRAMs and front ends",
    "pad": "pads",
    "filler": "fill, decap and antenna",
}
SUM_TOLERANCE = 0.005


class Fault(Exception):
    pass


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
    power = {}
    for entry in instances:
        power[plain(entry["name"])] = entry["total"]
    groups = {plain(row["instance"]): row for row in rows}
    missing = [name for name in groups if name not in power]
    if missing:
        raise Fault(f"{folder}: {len(missing)} instances have no power, first {missing[0]}")
    listed = sum(power[name] for name in groups)
    total = totals["Total"]["total"]
    if abs(listed - total) > SUM_TOLERANCE * max(total, 1e-12):
        raise Fault(f"{folder}: instances add up to {listed:.6g} W, the report gives {total:.6g} W")
    return groups, power


def corner_figures(full_folder, core_folder, voltages_path):
    groups, full = read_session(full_folder)
    core_groups, core = read_session(core_folder)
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
    return {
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

    lines.append("Cell kinds")
    lines.append("----------")
    lines.append("")
    lines.append("The same power by kind of cell is given in the following table.")
    lines.append("")
    header = ["Kind"] + [f"{name} VDD (mW)" for name in names] + [f"{name} IOVDD (mW)" for name in names]
    rows = []
    for kind in KIND_ORDER:
        if kind not in corners[names[0]]["kinds"]:
            continue
        row = [KIND_TEXT[kind]]
        row += [figure(corners[name]["kinds"].get(kind, {"core_mw": 0.0})["core_mw"]) for name in names]
        row += [figure(corners[name]["kinds"].get(kind, {"io_mw": 0.0})["io_mw"]) for name in names]
        rows.append(row)
    lines.append(table(header, rows))
    lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:FULL_FOLDER:CORE_SIDE_FOLDER:VOLTAGES_JSON")
    parser.add_argument("--run-log", action="append", required=True,
                        help="log of the simulated workload, once for each activity file")
    parser.add_argument("--json", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        runs = [read_run(path) for path in args.run_log]
        if len({run["name"] for run in runs}) != 1:
            raise Fault("the activity files come from different runs: "
                        + ", ".join(run["name"] for run in runs))
        result = {"run": runs[0], "corners": {}}
        for corner in args.corner:
            parts = corner.split(":")
            if len(parts) != 4:
                raise Fault(f"--corner {corner}: expected NAME:FULL:CORE_SIDE:VOLTAGES")
            result["corners"][parts[0]] = corner_figures(*parts[1:])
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
