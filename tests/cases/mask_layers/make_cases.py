#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : small GDS pairs for the mask layer comparison
# ==============================================================================
"""Write a released probe layout and its changed copies into a folder."""

import argparse
import pathlib
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "checks"))
from base_layers import read_definitions  # noqa: E402

PURPOSES = ["Activ.drawing", "GatPoly.drawing", "Metal1.drawing", "Via1.drawing", "Metal2.drawing",
            "Metal2.filler", "Via2.drawing", "Metal3.drawing", "Via3.drawing", "Metal4.drawing"]

# One grid step of the kit (5 nm)
GRID_STEP = 5


def probe(layers, metal2_shift=0, metal4_shift=0, cell_shift=0, metal=True):
    layout = db.Layout()
    layout.dbu = 0.001
    index = {name: layout.layer(*number) for name, number in layers.items()}

    cell = layout.create_cell("probe_cell")
    cell.shapes(index["Activ.drawing"]).insert(db.Box(300, 300, 2100, 1200))
    cell.shapes(index["GatPoly.drawing"]).insert(db.Box(1100, 100, 1230, 3500))
    if metal:
        cell.shapes(index["Metal1.drawing"]).insert(db.Box(400, 500, 800, 3400))
        cell.shapes(index["Metal1.drawing"]).insert(db.Box(1500, 500, 1900, 3400))

    top = layout.create_cell("probe_top")
    for column in range(4):
        x = column * 2400 + (cell_shift if column == 1 else 0)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    if not metal:
        return layout

    # A via stack and a wire on each metal above the cells
    via = layout.create_cell("probe_via")
    for name in ("Metal1.drawing", "Metal2.drawing", "Metal3.drawing", "Metal4.drawing"):
        via.shapes(index[name]).insert(db.Box(-145, -145, 145, 145))
    for name in ("Via1.drawing", "Via2.drawing", "Via3.drawing"):
        via.shapes(index[name]).insert(db.Box(-95, -95, 95, 95))
    shifts = {"Metal2.drawing": metal2_shift, "Metal3.drawing": 0, "Metal4.drawing": metal4_shift}
    for row, (name, shift) in enumerate(shifts.items()):
        y = 5000 + row * 1000
        top.shapes(index[name]).insert(db.Box(600 + shift, y, 9000 + shift, y + 200))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(9500, y + 100)))
    for column in range(6):
        top.shapes(index["Metal2.filler"]).insert(db.Box(10000 + column * 1500, 500, 11000 + column * 1500, 1500))
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--layers", required=True, help="the kit's layer definitions (.lyp)")
    args = parser.parse_args()

    definitions = read_definitions(args.layers, sorted({name.split(".")[0] for name in PURPOSES}))
    layers = {name: definitions[name] for name in PURPOSES}
    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    cases = {
        "released": probe(layers),
        "copy": probe(layers),
        "metal2_moved": probe(layers, metal2_shift=GRID_STEP),
        "metal4_moved": probe(layers, metal4_shift=GRID_STEP),
        "cell_moved": probe(layers, cell_shift=480),
        "base_only": probe(layers, metal=False),
    }
    for name, layout in cases.items():
        layout.write(str(folder / f"{name}.gds"))


if __name__ == "__main__":
    main()
