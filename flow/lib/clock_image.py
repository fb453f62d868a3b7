# ==============================================================================
# clock_image.py : clock tree picture with the clock gates marked
# ==============================================================================

import os
import re
import sys

import pya


def fail(message):
    print(f"clock_image.py: {message}", file=sys.stderr)
    sys.exit(1)


gds_path = os.environ["GDS"]
def_path = os.environ["DEF"]
image_path = os.environ["IMAGE"]
clock_port = os.environ.get("CLOCK_PORT", "cclk")
width = int(os.environ.get("WIDTH", "1600"))
every_gate = os.environ.get("EVERY_GATE", "1") == "1"
marked_pattern = re.compile(os.environ["MARK"]) if os.environ.get("MARK") else None
marked_label = os.environ.get("MARK_LABEL", "marked registers")
delay_pattern = re.compile(os.environ["DELAY_CELLS"]) if os.environ.get("DELAY_CELLS") else None

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
if not os.path.isfile(def_path):
    fail(f"no DEF at {def_path}")
text = open(def_path).read()


def section(name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section in {def_path}")
    return text[start:end]


design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
die = pya.DBox(*die)

components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section("COMPONENTS"), re.M):
    name, master, x, y, orientation = match.groups()
    components[name] = (master, int(x) / units, int(y) / units, orientation)

pins = {}
for match in re.finditer(r"^\s*- (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section("PINS"), re.M):
    pins[match.group(1)] = pya.DPoint(int(match.group(2)) / units, int(match.group(3)) / units)

# A pad's outer net (the top's clock ports) stands among the special nets.
nets = {}
net_of = {}
net_text = section("NETS") + (section("SPECIALNETS") if "\nSPECIALNETS " in text else "")
for match in re.finditer(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", net_text, re.M):
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    nets[match.group(1)] = connections
    for connection in connections:
        net_of[connection] = match.group(1)

gates = sorted(name for name, (master, *_) in components.items() if master.startswith("sg13g2_slgcp"))
if not gates:
    fail(f"no clock gate in {def_path}")
unloaded = [gate for gate in gates if len(nets.get(net_of.get((gate, "GCLK")), [])) < 2]
if unloaded:
    fail(f"{len(unloaded)} clock gates without a load, first {unloaded[0]}")
if ("PIN", clock_port) not in net_of:
    fail(f"no net on port {clock_port}")

# ------------------------------------------------------------------------------
# Layout and pin positions
# ------------------------------------------------------------------------------
view = pya.LayoutView()
index = view.load_layout(gds_path, 0)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

orientations = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "E": pya.DTrans.R270, "W": pya.DTrans.R90,
                "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FE": pya.DTrans.M135, "FW": pya.DTrans.M45}
pin_labels = {}


def pin_label(master, pin):
    if (master, pin) not in pin_labels:
        cell = layout.cell(master)
        found = None
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each(pya.Shapes.STexts):
                if shape.text_string == pin:
                    found = shape.dtext.trans.disp.to_p()
        pin_labels[(master, pin)] = found
    return pin_labels[(master, pin)]


def is_macro(master):
    return not master.startswith(("sg13g2_", "bondpad"))


def placement(instance):
    master, x, y, orientation = components[instance]
    cell = layout.cell(master)
    rotation = orientations[orientation]
    outline = rotation * cell.dbbox()
    return cell, pya.DTrans(rotation, x - outline.left, y - outline.bottom)


# Small cells are drawn at their centre. The SRAMs are large, so their clock
# is drawn to the pin label in the macro's own layout.
def position(instance, pin):
    if instance == "PIN":
        return pins[pin]
    master, x, y, orientation = components[instance]
    if layout.cell(master) is None:
        return pya.DPoint(x, y)
    cell, place = placement(instance)
    label = pin_label(master, pin) if is_macro(master) else None
    return place * label if label else (place * cell.dbbox()).center()


# ------------------------------------------------------------------------------
# Clock tree walk
# ------------------------------------------------------------------------------
# Nets below a gate output count as gated. In the slice the gate outputs are
# also roots, so a gate off the cclk tree still has its loads drawn. At the
# top only the port's own tree is walked, through its pad.
outputs = ("X", "Y", "GCLK", "p2c")
root = net_of[("PIN", clock_port)]
pending = [(root, ("PIN", clock_port), False)]
if every_gate:
    pending += [(net_of[(gate, "GCLK")], (gate, "GCLK"), True) for gate in gates]
drawn = {}
flops = {False: [], True: []}
macro_pins = []
while pending:
    net, driver, gated = pending.pop()
    if net in drawn:
        continue
    drawn[net] = (driver, gated)
    for instance, pin in nets[net]:
        if (instance, pin) == driver or instance == "PIN":
            continue
        master = components[instance][0]
        if master.startswith("bondpad"):
            continue
        below = [(instance, output) for output in outputs if (instance, output) in net_of]
        if below:
            for output in below:
                pending.append((net_of[output], output, gated or master.startswith("sg13g2_slgcp")))
        elif is_macro(master):
            macro_pins.append((instance, pin))
        else:
            flops[gated].append((instance, pin))

clocked = {instance for net in drawn for instance, pin in nets[net] if pin == "CLK"}
unclocked = [gate for gate in gates if gate not in clocked]
if not every_gate:
    gates = [gate for gate in gates if gate in clocked]
elif unclocked:
    print(f"clock_image.py: {len(unclocked)} gates not clocked from {clock_port}, first {unclocked[0]}", file=sys.stderr)

marked = []
if marked_pattern:
    marked = [(instance, pin) for loads in flops.values() for instance, pin in loads
              if marked_pattern.search(instance.replace("\\", ""))]
    if not marked:
        fail(f"no clocked register matches {marked_pattern.pattern}")
delays = []
if delay_pattern:
    delays = sorted({driver[0] for driver, gated in drawn.values()
                     if driver[0] != "PIN" and delay_pattern.search(driver[0])})

# ------------------------------------------------------------------------------
# Drawing layers
# ------------------------------------------------------------------------------
# Later layers are drawn over earlier ones.
styles = [
    ("die",           0xf6f6f6, 0x909090, 1),
    ("sram",          0xe0e0e0, 0x909090, 1),
    ("names",         0x9a9a9a, 0x9a9a9a, 1),
    ("gated",         0xf08a30, 0xf08a30, 1),
    ("ungated",       0x1f5fbf, 0x1f5fbf, 2),
    ("gated flops",   0x8a3c00, 0x8a3c00, 1),
    ("ungated flops", 0x102a58, 0x102a58, 1),
    ("clock pins",    0x000000, 0x000000, 1),
    ("gates",         0x1db045, 0x063012, 1),
    ("marked",        0xd01c1c, 0x600000, 1),
    ("delay cells",   0x8e44ad, 0x3c1450, 1),
    ("text",          0x202020, 0x202020, 1),
]
shapes = {}
for number, (name, fill, frame, line) in enumerate(styles):
    shapes[name] = top.shapes(layout.layer(pya.LayerInfo(1000 + number, 0, name)))

font = pya.TextGenerator.default_generator()


def write(layer, string, x, y, size):
    region = font.text(string, layout.dbu, size / font.dheight())
    region.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    shapes[layer].insert(region)
    return x + region.bbox().width() * layout.dbu


def triangle(center, size):
    half = size / 2
    return pya.DPolygon([pya.DPoint(center.x - half, center.y - 0.8 * half),
                         pya.DPoint(center.x + half, center.y - 0.8 * half),
                         pya.DPoint(center.x, center.y + 0.9 * half)])


def dot(center, size):
    return pya.DBox(center.x - size / 2, center.y - size / 2, center.x + size / 2, center.y + size / 2)


# ------------------------------------------------------------------------------
# Outline, nets, flops and gates
# ------------------------------------------------------------------------------
shapes["die"].insert(die)
for instance, (master, *_) in components.items():
    if is_macro(master) and layout.cell(master) is not None:
        cell, place = placement(instance)
        box = place * cell.dbbox()
        shapes["sram"].insert(box)
        write("names", instance.replace("\\", ""), box.left + 12, box.top - 36, 16)

net_counts = {False: 0, True: 0}
for net, (driver, gated) in drawn.items():
    start = position(*driver)
    net_counts[gated] += 1
    for load in nets[net]:
        if load != driver:
            shapes["gated" if gated else "ungated"].insert(pya.DEdge(start, position(*load)))

for gated, loads in flops.items():
    for load in loads:
        shapes["gated flops" if gated else "ungated flops"].insert(dot(position(*load), 2.5))
for load in macro_pins:
    shapes["clock pins"].insert(dot(position(*load), 8))
port = pins[clock_port]
shapes["clock pins"].insert(dot(port, 8))
write("text", clock_port, port.x + 10, port.y + 4, 16)
for gate in gates:
    shapes["gates"].insert(triangle(position(gate, "GCLK"), 18))
for load in marked:
    shapes["marked"].insert(dot(position(*load), 14))
for cell in delays:
    shapes["delay cells"].insert(triangle(position(cell, "X"), 24))

# ------------------------------------------------------------------------------
# Title and legend
# ------------------------------------------------------------------------------
text_size = 22
title_band = 2.4 * text_size
margin = 20

write("text", f"{design} clock tree from {clock_port}",
      die.left, die.top + 0.9 * text_size, text_size)

rows = [
    [("ungated", f"ungated tree: {net_counts[False]} nets"),
     ("gated", f"below a gate: {net_counts[True]} nets"),
     ("clock pins", f"{clock_port} port and SRAM clock pins: {len(macro_pins)}")],
    [("gates", f"gates: {len(gates)}"),
     ("gated flops", f"gated flops: {len(flops[True])}"),
     ("ungated flops", f"ungated flops: {len(flops[False])}")],
]
extra = []
if marked:
    extra.append(("marked", f"{marked_label}: {len(marked)}"))
if delay_pattern:
    extra.append(("delay cells", f"delay cells ahead of the tree: {len(delays)}"))
if extra:
    rows.append(extra)
legend_band = (1.8 + 1.6 * len(rows)) * text_size
for row, entries in enumerate(rows):
    x = die.left
    y = die.bottom - (1.7 + 1.6 * row) * text_size
    for name, label in entries:
        middle = pya.DPoint(x + text_size / 2, y + 0.4 * text_size)
        if name in ("ungated", "gated"):
            for offset in (-1, 0, 1):
                shapes[name].insert(pya.DEdge(x - 4, middle.y + offset, x + text_size + 4, middle.y + offset))
        elif name in ("gates", "delay cells"):
            shapes[name].insert(triangle(middle, text_size))
        else:
            shapes[name].insert(dot(middle, text_size / 2))
        x = max(write("text", label, x + 1.5 * text_size, y, text_size) + 2 * text_size, x + 520)

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------
# Only the drawing layers are shown. The full GDS in grey hides the SRAMs
# in the standard cell area around them.
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer >= 1000:
        name, fill, frame, line = styles[properties.source_layer - 1000]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = line
        properties.dither_pattern = 0
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
frame = pya.DBox(die.left - margin, die.bottom - legend_band, die.right + margin, die.top + title_band)
height = int(round(width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image(image_path, width, height)
print(f"clock_image.py: {len(gates)} gates, {len(flops[True])} gated and {len(flops[False])} ungated flops in {image_path}")
