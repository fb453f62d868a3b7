# ==============================================================================
# chip_image.py : finished chip and one corner of it
# ==============================================================================

import os
import sys

import pya

gds_path = os.environ["GDS"]
image_path = os.environ["IMAGE"]
layer_properties = os.environ["LAYER_PROPERTIES"]
width = int(os.environ.get("WIDTH", "2400"))

# Window in um (x0 y0 x1 y1); the whole sealed die if not given
window = [float(value) for value in os.environ.get("WINDOW", "").split()]

view = pya.LayoutView()
index = view.load_layout(gds_path, 0)
top = view.cellview(index).cell
if not view.load_layer_props(layer_properties):
    sys.stderr.write(f"chip_image.py: no layer properties in {layer_properties}\n")
    sys.exit(1)
view.add_missing_layers()
view.max_hier()

box = pya.DBox(*window) if len(window) == 4 else top.dbbox()
if box.empty() or box.width() <= 0:
    sys.stderr.write(f"chip_image.py: nothing to draw in {gds_path}\n")
    sys.exit(1)
view.zoom_box(box)
view.save_image(image_path, width, int(width * box.height() / box.width()))
print(f"chip_image.py: {image_path}, {box.width():.1f} x {box.height():.1f} um")
