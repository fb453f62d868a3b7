# ==============================================================================
# spare_image.py : layout picture with the spare groups marked
# ==============================================================================

import os
import re
import sys

import pya

gds_path = os.environ["GDS"]
def_path = os.environ["DEF"]
image_path = os.environ["IMAGE"]
marker_size = float(os.environ.get("MARKER_SIZE", "30"))
width = int(os.environ.get("WIDTH", "1600"))

# Spare cells from the DEF, by group
text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
groups = {}
for match in re.finditer(r"- (spare_\d+)_\S+ \S+ .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    groups.setdefault(match.group(1), []).append((int(match.group(2)) / units, int(match.group(3)) / units))
if not groups:
    # SystemExit with a message leaves the run with status 0 in KLayout
    sys.stderr.write(f"spare_image.py: no spare cells in {def_path}\n")
    sys.exit(1)

# Layout with a marker layer
view = pya.LayoutView()
index = view.load_layout(gds_path, 0)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker = layout.layer(pya.LayerInfo(1000, 0, "spare groups"))
for places in groups.values():
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    half = marker_size / 2
    top.shapes(marker).insert(pya.DBox(x - half, y - half, x + half, y + half))

view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source_layer == 1000:
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(image_path, width, int(width * box.height() / box.width()))
print(f"spare_image.py: {len(groups)} groups marked in {image_path}")
