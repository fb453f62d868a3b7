#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : small levels for the layout fingerprint
# ==============================================================================
"""Write a released probe level (GDS and DEF) and its changed copies into a folder."""

import argparse
import pathlib
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "checks"))
from base_layers import read_definitions  # noqa: E402

PURPOSES = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "Metal1.drawing", "Metal1.pin",
            "Via1.drawing", "Metal2.drawing", "Metal2.filler", "Metal2.text"]

# One grid step of the kit (5 nm)
GRID_STEP = 5

COLUMNS = 4
CELL_WIDTH = 2400


def cell_places(cell_shift):
    places = []
    for column in range(COLUMNS):
        x = column * CELL_WIDTH + (cell_shift if column == 2 else 0)
        places.append((f"u_cell_{column}", x, 0, "N"))
        places.append((f"u_cell_{column}_b", x, 7560, "FS"))
    return places


def probe_gds(layers, cell_shift=0, metal_shift=0, via_shift=0, reverse=False):
    layout = db.Layout()
    layout.dbu = 0.001
    index = {name: layout.layer(*number) for name, number in layers.items()}

    # The copy inserts everything in the other order.
    order = reversed if reverse else list

    cell = layout.create_cell("probe_cell")
    for name, box in order([("Activ.drawing", db.Box(300, 300, 2100, 1200)),
                            ("GatPoly.drawing", db.Box(1100, 100, 1230, 3500)),
                            ("Cont.drawing", db.Box(500, 600, 660, 760)),
                            ("Metal1.drawing", db.Box(400, 500, 800, 3400)),
                            ("Metal1.pin", db.Box(400, 500, 800, 3400))]):
        cell.shapes(index[name]).insert(box)

    via = layout.create_cell("probe_via")
    via.shapes(index["Metal1.drawing"]).insert(db.Box(-145, -145, 145, 145))
    via.shapes(index["Via1.drawing"]).insert(db.Box(-95 + via_shift, -95, 95 + via_shift, 95))
    via.shapes(index["Metal2.drawing"]).insert(db.Box(-145, -145, 145, 145))

    top = layout.create_cell("probe_top")
    for _, x, y, orientation in order(cell_places(cell_shift)):
        trans = db.Trans(x, y) if orientation == "N" else db.Trans(db.Trans.M0, x, y)
        top.insert(db.CellInstArray(cell.cell_index(), trans))

    # Wires, vias, fill and a label of the top
    wires = [db.Box(600, 1000 + row * 1000, 9000, 1200 + row * 1000).moved(metal_shift if row == 1 else 0, 0)
             for row in range(3)]
    for wire in order(wires):
        top.shapes(index["Metal2.drawing"]).insert(wire)
    for row in order(range(3)):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(600, 1100 + row * 1000)))
    for column in order(range(6)):
        top.shapes(index["Metal2.filler"]).insert(db.Box(10000 + column * 1500, 500, 11000 + column * 1500, 1500))
    top.shapes(index["Metal2.text"]).insert(db.Text("probe_net", db.Trans(600, 1100)))
    return layout


def probe_def(cell_shift=0, reverse=False):
    places = cell_places(cell_shift)
    lines = [f"    - {name} probe_cell + PLACED ( {x} {y} ) {orientation} ;" for name, x, y, orientation in places]
    if reverse:
        lines.reverse()
    return "\n".join(["VERSION 5.8 ;", "DESIGN probe_top ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 20000 16000 ) ;", f"COMPONENTS {len(lines)} ;", *lines,
                      "END COMPONENTS", "END DESIGN", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--layers", required=True, help="the kit's layer definitions (.lyp)")
    args = parser.parse_args()

    definitions = read_definitions(args.layers, sorted({name.split(".")[0] for name in PURPOSES}))
    layers = {name: definitions[name] for name in PURPOSES}
    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # The released case carries GDS dates and the copy none, so that neither
    # the dates nor the order of the file can count.
    cases = {
        "released": (probe_gds(layers), probe_def(), True),
        "copy": (probe_gds(layers, reverse=True), probe_def(reverse=True), False),
        "cell_moved": (probe_gds(layers, cell_shift=480), probe_def(cell_shift=480), True),
        "component_moved": (probe_gds(layers), probe_def(cell_shift=480), True),
        "shape_moved": (probe_gds(layers, metal_shift=GRID_STEP), probe_def(), True),
        "via_changed": (probe_gds(layers, via_shift=GRID_STEP), probe_def(), True),
    }
    for name, (layout, def_text, dated) in cases.items():
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = dated
        layout.write(str(folder / f"{name}.gds"), options)
        (folder / f"{name}.def").write_text(def_text)
    (folder / "unreadable.gds").write_text("not a GDS file\n")


if __name__ == "__main__":
    main()
