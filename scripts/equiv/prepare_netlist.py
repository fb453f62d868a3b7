#!/usr/bin/env python3
# ==============================================================================
# prepare_netlist.py : flat netlist copy for the release proof
# ==============================================================================
"""Write a copy of a flat Verilog netlist for the release equivalence proof.

Pad cells whose one logic output follows one input, by the function in their
Liberty file, become the given buffer cell. The equivalence checker takes pad
cells for boxes, which would leave scan_en free behind its pad and let every
new clock gate open.

Pins of instances of the --open modules are left open where their net reaches
nothing else. Synthesis gives each open pin of a kept box a net of its own,
and the checker takes such nets for different connections.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def liberty_followers(path):
    """Pad cells of a Liberty file whose one output repeats one input pin."""
    text = open(path).read()
    followers = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[cell.end():block_end(text, cell.end())]
        if not re.search(r"\bpad_cell\s*:\s*true\b", body):
            continue
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():block_end(body, pin.end())]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1).strip() if function else None)
        outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
        inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
        if len(outputs) == 1 and len(inputs) == 1 and pins[outputs[0]][1] == inputs[0]:
            followers[cell.group(1)] = (inputs[0], outputs[0])
    return followers


def net(name):
    """An escaped name needs the space that ends it."""
    return name + " " if name.startswith("\\") else name


def block_end(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("prepare_netlist.py: unbalanced braces in a Liberty file")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--pad-lib", action="append", default=[])
    parser.add_argument("--buffer", nargs=3, metavar=("CELL", "INPUT", "OUTPUT"))
    parser.add_argument("--open", action="append", default=[])
    args = parser.parse_args()

    followers = {}
    for path in args.pad_lib:
        followers.update(liberty_followers(path))
    if args.pad_lib and not followers:
        sys.exit("prepare_netlist.py: no pad cell with a following output in " + " ".join(args.pad_lib))
    if followers and not args.buffer:
        sys.exit("prepare_netlist.py: --pad-lib needs --buffer")

    text = open(args.netlist).read()
    uses = {}
    for word in re.findall(r"\\\S+|[A-Za-z_][\w$]*", text):
        uses[word] = uses.get(word, 0) + 1

    counts = {"pads": 0, "opened": 0, "boxes": 0}

    def lone(wire):
        declared = re.search(rf"^\s*wire\s+{re.escape(wire)}\s*;", text, re.M)
        return bool(wire) and declared is not None and uses.get(wire, 0) == 2

    def rewrite(match):
        indent, module, name, body = match.groups()
        if module in followers:
            pins = dict(CONNECTION.findall(body))
            source, target = followers[module]
            if set(pins) != {source, target}:
                sys.exit(f"prepare_netlist.py: {name.strip()} ({module}) has pins {sorted(pins)}")
            cell, cell_input, cell_output = args.buffer
            counts["pads"] += 1
            return (f"{indent}{cell} {name.strip()} (\n{indent}  .{cell_input}({net(pins[source])}),\n"
                    f"{indent}  .{cell_output}({net(pins[target])})\n{indent});")
        if module in args.open:
            counts["boxes"] += 1

            def pin(connected):
                if lone(connected.group(2)):
                    counts["opened"] += 1
                    return f".{connected.group(1)}()"
                return connected.group(0)

            return match.group(0)[:match.start(4) - match.start(0)] + CONNECTION.sub(pin, body) + ");"
        return match.group(0)

    text = INSTANCE.sub(rewrite, text)
    if args.pad_lib and counts["pads"] == 0:
        sys.exit("prepare_netlist.py: no pad of the Liberty files in the netlist")
    if args.open and counts["boxes"] == 0:
        sys.exit("prepare_netlist.py: no instance of " + " ".join(args.open))
    sys.stdout.write(text)
    if args.pad_lib or args.open:
        sys.stderr.write(f"prepare_netlist.py: {counts['pads']} pads as buffers, "
                         f"{counts['opened']} pins of {counts['boxes']} boxes left open\n")


if __name__ == "__main__":
    main()
