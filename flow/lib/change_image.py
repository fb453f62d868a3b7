# ==============================================================================
# change_image.py : metal shapes that a change added and removed
# ==============================================================================

import os
import sys

import pya

released_path = os.environ["RELEASED"]
changed_path = os.environ["CHANGED"]
image_path = os.environ["IMAGE"]
window = [float(value) for value in os.environ["WINDOW"].split()]
width = int(os.environ.get("WIDTH", "1400"))

# Drawing purposes of the signal layers a change may touch, by GDS number
LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
CELL_OUTLINE = (189, 4)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"change_image.py: {path} holds {len(top)} top cells")
    return layout, top[0]


def region(layout, top, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    shapes = pya.Region(top.begin_shapes_rec_overlapping(index, box))
    return shapes & pya.Region(box)


released, released_top = load(released_path)
changed, changed_top = load(changed_path)
box = pya.DBox(*window).to_itype(changed.dbu)

# Picture layout: the changed layout's metal as background, with what the
# change removed and added drawn over it
picture = pya.Layout()
picture.dbu = changed.dbu
cell = picture.create_cell("change")
background = picture.layer(1, 0)
removed = picture.layer(2, 0)
added = picture.layer(3, 0)
outlines = picture.layer(4, 0)

counts = {}
for name, layer in LAYERS.items():
    before = region(released, released_top, layer, box)
    after = region(changed, changed_top, layer, box)
    gone = before - after
    new = after - before
    cell.shapes(background).insert(after)
    cell.shapes(removed).insert(gone)
    cell.shapes(added).insert(new)
    counts[name] = (gone.count(), new.count())
cell.shapes(outlines).insert(region(changed, changed_top, CELL_OUTLINE, box))
if not any(sum(pair) for pair in counts.values()):
    sys.exit(f"change_image.py: no metal differs inside {window}")

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
styles = [(background, "#d8d8d8", 0), (outlines, "#909090", 1), (removed, "#2060d0", 0), (added, "#d02020", 0)]
for layer, colour, hollow in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(*window))
view.save_image(image_path, width, int(width * (window[3] - window[1]) / (window[2] - window[0])))
summary = ", ".join(f"{name} -{gone}/+{new}" for name, (gone, new) in counts.items())
print(f"change_image.py: {image_path}: {summary}")
