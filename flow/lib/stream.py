# ==============================================================================
# stream.py : GDS of a routed level from its DEF and the cell layouts
# ==============================================================================
"""Run as: klayout -zz -r flow/lib/stream.py, with DEF, GDS, LEF_FILES, CELL_GDS and LAYER_MAP set.

EMPTY_CELLS names black boxes that may stay without layout.
"""

import os
import sys

import pya


def stop(message):
    # KLayout leaves with status 0 on SystemExit with a text, so the message
    # goes to stderr and the status is set explicitly.
    print(f"stream.py: {message}", file=sys.stderr)
    sys.exit(1)


lef_files = os.environ["LEF_FILES"].split()
cell_gds = os.environ["CELL_GDS"].split()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# Every cell and macro comes from its own GDS; the LEF only names them, so no
# LEF geometry may stand in for a missing layout.
layouts = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    layouts.append(library)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = layouts

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.read(os.environ["DEF"], options)

top = layout.top_cells()
if len(top) != 1:
    stop(f"expected one top cell, found {len(top)}")

# The reader puts the DEF's fill into a cell of its own, which the database
# does not hold, so the fill moves up into the top cell.
for instance in list(top[0].each_inst()):
    if instance.cell.name == f"{top[0].name}_DEF_FILL":
        fill_cell = instance.cell_index
        instance.flatten()
        layout.delete_cell(fill_cell)
black_boxes = set(os.environ.get("EMPTY_CELLS", "").split())
empty = sorted({layout.cell(index).name for index in top[0].each_child_cell()
                if layout.cell(index).bbox().empty()} - black_boxes)
if empty:
    stop(f"cells without layout: {' '.join(empty[:10])}")

layout.write(os.environ["GDS"])
print(f"stream.py: wrote {os.environ['GDS']} with top cell {top[0].name}")
