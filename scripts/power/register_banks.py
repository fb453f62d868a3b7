#!/usr/bin/env python3
# ==============================================================================
# register_banks.py : register banks, load conditions and load duty
# ==============================================================================
"""Register banks of the flat RTL, their load conditions and their load duty in a bench run."""

import argparse
import collections
import fnmatch
import json
import math
import pathlib
import re
import sys

FLOP_TYPES = {"$dff", "$adff", "$aldff"}
MUX_TYPES = {"$mux", "$bwmux"}
SUPPORT_LIMIT = 10
CONE_LIMIT = 400
CUBE_LIMIT = 512
TERM_LIMIT = 6
TEXT_LIMIT = 200

# Clock input and enable of the kit's clock gate. Its test enable is left
# out, because scan is never on in a functional bench run.
GATE_CLOCK = "CLK"
GATE_ENABLE = "GATE"


class Fault(Exception):
    pass


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


# ------------------------------------------------------------------------------
# Decision diagrams
# ------------------------------------------------------------------------------
class Diagram:
    """Reduced ordered decision diagrams over netlist bits, 0 and 1 as leaves."""

    def __init__(self):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.levels = {}
        self.bits = []
        self.memo = {}

    def variable(self, bit):
        if bit not in self.levels:
            self.levels[bit] = len(self.bits)
            self.bits.append(bit)
        return self.node(self.levels[bit], 0, 1)

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.memo:
            return self.memo[key]
        top = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])

        def cofactor(n, value):
            level, low, high = self.nodes[n]
            return n if level != top else (high if value else low)

        result = self.node(top, self.ite(cofactor(f, 0), cofactor(g, 0), cofactor(h, 0)),
                           self.ite(cofactor(f, 1), cofactor(g, 1), cofactor(h, 1)))
        self.memo[key] = result
        return result

    def negate(self, f):
        return self.ite(f, 0, 1)

    def cubes(self, f):
        found = []

        def walk(n, path):
            if n == 0:
                return
            if n == 1:
                found.append(frozenset(path))
                if len(found) > CUBE_LIMIT:
                    raise OverflowError
                return
            level, low, high = self.nodes[n]
            walk(low, path + [(self.bits[level], 0)])
            walk(high, path + [(self.bits[level], 1)])

        walk(f, [])
        return found


def simplify(cubes):
    """Absorption and merging of cubes that differ in one literal."""
    terms = set(cubes)
    changed = True
    while changed:
        changed = False
        for first in sorted(terms, key=len):
            if first not in terms:
                continue
            for second in list(terms):
                if second == first or second not in terms:
                    continue
                if first <= second:
                    terms.discard(second)
                    changed = True
                    continue
                for bit, value in first:
                    if (bit, 1 - value) in second and first - {(bit, value)} <= second - {(bit, 1 - value)}:
                        terms.discard(second)
                        terms.add(second - {(bit, 1 - value)})
                        changed = True
                        break
    return terms


# ------------------------------------------------------------------------------
# Cell values
# ------------------------------------------------------------------------------
def extend(value, width, to, signed):
    if signed and width and value >> (width - 1) & 1:
        value -= 1 << width
    return value & ((1 << to) - 1) if to else 0


def signed_value(value, width):
    return value - (1 << width) if width and value >> (width - 1) & 1 else value


def cell_value(cell, inputs):
    """Output value of a word-level cell; None for a cell type it cannot evaluate."""
    kind = cell["type"]
    parameters = cell["parameters"]
    a_width = number(parameters.get("A_WIDTH", "0"))
    b_width = number(parameters.get("B_WIDTH", "0"))
    y_width = len(cell["connections"].get("Y", []))
    signed = number(parameters.get("A_SIGNED", "0")) and number(parameters.get("B_SIGNED", "1"))
    a = inputs.get("A", 0)
    b = inputs.get("B", 0)
    mask = (1 << y_width) - 1
    if kind in ("$not", "$pos", "$neg"):
        a = extend(a, a_width, y_width, number(parameters.get("A_SIGNED", "0")))
        return {"$not": ~a, "$pos": a, "$neg": -a}[kind] & mask
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a, b = extend(a, a_width, y_width, signed), extend(b, b_width, y_width, signed)
        return {"$and": a & b, "$or": a | b, "$xor": a ^ b, "$xnor": ~(a ^ b)}[kind] & mask
    if kind in ("$add", "$sub", "$mul"):
        a, b = extend(a, a_width, y_width, signed), extend(b, b_width, y_width, signed)
        return {"$add": a + b, "$sub": a - b, "$mul": a * b}[kind] & mask
    if kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge"):
        width = max(a_width, b_width)
        a, b = extend(a, a_width, width, signed), extend(b, b_width, width, signed)
        if signed:
            a, b = signed_value(a, width), signed_value(b, width)
        result = {"$eq": a == b, "$ne": a != b, "$lt": a < b, "$le": a <= b, "$gt": a > b, "$ge": a >= b}[kind]
        return int(result)
    if kind in ("$reduce_or", "$reduce_bool"):
        return int(a != 0)
    if kind == "$reduce_and":
        return int(a == (1 << a_width) - 1)
    if kind in ("$reduce_xor", "$reduce_xnor"):
        return (bin(a).count("1") & 1) ^ (kind == "$reduce_xnor")
    if kind == "$logic_not":
        return int(a == 0)
    if kind == "$logic_and":
        return int(a != 0 and b != 0)
    if kind == "$logic_or":
        return int(a != 0 or b != 0)
    if kind == "$mux":
        return inputs["B"] if inputs["S"] else inputs["A"]
    if kind == "$bwmux":
        return (inputs["A"] & ~inputs["S"]) | (inputs["B"] & inputs["S"])
    if kind == "$pmux":
        width = y_width
        for index in range(len(cell["connections"]["S"])):
            if inputs["S"] >> index & 1:
                return inputs["B"] >> (index * width) & mask
        return inputs["A"]
    return None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        design = json.loads(pathlib.Path(path).read_text())
        if top not in design.get("modules", {}):
            raise Fault(f"{path} has no module {top}")
        module = design["modules"][top]
        self.boxes = {name for name, body in design["modules"].items()
                      if number(body.get("attributes", {}).get("blackbox", "0"))}
        self.cells = module["cells"]
        self.wires = module["netnames"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.references = collections.defaultdict(list)
        for name, wire in self.wires.items():
            offset = wire.get("offset", 0)
            width = len(wire["bits"])
            for position, bit in enumerate(wire["bits"]):
                if isinstance(bit, int):
                    index = offset + width - 1 - position if wire.get("upto") else offset + position
                    self.references[bit].append((name, index, width, bool(wire["hide_name"])))
        self.public = {bit for bit, refs in self.references.items() if any(not hidden for *_, hidden in refs)}
        self.flops = {name: cell for name, cell in self.cells.items() if cell["type"] in FLOP_TYPES}
        self.flop_outputs = {bit for cell in self.flops.values() for bit in cell["connections"]["Q"]}
        other = sorted({cell["type"] for cell in self.cells.values()
                        if ("dff" in cell["type"] or "dlatch" in cell["type"] or cell["type"].startswith("$mem"))
                        and cell["type"] not in FLOP_TYPES})
        if other:
            raise Fault(f"storage cells of a kind the census does not read: {', '.join(other)}")

    def verilog_reference(self, bit):
        """A name of the bit as write_verilog -norename declares it."""
        name, index, width, _ = self.references[bit][0]
        escaped = "\\" + name + " "
        return escaped if width == 1 else f"{escaped}[{index}]"


# ------------------------------------------------------------------------------
# Load conditions
# ------------------------------------------------------------------------------
class Conditions:
    def __init__(self, netlist):
        self.netlist = netlist
        self.diagram = Diagram()
        self.functions = {}
        self.leaves = {}

    def function(self, bit):
        """Diagram of a select bit, down to named signals, flops and ports."""
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            raise Fault(f"select bit {bit} is undefined")
        if bit not in self.functions:
            self.functions[bit] = self.build(bit)
        return self.functions[bit]

    def build(self, bit):
        netlist = self.netlist
        if bit in netlist.public or bit not in netlist.driver:
            return self.diagram.variable(bit)
        name, port, index = netlist.driver[bit]
        cell = netlist.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        pick = lambda signal: signal[index] if len(signal) > 1 else signal[0]
        if kind in MUX_TYPES:
            select = connections["S"][0] if kind == "$mux" else connections["S"][index]
            return self.diagram.ite(self.function(select), self.function(connections["B"][index]),
                                    self.function(connections["A"][index]))
        if kind == "$not" or (kind == "$logic_not" and len(connections["A"]) == 1):
            return self.diagram.negate(self.function(pick(connections["A"])))
        if kind in ("$and", "$or") or (kind in ("$logic_and", "$logic_or")
                                       and len(connections["A"]) == len(connections["B"]) == 1):
            a, b = self.function(pick(connections["A"])), self.function(pick(connections["B"]))
            if kind in ("$and", "$logic_and"):
                return self.diagram.ite(a, b, 0)
            return self.diagram.ite(a, 1, b)
        table = self.truth_table(bit)
        if table is None:
            return self.diagram.variable(bit)
        support, values = table
        return self.from_table(support, values)

    def truth_table(self, bit):
        """Values of a small logic cone over its named inputs, or None."""
        netlist = self.netlist
        support, cone = [], []
        seen = set()

        def visit(current):
            if current in ("0", "1") or current in seen:
                return True
            seen.add(current)
            if current in netlist.public and current != bit or current not in netlist.driver \
                    or current in netlist.flop_outputs:
                support.append(current)
                return len(support) <= SUPPORT_LIMIT
            name = netlist.driver[current][0]
            cell = netlist.cells[name]
            if cell["type"] in netlist.boxes or not cell["type"].startswith("$"):
                support.append(current)
                return len(support) <= SUPPORT_LIMIT
            if name not in cone:
                cone.append(name)
                if len(cone) > CONE_LIMIT:
                    return False
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "input":
                        if not all(visit(b) for b in bits):
                            return False
            return True

        if not visit(bit) or not support:
            return None
        values = []
        for assignment in range(1 << len(support)):
            known = {b: assignment >> k & 1 for k, b in enumerate(support)}
            value = self.evaluate(bit, known, {})
            if value is None:
                return None
            values.append(value)
        return support, values

    def evaluate(self, bit, known, cache):
        if bit in ("0", "1"):
            return int(bit)
        if bit in known:
            return known[bit]
        name, port, index = self.netlist.driver[bit]
        if name not in cache:
            cell = self.netlist.cells[name]
            inputs = {}
            for input_port, bits in cell["connections"].items():
                if cell["port_directions"][input_port] != "input":
                    continue
                word = 0
                for position, input_bit in enumerate(bits):
                    value = self.evaluate(input_bit, known, cache)
                    if value is None:
                        return None
                    word |= value << position
                inputs[input_port] = word
            cache[name] = cell_value(cell, inputs)
        if cache[name] is None:
            return None
        return cache[name] >> index & 1

    def from_table(self, support, values):
        def split(level, chunk):
            if all(v == chunk[0] for v in chunk):
                return chunk[0]
            half = len(chunk) // 2
            low, high = chunk[0::2], chunk[1::2]
            variable = self.diagram.variable(support[level])
            return self.diagram.ite(variable, split(level + 1, high), split(level + 1, low))
        return split(0, values)

    def hold(self, data, output):
        """Diagram of the condition under which the D input takes Q back."""
        netlist = self.netlist
        memo = {}

        def walk(bit):
            if bit == output:
                return 1
            if bit in memo:
                return memo[bit]
            result = 0
            if isinstance(bit, int) and bit in netlist.driver:
                name, port, index = netlist.driver[bit]
                cell = netlist.cells[name]
                connections = cell["connections"]
                if cell["type"] in MUX_TYPES:
                    select = connections["S"][0] if cell["type"] == "$mux" else connections["S"][index]
                    high, low = walk(connections["B"][index]), walk(connections["A"][index])
                    result = high if high == low else self.diagram.ite(self.function(select), high, low)
                elif cell["type"] == "$pmux":
                    width = len(connections["Y"])
                    result = walk(connections["A"][index])
                    for case in reversed(range(len(connections["S"]))):
                        branch = walk(connections["B"][case * width + index])
                        if branch != result:
                            result = self.diagram.ite(self.function(connections["S"][case]), branch, result)
            memo[bit] = result
            return result

        return walk(data)


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
def scope_rank(name, scope, level):
    if name.startswith(scope + "."):
        return 0, name[len(scope) + 1:]
    if level and name.startswith(level + "."):
        return 1, name[len(level) + 1:]
    return 2, name


class Renderer:
    def __init__(self, netlist, diagram):
        self.netlist = netlist
        self.diagram = diagram

    def named(self, bit, scope, level):
        """Public wires holding a bit, nearest the bank's scope first."""
        found = []
        for name, index, width, hidden in self.netlist.references.get(bit, []):
            if hidden:
                continue
            rank, text = scope_rank(name, scope, level)
            found.append(((rank, text.count("."), len(text)), name, text, index, width))
        return sorted(found)

    def vector(self, bits, scope, level, depth):
        if all(b in ("0", "1") for b in bits):
            return str(int("".join(reversed(bits)), 2))
        for _, name, text, _, width in self.named(bits[0], scope, level) if isinstance(bits[0], int) else []:
            wire = self.netlist.wires[name]["bits"]
            if list(bits) == wire:
                return text
            if all(b in wire for b in bits):
                positions = [wire.index(b) for b in bits]
                if positions == list(range(positions[0], positions[0] + len(bits))):
                    offset = self.netlist.wires[name].get("offset", 0)
                    low, high = positions[0] + offset, positions[-1] + offset
                    return f"{text}[{high}:{low}]" if high != low else f"{text}[{low}]"
        if isinstance(bits[0], int) and bits[0] in self.netlist.driver and depth < 3:
            name, port, index = self.netlist.driver[bits[0]]
            cell = self.netlist.cells[name]
            if index == 0 and list(bits) == cell["connections"][port][:len(bits)] \
                    and not any(b in self.netlist.public for b in bits):
                text = self.expression(cell, scope, level, depth + 1)
                if text:
                    return text
        if len(bits) == 1:
            return self.bit(bits[0], scope, level, depth)
        return "{" + ", ".join(self.vector([b], scope, level, depth) for b in reversed(bits)) + "}"

    OPERATORS = {"$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=", "$add": "+",
                 "$sub": "-", "$and": "&", "$or": "|", "$xor": "^", "$logic_and": "&&", "$logic_or": "||"}
    PREFIXES = {"$not": "~", "$logic_not": "!", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&"}

    def expression(self, cell, scope, level, depth):
        connections = cell["connections"]
        if cell["type"] in self.OPERATORS:
            return (f"({self.vector(connections['A'], scope, level, depth)} {self.OPERATORS[cell['type']]} "
                    f"{self.vector(connections['B'], scope, level, depth)})")
        if cell["type"] in self.PREFIXES:
            return self.PREFIXES[cell["type"]] + self.vector(connections["A"], scope, level, depth)
        if cell["type"] == "$bmux" and len(connections["Y"]) == 1:
            return f"{self.vector(connections['A'], scope, level, depth)}[{self.vector(connections['S'], scope, level, depth)}]"
        if cell["type"] == "$mux":
            return (f"({self.vector(connections['S'], scope, level, depth)} ? "
                    f"{self.vector(connections['B'], scope, level, depth)} : "
                    f"{self.vector(connections['A'], scope, level, depth)})")
        return None

    def bit(self, bit, scope, level, depth=0):
        if bit in ("0", "1"):
            return bit
        named = self.named(bit, scope, level)
        if named:
            _, _, text, index, width = named[0]
            return text if width == 1 else f"{text}[{index}]"
        if bit in self.netlist.driver and depth < 4:
            name, port, _ = self.netlist.driver[bit]
            cell = self.netlist.cells[name]
            if len(cell["connections"][port]) == 1:
                text = self.expression(cell, scope, level, depth + 1)
                if text:
                    return text
            source = cell.get("attributes", {}).get("src", "")
            found = re.search(r"([^/]+\.s?v):(\d+)", source)
            if found:
                return f"({cell['type'][1:]} at {found.group(1)}:{found.group(2)})"
        raise Fault(f"no readable name for bit {bit} in {scope}")

    def cube(self, cube, scope, level):
        """One product term, with the bits of a named vector joined into a comparison."""
        values = dict(cube)
        remaining = set(values)
        parts = []
        while remaining:
            best = None
            for bit in sorted(remaining, key=lambda b: self.diagram.levels[b]):
                for rank, name, text, _, width in self.named(bit, scope, level):
                    wire = self.netlist.wires[name]["bits"]
                    covered = [b for b in wire if b in remaining]
                    score = (-len(covered), 0 if len(covered) == len(wire) else 1, rank)
                    if best is None or score < best[0]:
                        best = (score, name, text, covered)
            if best is None or len(best[3]) < 2:
                bit = min(remaining, key=lambda b: self.diagram.levels[b])
                text = self.bit(bit, scope, level)
                parts.append(text if values[bit] else negated(text))
                remaining.discard(bit)
                continue
            _, name, text, covered = best
            wire = self.netlist.wires[name]["bits"]
            offset = self.netlist.wires[name].get("offset", 0)
            positions = sorted(wire.index(b) for b in covered)
            value = sum(values[wire[p]] << (p - positions[0]) for p in positions)
            if len(covered) == len(wire):
                parts.append(f"{text} == {value}")
            elif positions == list(range(positions[0], positions[-1] + 1)):
                parts.append(f"{text}[{positions[-1] + offset}:{positions[0] + offset}] == {value}")
            else:
                for p in positions:
                    literal = f"{text}[{p + offset}]"
                    parts.append(literal if values[wire[p]] else "!" + literal)
            remaining -= set(covered)
        return " && ".join(parts)

    def condition(self, function, scope, level):
        if function == 1:
            return "every cycle"
        if function == 0:
            return "never"
        try:
            cubes = simplify(self.diagram.cubes(function))
        except OverflowError:
            raise Fault(f"the load condition of a bank in {scope} has more than {CUBE_LIMIT} terms")
        terms = sorted((self.cube(c, scope, level) for c in cubes), key=natural)
        text = " || ".join(f"({t})" if (" && " in t or " || " in t) and len(terms) > 1 else t for t in terms)
        if len(terms) <= TERM_LIMIT and len(text) <= TEXT_LIMIT:
            return text
        # Too long to read: the signals it depends on instead
        signals = set()
        for cube in cubes:
            for bit, _ in cube:
                named = self.named(bit, scope, level)
                signals.add(named[0][2] if named else self.bit(bit, scope, level))
        return "logic of " + ", ".join(sorted(signals))


def negated(text):
    if text.startswith("!") and "(" not in text:
        return text[1:]
    if re.fullmatch(r"\(([^()]*) == ([^()]*)\)", text):
        return text.replace(" == ", " != ")
    return "!" + text


# ------------------------------------------------------------------------------
# Census
# ------------------------------------------------------------------------------
def clock_name(netlist, bit):
    """The chip port of a clock that enters through a pad, else its net."""
    if bit in netlist.driver:
        name, port, _ = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] in netlist.boxes and "pad" in cell["connections"]:
            bit = cell["connections"]["pad"][0]
    named = [(len(n), n) for n, _, _, hidden in netlist.references.get(bit, []) if not hidden]
    if not named:
        raise Fault(f"clock bit {bit} has no name")
    return min(named)[1]


def flop_bits(netlist, conditions, gate_pattern):
    """Every flop bit by register path and bit, with its clock and load condition.

    A flop behind a clock gate counts on the gate's own clock, and loads where
    the gate is open as well.
    """
    bits = {}
    for name, cell in sorted(netlist.flops.items()):
        if not name.startswith("$driver$"):
            raise Fault(f"flop {name} carries no register name")
        connections = cell["connections"]
        polarity = number(cell["parameters"].get("CLK_POLARITY", "1"))
        clock, opened = connections["CLK"][0], 1
        while clock in netlist.driver:
            gate = netlist.cells[netlist.driver[clock][0]]
            if not fnmatch.fnmatchcase(gate["type"], gate_pattern):
                break
            opened = conditions.diagram.ite(opened, conditions.function(gate["connections"][GATE_ENABLE][0]), 0)
            clock = gate["connections"][GATE_CLOCK][0]
        for index, output in enumerate(connections["Q"]):
            load = conditions.diagram.negate(conditions.hold(connections["D"][index], output))
            bits[(name[len("$driver$"):], index)] = (clock, polarity, conditions.diagram.ite(load, opened, 0))
    return bits


def split_path(path):
    """Unit instance and register name within it."""
    parts = path.split(".")
    return (parts[0], ".".join(parts[1:])) if len(parts) > 1 else ("", path)


def group_banks(bits, prefix):
    groups = collections.defaultdict(list)
    for (path, index), (clock, polarity, load) in bits.items():
        if prefix and not path.startswith(prefix + "."):
            continue
        unit, register = split_path(path[len(prefix) + 1:] if prefix else path)
        groups[(unit, clock, polarity, load)].append((register, index))
    return groups


def census(args):
    chip = Netlist(args.netlist, args.top)
    chip_conditions = Conditions(chip)
    chip_bits = flop_bits(chip, chip_conditions, args.clock_gates)
    chip_renderer = Renderer(chip, chip_conditions.diagram)
    block = Netlist(args.block_netlist, args.block_module)
    block_conditions = Conditions(block)
    block_bits = flop_bits(block, block_conditions, args.clock_gates)
    block_renderer = Renderer(block, block_conditions.diagram)
    diagram = chip_conditions.diagram

    clocks = {}
    banks = []

    def add_bank(level, unit, registers, flops, condition, counted):
        """counted: owner instance -> (load condition, clock bit, polarity) in the chip."""
        names = set()
        for owner, (function, clock, polarity) in counted.items():
            if (clock, polarity) not in clocks:
                clocks[(clock, polarity)] = len(clocks)
            names.add(clock_name(chip, clock) + ("" if polarity else " (falling)"))
            counted[owner] = {"function": function, "clock_index": clocks[(clock, polarity)]}
        if len(names) != 1:
            raise Fault(f"bank {unit}.{registers[0]} of {level} runs on {', '.join(sorted(names))}")
        banks.append({"level": level, "unit": unit, "registers": sorted(set(registers)), "flops": flops,
                      "clock": names.pop(), "condition": condition, "counted": counted})

    # Top level: the chip's flops outside the hardened blocks
    top_bits = {key: value for key, value in chip_bits.items() if split_path(key[0])[0] not in args.block}
    for (unit, clock, polarity, load), members in sorted(group_banks(top_bits, "").items(), key=lambda i: i[0][0]):
        condition = chip_renderer.condition(load, unit, "")
        add_bank(args.top, unit, [r for r, _ in members], len(members), condition,
                 {args.top: (load, clock, polarity)})

    # Hardened block: banks of its own netlist, counted in each instance of the chip
    for (unit, clock, polarity, load), members in sorted(group_banks(block_bits, "").items(), key=lambda i: i[0][0]):
        condition = block_renderer.condition(load, unit, "")
        counted = {}
        for instance in args.block:
            function = 0
            chip_clocks = set()
            for register, index in members:
                path = ".".join(p for p in (instance, unit, register) if p)
                if (path, index) not in chip_bits:
                    raise Fault(f"flop {path}[{index}] of {args.block_module} is missing in {args.top}")
                chip_clock, chip_polarity, chip_load = chip_bits[(path, index)]
                chip_clocks.add((chip_clock, chip_polarity))
                function = diagram.ite(function, 1, chip_load)
            if len(chip_clocks) != 1 or chip_clocks != {(next(iter(chip_clocks))[0], polarity)}:
                raise Fault(f"bank {unit}.{members[0][0]} of {args.block_module} has no single clock in {instance}")
            counted[instance] = (function, *chip_clocks.pop())
        add_bank(args.block_module, unit, [r for r, _ in members], len(members), condition, counted)

    block_total = sum(1 for _ in block_bits)
    for instance in args.block:
        found = sum(1 for path, _ in chip_bits if path.startswith(instance + "."))
        if found != block_total:
            raise Fault(f"{instance} has {found} flops in {args.top}, {args.block_module} has {block_total}")

    # Counting block, appended to the top module of the netlist
    declared = {}
    counters = [(number_, owner, entry["function"], entry["clock_index"]) for number_, bank in enumerate(banks)
                for owner, entry in bank["counted"].items()]
    lines = ["", "  // Register bank census", f"  longint unsigned bank_census_edges [{len(clocks)}];",
             f"  longint unsigned bank_census_loads [{len(counters)}];"]

    def node(n):
        if n in (0, 1):
            return f"1'b{n}"
        if n not in declared:
            level, low, high = diagram.nodes[n]
            low_text, high_text = node(low), node(high)
            declared[n] = f"bank_census_node_{n}"
            lines.append(f"  wire bank_census_node_{n} = {chip.verilog_reference(diagram.bits[level])} ? "
                         f"{high_text} : {low_text};")
        return declared[n]

    enables = [node(function) for _, _, function, _ in counters]
    for (clock, polarity), index in clocks.items():
        lines.append(f"  always @({'posedge' if polarity else 'negedge'} {chip.verilog_reference(clock)}) begin")
        lines.append(f"    bank_census_edges[{index}]++;")
        for counter, ((_, _, _, clock_index), enable) in enumerate(zip(counters, enables)):
            if clock_index == index:
                lines.append(f"    if ({enable} === 1'b1) bank_census_loads[{counter}]++;")
        lines.append("  end")
    lines += [
        "  final begin : bank_census_report",
        "    integer file;",
        "    string path;",
        "    if (!$value$plusargs(\"bank_census=%s\", path)) path = \"bank_census.txt\";",
        "    file = $fopen(path, \"w\");",
        f"    for (int i = 0; i < {len(clocks)}; i++) $fdisplay(file, \"edges %0d %0d\", i, bank_census_edges[i]);",
        f"    for (int i = 0; i < {len(counters)}; i++) $fdisplay(file, \"loads %0d %0d\", i, bank_census_loads[i]);",
        "    $fdisplay(file, \"end\");",
        "    $fclose(file);",
        "  end",
        "",
    ]

    text = pathlib.Path(args.verilog).read_text()
    header = re.search(rf"^module {re.escape(args.top)}\(", text, re.M)
    if not header:
        raise Fault(f"{args.verilog} has no module {args.top}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        raise Fault(f"{args.verilog}: module {args.top} has no end")
    pathlib.Path(args.counted).write_text(text[:end] + "\n".join(lines) + text[end:])

    for counter, (number_, owner, _, clock_index) in enumerate(counters):
        banks[number_]["counted"][owner] = {"counter": counter, "clock_index": clock_index}
    pathlib.Path(args.banks).write_text(json.dumps({"top": args.top, "clocks": len(clocks),
                                                    "counters": len(counters), "banks": banks}, indent=1) + "\n")
    for level in (args.top, args.block_module):
        members = [b for b in banks if b["level"] == level]
        print(f"{level}: {sum(b['flops'] for b in members)} flops in {len(members)} banks")
    print(f"{len(clocks)} clocks, {len(counters)} counters, {len(declared)} condition nodes")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def read_counts(path, clocks, banks):
    if not pathlib.Path(path).is_file():
        raise Fault(f"missing input {path}")
    edges, loads, ended = {}, {}, False
    for number_, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields == ["end"]:
            ended = True
        elif len(fields) == 3 and fields[0] in ("edges", "loads") and fields[1].isdigit() and fields[2].isdigit():
            (edges if fields[0] == "edges" else loads)[int(fields[1])] = int(fields[2])
        else:
            raise Fault(f"unparsed line {number_} in {path}: {line[:80]}")
    if not ended or set(edges) != set(range(clocks)) or set(loads) != set(range(banks)):
        raise Fault(f"{path} is incomplete")
    return edges, loads


def read_rules(path):
    rules = []
    for number_, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) != 4:
            raise Fault(f"unparsed line {number_} in {path}: {line[:80]}")
        rules.append({"level": fields[0], "unit": fields[1], "register": fields[2], "reason": fields[3].strip(),
                      "line": number_, "used": False})
    return rules


def exemption(rules, bank):
    """Reason of the first rule whose patterns name every register of the bank."""
    for rule in rules:
        patterns = rule["register"].split(",")
        if fnmatch.fnmatchcase(bank["level"], rule["level"]) and fnmatch.fnmatchcase(bank["unit"] or "-", rule["unit"]) \
                and all(any(fnmatch.fnmatchcase(r, p) for p in patterns) for r in bank["registers"]):
            rule["used"] = True
            return rule["reason"]
    return None


def table(args):
    census_data = json.loads(pathlib.Path(args.banks).read_text())
    banks = census_data["banks"]
    edges, loads = read_counts(args.counts, census_data["clocks"], census_data["counters"])
    rules = read_rules(args.rules)

    # A hardened block is one row per bank, with the largest duty of its instances.
    for bank in banks:
        if any(edges[entry["clock_index"]] == 0 for entry in bank["counted"].values()):
            raise Fault(f"clock {bank['clock']} of {bank['level']} has no edge in the run")
        bank["duties"] = {owner: loads[entry["counter"]] / edges[entry["clock_index"]]
                          for owner, entry in bank["counted"].items()}
        bank["duty"] = max(bank["duties"].values())
        reason = exemption(rules, bank)
        if reason is None:
            if bank["condition"] == "every cycle":
                reason = "loads every cycle"
            elif bank["flops"] < args.min_flops:
                reason = f"under {args.min_flops} flops"
            elif bank["duty"] >= args.max_duty:
                reason = f"duty {args.max_duty:.2f} or more"
        bank["decision"] = "no gate" if reason else "gate"
        bank["reason"] = reason or ""
    unused = [rule for rule in rules if not rule["used"]]
    if unused:
        raise Fault(f"rule on line {unused[0]['line']} of {args.rules} matches no bank")

    result = {"levels": {}, "rows": []}
    for level in dict.fromkeys(bank["level"] for bank in banks):
        members = [bank for bank in banks if bank["level"] == level]
        gated = [bank for bank in members if bank["decision"] == "gate"]
        result["levels"][level] = {
            "instances": len(members[0]["counted"]),
            "flops": sum(bank["flops"] for bank in members),
            "banks": len(members),
            "gates": len(gated),
            "gated_flops": sum(bank["flops"] for bank in gated),
        }
    for bank in banks:
        result["rows"].append({key: bank[key] for key in ("level", "unit", "registers", "flops", "clock", "condition",
                                                           "duty", "duties", "decision", "reason")})
    pathlib.Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    pathlib.Path(args.text).write_text(text_table(result))
    print(pathlib.Path(args.text).read_text())


def register_list(registers):
    """Words of one array joined into ranges, e.g. entry_store[0..31] or word_rank[0..3][0..7]."""
    words = collections.defaultdict(set)
    plain = []
    for register in registers:
        found = re.fullmatch(r"([^\[]*)((?:\[\d+\])+)", register)
        if found:
            words[found.group(1)].add(tuple(int(i) for i in re.findall(r"\d+", found.group(2))))
        else:
            plain.append(register)
    for name, indices in words.items():
        axes = [sorted({index[axis] for index in indices}) for axis in range(len(next(iter(indices))))]
        whole = len(indices) == math.prod(len(axis) for axis in axes)
        contiguous = all(axis == list(range(axis[0], axis[-1] + 1)) for axis in axes)
        if len(indices) > 1 and whole and contiguous:
            plain.append(name + "".join(f"[{axis[0]}..{axis[-1]}]" if len(axis) > 1 else f"[{axis[0]}]"
                                        for axis in axes))
        else:
            plain += [name + "".join(f"[{i}]" for i in index) for index in sorted(indices)]
    return ", ".join(sorted(plain, key=natural))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def row_order(row):
    return (row["unit"], natural(register_list(row["registers"])))


def text_table(result):
    lines = []
    for level, totals in result["levels"].items():
        duty = "duty" if totals["instances"] == 1 else f"duty (max of {totals['instances']})"
        lines.append(f"{level}: {totals['flops']} flops in {totals['banks']} banks, {totals['gates']} banks "
                     f"with {totals['gated_flops']} flops gated by the rule")
        header = ("unit", "bank", "flops", "clock", duty, "decision", "load condition")
        rows = [(row["unit"], register_list(row["registers"]), str(row["flops"]), row["clock"], f"{row['duty']:.4f}",
                 row["decision"] + (f" ({row['reason']})" if row["reason"] else ""), row["condition"])
                for row in sorted(result["rows"], key=row_order) if row["level"] == level]
        widths = [max(len(h), *(len(r[i]) for r in rows)) if rows else len(h) for i, h in enumerate(header)]
        widths[1] = min(widths[1], 56)
        lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
        for row in rows:
            lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("census")
    step.add_argument("--netlist", required=True)
    step.add_argument("--verilog", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--block-netlist", required=True)
    step.add_argument("--block-module", required=True)
    step.add_argument("--block", action="append", default=[])
    step.add_argument("--clock-gates", required=True, help="cell name pattern of the clock gates")
    step.add_argument("--banks", required=True)
    step.add_argument("--counted", required=True)
    step = commands.add_parser("table")
    step.add_argument("--banks", required=True)
    step.add_argument("--counts", required=True)
    step.add_argument("--rules", required=True)
    step.add_argument("--min-flops", type=int, default=8)
    step.add_argument("--max-duty", type=float, default=0.5)
    step.add_argument("--json", required=True)
    step.add_argument("--text", required=True)
    args = parser.parse_args()
    try:
        census(args) if args.command == "census" else table(args)
    except Fault as fault:
        sys.exit(f"FAIL: {fault}")


if __name__ == "__main__":
    main()
