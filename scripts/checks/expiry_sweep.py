#!/usr/bin/env python3
# ==============================================================================
# expiry_sweep.py : window queue expiry at low and middle latencies
# ==============================================================================
"""Run the testbench's expiry sweep on the chip RTL at each latency given.

At a low or middle latency a window waits for its limit only while the slices
hold the queue for about 500 crossings, which the pins cannot time to the
slot. A wrapper of the testbench therefore holds the sequencer's all-free
term from inside the chip, and the sweep checks every head's exit and record
against the slot-exact expiry rule.
"""

import argparse
import json
import os
import pathlib
import subprocess
import sys

from cell_models import cell_models
from exchange_latency import defines, source_files, sram_models

HERE = pathlib.Path(__file__).resolve().parent
AFE_MODEL = "views/afe/nagara_afe_model.sv"
TOP = "expiry_sweep_tb"
PERIOD_NS = 8.316


def build(args):
    folder = pathlib.Path(args.build)
    sram_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [str(sram_dir / name) for name in sram_models(args.design)]
    try:
        files.append(str(cell_models(args.liberty, folder)))
    except RuntimeError as error:
        sys.exit(f"FAIL: {error}")
    design = json.loads(pathlib.Path(args.design).read_text())
    files += [str(HERE / "sim_cells.sv")] + source_files(args.design, args.replace) + [AFE_MODEL]
    files += design["bench"]["files"] + [args.bench]
    for path in files:
        if not pathlib.Path(path).is_file():
            sys.exit(f"FAIL: missing source {path}")

    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL"] + defines(args.design) + ["-Itb", "--top-module", TOP, "-Mdir", str(folder / "obj"), "-o", "sweep"] + files
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"FAIL: the sweep did not build, see {folder / 'build.log'}")
    return folder / "obj" / "sweep"


def run(binary, latency, folder):
    """The run's verdict line, or a fault."""
    command = [str(binary), "+test=expiry_sweep", f"+latency={latency}", f"+period_ns={PERIOD_NS}"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = folder / f"latency_{latency}.log"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    summary = next((line for line in lines if line.startswith("summary:")), "no summary")
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    if result.returncode or "BENCH PASS" not in lines or "BENCH FAIL" in result.stdout or errors:
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), errors[0] if errors else "no verdict line")
        return f"FAIL: latency {latency}: {verdict} (exit code {result.returncode}, see {log})"
    return f"latency {latency}: BENCH PASS, {summary.removeprefix('summary: ')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", required=True, help="wrapper that holds the window queue")
    parser.add_argument("--build", required=True)
    parser.add_argument("--liberty", required=True, help="cell Liberty for the cell models")
    parser.add_argument("--latency", action="append", type=int, required=True)
    parser.add_argument("--replace", action="append", default=[], help="source that replaces the modules it holds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pathlib.Path(args.build).mkdir(parents=True, exist_ok=True)
    binary = build(args)
    verdicts = [run(binary, latency, pathlib.Path(args.build)) for latency in args.latency]
    for verdict in verdicts:
        print(verdict)
    if any(verdict.startswith("FAIL") for verdict in verdicts):
        sys.exit(1)
    print(f"PASS: the expiry sweep passes at L = {', '.join(str(latency) for latency in args.latency)}")


if __name__ == "__main__":
    main()
