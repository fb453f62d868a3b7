#!/usr/bin/env python3
# ==============================================================================
# exchange_latency.py : own and neighbor hits into the rings
# ==============================================================================
"""Simulate one crossing's hits through the chip RTL and time their ring writes.

A strip's own hits and both neighbors' edge nibbles must be written into their
rings within the specification's 5 crossings, all at the row of their crossing,
and the outgoing nibbles must reach the exchange pads in bclk cycle t+2.
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

from cell_models import cell_models

HERE = pathlib.Path(__file__).resolve().parent
HARNESS = ["exchange_latency_pkg.sv", "exchange_latency_afe.sv", "ring_write_probe.sv", "exchange_latency_tb.sv"]
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
SLICE_STRIPS = 64


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M)


def sram_models(design):
    """Kit models of the fixed list, and of any other macro that the design names."""
    named = [f"{name}.v" for name in json.loads(pathlib.Path(design).read_text()).get("macros", [])
             if name.startswith("RM_IHPSG13_")]
    return SRAM_MODELS + [name for name in named if name not in SRAM_MODELS]


def defines(design):
    """Verilog defines of the design file, as options."""
    return [f"-D{name}" for name in json.loads(pathlib.Path(design).read_text()).get("defines", [])]


def source_files(design, replacements):
    """RTL of design.json, less the front end stub and the replaced modules."""
    replaced = {name for path in replacements for name in module_names(path)}
    files = []
    for path in json.loads(pathlib.Path(design).read_text())["files"]:
        names = set(module_names(path))
        if "nagara_afe" in names or names & replaced:
            continue
        files.append(path)
    return files + list(replacements)


def simulate(args):
    build = pathlib.Path(args.build)
    sram_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [str(sram_dir / name) for name in sram_models(args.design)]
    try:
        files.append(str(cell_models(args.liberty, build)))
    except RuntimeError as error:
        sys.exit(f"FAIL: {error}")
    files += [str(HERE / "sim_cells.sv")] + source_files(args.design, args.replace)
    files += [str(HERE / name) for name in HARNESS]
    for path in files:
        if not pathlib.Path(path).is_file():
            sys.exit(f"FAIL: missing source {path}")

    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL"] + defines(args.design) + ["--top-module", "exchange_latency_tb", "-Mdir", str(build / "obj"),
               "-o", "exchange_latency"] + files
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"FAIL: the harness did not build, see {build / 'build.log'}")

    run = subprocess.run([str(build / "obj" / "exchange_latency")], capture_output=True, text=True)
    (build / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        sys.exit(f"FAIL: the harness ended with exit code {run.returncode}, see {build / 'run.log'}")
    return run.stdout


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------
def nibble(high, low, first, second):
    """Exchange nibble {high[s1], low[s1], high[s0], low[s0]} of two chip strips."""
    bits = [(low >> first) & 1, (high >> first) & 1, (low >> second) & 1, (high >> second) & 1]
    return sum(bit << index for index, bit in enumerate(bits))


def analyse(text, limit):
    expect = {}
    writes = []
    pads = []
    hit_crossing = start_ns = period_ns = None
    ended = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "EXPECT":
            expect[words[1]] = int(words[2], 16 if words[1].startswith("hits") else 2)
        elif words[0] == "PERIOD":
            period_ns = float(words[2])
        elif words[0] == "CROSSING":
            hit_crossing, start_ns = int(words[1]), float(words[2])
        elif words[0] == "WRITE":
            writes.append((words[1], float(words[2]), int(words[3]), int(words[4], 16)))
        elif words[0] == "PAD":
            pads.append((words[1], int(words[2]), int(words[3], 2)))
        elif words[0] == "END":
            ended = True
    if not ended or hit_crossing is None or period_ns is None or len(expect) != 4:
        return ["the harness output is incomplete"], []

    faults = []
    rows = []
    high, low = expect["hits_high"], expect["hits_low"]
    west_out = nibble(high, low, 0, 1)
    east_out = nibble(high, low, 255, 254)
    edge_row = (expect["east_in"] << 8) | expect["west_in"]

    def crossings(time_ns):
        return (time_ns - start_ns) / period_ns

    # Slice rings
    addresses = set()
    for index in range(4):
        mask = ((1 << SLICE_STRIPS) - 1) << (SLICE_STRIPS * index)
        expected = bool((high | low) & mask)
        found = [write for write in writes if f".u_slice_{index}." in write[0]]
        if expected and not found:
            faults.append(f"slice {index}: the hits of crossing {hit_crossing} are never written")
        if not expected and found:
            faults.append(f"slice {index}: writes hits that were never presented")
        for path, time_ns, address, _ in found:
            rows.append((path.rsplit(".", 1)[0], crossings(time_ns), address))
            addresses.add(address)

    # Edge ring
    found = [write for write in writes if ".u_slice_" not in write[0]]
    if not found:
        faults.append(f"edge ring: the nibbles of crossing {hit_crossing} are never written")
    for path, time_ns, address, data in found:
        rows.append((path.rsplit(".", 1)[0], crossings(time_ns), address))
        addresses.add(address)
        if data != edge_row:
            faults.append(f"edge ring: row {address} written as {data:04x}, expected {edge_row:04x}")

    for path, latency, address in rows:
        if latency > limit:
            faults.append(f"{path}: written {latency:.2f} crossings after the hits, over {limit}")
    if len(addresses) > 1:
        faults.append(f"the hits of one crossing land in rows {sorted(addresses)}")

    # Exchange pads
    for port, value in (("west_out", west_out), ("east_out", east_out)):
        seen = [(cycle, data) for name, cycle, data in pads if name == port]
        if seen != [(hit_crossing + 2, value)]:
            faults.append(f"{port}: expected {value:04b} in bclk cycle {hit_crossing + 2} only, saw {seen}")
    return faults, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--liberty", required=True, help="cell Liberty for the cell models")
    parser.add_argument("--replace", action="append", default=[], help="source that replaces the modules it holds")
    parser.add_argument("--limit", type=float, default=5.0, help="crossings")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    faults, rows = analyse(simulate(args), args.limit)
    print(f"{'Ring':<60} {'Crossings':>9} {'Row':>4}")
    for path, latency, address in rows:
        print(f"{path:<60} {latency:9.2f} {address:4d}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS: every ring write within {args.limit:g} crossings")


if __name__ == "__main__":
    main()
