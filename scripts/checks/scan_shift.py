#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan chain trace and shift simulation of final netlists
# ==============================================================================
"""Trace every scan chain of a netlist, then flush a pattern through all of them.

The trace follows each chain from its scan input port to its scan output port
through buffers, inverters, pads, scan flops and blocks, and gives its length.
The simulation holds test_mode and scan_en high, shifts a pseudo-random stream
into every chain at once and expects it back delayed by exactly that length.
Cells are simulated from their Liberty functions.
"""

import argparse
import fnmatch
import os
import pathlib
import re
import subprocess
import sys

from cell_models import cell_models

HERE = pathlib.Path(__file__).resolve().parent
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
MARGIN_CYCLES = 100

# Cells a chain passes through: input pin, output pin, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\w+"), "A", "Y", True),
    (re.compile(r"sg13g2_IOPadIn"), "pad", "p2c", False),
    (re.compile(r"sg13g2_IOPadOut\w+"), "c2p", "pad", False),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_(dfr\w+|dll\w+|dlh\w+)")


class ChainFault(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.alias = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                self.ports[identifier(port)] = (direction, width)
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.alias[identifier(left)] = identifier(right)
        statement = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
        for cell, instance, pins in statement.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                connections[pin] = identifier(net)
            self.instances[identifier(instance)] = (identifier(cell), connections)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def index_loads(self, modules):
        for instance, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin_is_input(cell, pin, modules):
                    self.loads.setdefault(self.net(net), []).append((instance, pin))
        for name, target in self.alias.items():
            self.loads.setdefault(self.net(target), [])


def pin_is_input(cell, pin, modules):
    if cell in modules:
        return modules[cell].ports.get(pin, ("",))[0] == "input"
    if SCAN_FLOP.fullmatch(cell):
        return pin != "Q" and pin != "Q_N"
    for pattern, input_pin, _, _ in PASS_CELLS:
        if pattern.fullmatch(cell):
            return pin == input_pin
    return False


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\\?\S+?)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
            modules[identifier(name)] = Module(identifier(name), body)
    for module in modules.values():
        module.index_loads(modules)
    return modules


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
def next_elements(module, net, target, modules, block_ports, visited):
    """Scan elements reached from a net through pass cells.

    Each is (kind, name, outputs, inverted), where outputs lists the element's
    connected output nets with their own inversion.
    """
    found = []
    net = module.net(net)
    if net in visited:
        return found
    visited.add(net)
    if net == module.net(target):
        found.append(("end", target, [], False))
    for instance, pin in module.loads.get(net, []):
        cell, connections = module.instances[instance]
        if SCAN_FLOP.fullmatch(cell):
            if pin == "SCD":
                outputs = [(connections[name], name == "Q_N") for name in ("Q", "Q_N") if name in connections]
                found.append(("flop", instance, outputs, False))
            continue
        if cell in modules:
            scan_in, scan_out = block_ports
            if pin == scan_in:
                outputs = [(connections[scan_out], False)] if scan_out in connections else []
                found.append(("block", instance, outputs, False))
            continue
        for pattern, input_pin, output_pin, inverting in PASS_CELLS:
            if pattern.fullmatch(cell) and pin == input_pin and output_pin in connections:
                for kind, name, outputs, inverted in next_elements(module, connections[output_pin], target,
                                                                   modules, block_ports, visited):
                    found.append((kind, name, outputs, inverted != inverting))
    return found


def trace_chain(module, start, target, modules, block_ports, block_lengths):
    """Length, inversion and flops of the chain from port start to port target."""
    length = 0
    inverted = False
    flops = []
    outputs = [(start, False)]
    elements = set()
    while True:
        found = []
        for net, output_inverted in outputs:
            for kind, name, next_outputs, step_inverted in next_elements(module, net, target, modules,
                                                                         block_ports, set()):
                found.append((kind, name, next_outputs, step_inverted != output_inverted))
        if not found:
            nets = ", ".join(net for net, _ in outputs) or "an unconnected output"
            raise ChainFault(f"{module.name} chain {start}: broken after {length} flops at {nets}")
        if len(found) > 1:
            names = ", ".join(name for _, name, _, _ in found[:4])
            raise ChainFault(f"{module.name} chain {start}: forks after {length} flops into {names}")
        kind, name, outputs, step_inverted = found[0]
        inverted ^= step_inverted
        if kind == "end":
            return length, inverted, flops
        if name in elements:
            raise ChainFault(f"{module.name} chain {start}: loops back to {name}")
        elements.add(name)
        if kind == "flop":
            length += 1
            flops.append(name)
        else:
            block_length, block_inverted = block_lengths[module.instances[name][0]]
            length += block_length
            inverted ^= block_inverted


def trace_level(modules, top, chains, block_ports, exceptions):
    """Chains of the top module, with blocks traced first on their own chain."""
    faults = []
    block_lengths = {}
    used = {cell for module in modules.values() for cell, _ in module.instances.values() if cell in modules}
    for name in sorted(used):
        block = modules[name]
        scan_in, scan_out = block_ports
        try:
            length, inverted, flops = trace_chain(block, scan_in, scan_out, modules, block_ports, {})
        except ChainFault as fault:
            faults.append(str(fault))
            length, inverted, flops = 0, False, []
        block_lengths[name] = (length, inverted)
        faults += coverage(block, flops, exceptions, False)
        print(f"block {name}: chain of {length} flops{' inverting' if inverted else ''}")

    results = []
    on_chains = []
    module = modules[top]
    for start, target in chains:
        try:
            length, inverted, flops = trace_chain(module, start, target, modules, block_ports, block_lengths)
            results.append((start, target, length, inverted))
            on_chains += flops
        except ChainFault as fault:
            faults.append(str(fault))
            results.append((start, target, None, False))
    faults += coverage(module, on_chains, exceptions, True)
    return results, faults


def coverage(module, on_chain, exceptions, top_level):
    faults = []
    scan = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.fullmatch(cell)]
    plain = [name for name, (cell, _) in module.instances.items() if PLAIN_FLOP.fullmatch(cell)]
    missing = sorted(set(scan) - set(on_chain))
    if missing:
        faults.append(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    listed = sorted(name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in exceptions))
    unlisted = sorted(set(plain) - set(listed))
    for name in listed:
        print(f"note: {module.name}: {name} is a listed exception without scan")
    unused = [pattern for pattern in exceptions
              if top_level and not any(fnmatch.fnmatchcase(name, pattern) for name in plain)]
    for pattern in unused:
        faults.append(f"{module.name}: the listed exception {pattern} matches no flop without scan")
    if unlisted:
        faults.append(f"{module.name}: {len(unlisted)} flops or latches without scan and not listed as exceptions, "
                      f"first {unlisted[0]}")
    return faults


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_bench(path, module, chains, clocks, holds, cycles):
    """A bench that shifts every chain at once and prints each cycle's bits."""
    inputs = {name: width for name, (direction, width) in module.ports.items() if direction == "input"}
    drives = {name: "'0" for name in inputs}
    for name, value in holds.items():
        drives[name] = f"'{value}" if value in ("0", "1") else value
    for name in clocks:
        drives[name] = "{%d{clock}}" % bus_width(inputs[name]) if inputs[name] else "clock"
    chain_in = {}
    for index, (start, _, _, _) in enumerate(chains):
        base, bit = port_bit(start)
        chain_in.setdefault(base, {})[bit] = index
    for base, bits in chain_in.items():
        if base not in inputs:
            raise ChainFault(f"{base}: no such input of {module.name}")
        if None in bits:
            drives[base] = f"stream[{bits[None]}]"
        else:
            width = bus_width(inputs[base])
            drives[base] = "{" + ", ".join(f"stream[{bits[bit]}]" if bit in bits else "1'b0"
                                           for bit in reversed(range(width))) + "}"
    outputs = [port_bit(target) for _, target, _, _ in chains]

    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;",
             f"    localparam int CHAINS = {len(chains)};", f"    localparam int CYCLES = {cycles};",
             "    logic clock = 1'b0;", "    logic [CHAINS-1:0] stream = '0;", "    logic [CHAINS-1:0] seen;",
             "    logic [31:0] lfsr = 32'h1ace_b00c;"]
    for name, (direction, width) in module.ports.items():
        if direction == "output":
            lines.append(f"    wire {width or ''} {name};")
    connections = [f"        .{name} ({drives[name]})" for name in inputs]
    connections += [f"        .{name} ({name})" for name, (direction, _) in module.ports.items() if direction == "output"]
    lines.append(f"    {module.name} dut (\n" + ",\n".join(connections) + "\n    );")
    for index, (base, bit) in enumerate(outputs):
        lines.append(f"    assign seen[{index}] = {base}{'' if bit is None else f'[{bit}]'};")
    lines += [
        "    initial begin",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "                stream[chain] = lfsr[0];",
        "            end",
        "            $display(\"SHIFT %0d %b %b\", cycle, stream, seen);",
        "            #10 clock = 1'b1;",
        "            #25 clock = 1'b0;",
        "            #15;",
        "        end",
        "        $display(\"END\");",
        "        $finish;",
        "    end",
        "endmodule", ""]
    path.write_text("\n".join(lines))


def bus_width(width):
    if not width:
        return 1
    high, low = (int(value) for value in width.strip("[]").split(":"))
    return abs(high - low) + 1


def simulate(args, modules, results):
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    longest = max(length for _, _, length, _ in results)
    cycles = longest + MARGIN_CYCLES
    holds = dict(hold.split("=", 1) for hold in args.hold)
    write_bench(build / "scan_shift_bench.sv", modules[args.top], results, args.clock, holds, cycles)

    sram_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    # Other SRAM masters of the netlists, such as the derivative's ring macro
    masters = {f"{name}.v" for path in args.netlist
               for name in re.findall(r"^\s*(RM_IHPSG13_\w+)\s", pathlib.Path(path).read_text(), re.M)}
    files = [str(sram_dir / name) for name in SRAM_MODELS + sorted(masters - set(SRAM_MODELS))]
    try:
        files += [str(cell_models(args.liberty, build))]
    except RuntimeError as error:
        raise ChainFault(str(error))
    files += [str(HERE / "sim_cells.sv")] + args.model + args.netlist
    files.append(str(build / "scan_shift_bench.sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL",
               "--top-module", "scan_shift_bench", "-Mdir", str(build / "obj"), "-o", "scan_shift"] + files
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise ChainFault(f"the shift bench did not build, see {build / 'build.log'}")
    run = subprocess.run([str(build / "obj" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True)
    (build / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode or "END" not in run.stdout.split():
        raise ChainFault(f"the shift bench ended early, see {build / 'run.log'}")

    streams_in, streams_out = [], []
    for line in run.stdout.splitlines():
        words = line.split()
        if words and words[0] == "SHIFT":
            streams_in.append(words[2][::-1])
            streams_out.append(words[3][::-1])
    return streams_in, streams_out


def compare(results, streams_in, streams_out):
    faults = []
    cycles = len(streams_in)
    for index, (start, target, length, inverted) in enumerate(results):
        sent = [int(bits[index]) for bits in streams_in]
        got = [bits[index] for bits in streams_out]
        expected = [str(sent[cycle - length] ^ inverted) for cycle in range(length, cycles)]
        if got[length:] == expected:
            print(f"{start:<14} {target:<14} {length:6d} flops  shifted")
            continue
        delays = [delay for delay in range(cycles - 16)
                  if got[delay:] == [str(sent[cycle - delay] ^ inverted) for cycle in range(delay, cycles)]]
        seen = f"it shifts with a delay of {delays[0]}" if delays else "the output never follows the input"
        faults.append(f"chain {start} to {target}: expected a delay of {length} cycles, {seen}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's and every block's")
    parser.add_argument("--model", action="append", default=[], help="model of a black box")
    parser.add_argument("--liberty", required=True, help="cell Liberty for the cell models")
    parser.add_argument("--chain", action="append", required=True, help="SCAN_IN:SCAN_OUT ports")
    parser.add_argument("--block-ports", default="scan_in:scan_out")
    parser.add_argument("--clock", action="append", required=True, help="clock port, shifted together")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE during the shift")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instance pattern of a flop that the specification leaves off the chains")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in args.netlist + args.model + [args.liberty]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"FAIL: missing input {path}")
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL: no module {args.top} in {' '.join(args.netlist)}")
    chains = [tuple(chain.split(":")) for chain in args.chain]
    block_ports = tuple(args.block_ports.split(":"))

    results, faults = trace_level(modules, args.top, chains, block_ports, args.unscanned)
    traced = [result for result in results if result[2] is not None]
    for start, target, length, inverted in traced:
        print(f"chain {start} to {target}: {length} flops{' inverting' if inverted else ''}")
    if traced:
        try:
            streams_in, streams_out = simulate(args, modules, traced)
            faults += compare(traced, streams_in, streams_out)
        except ChainFault as fault:
            faults.append(str(fault))

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS: {len(traced)} chains shift their full length")


if __name__ == "__main__":
    main()
