#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : small GDS pairs for the base-layer comparison
# ==============================================================================
"""Write a released probe layout and its changed copies into a folder."""

import argparse
import pathlib
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "checks"))
from base_layers import read_definitions  # noqa: E402

PURPOSES = ["Activ.drawing", "Activ.filler", "GatPoly.drawing", "GatPoly.filler", "NWell.drawing",
            "pSD.drawing", "nSD.drawing", "Cont.drawing", "ThickGateOx.drawing", "Metal1.drawing",
            "Metal1.filler"]

# One grid step of the kit (5 nm)
GRID_STEP = 5


def probe(layers, fill_shift=0, cell_shift=0, metal_shift=0, base=True):
    layout = db.Layout()
    layout.dbu = 0.001
    index = {name: layout.layer(*number) for name, number in layers.items()}

    cell = layout.create_cell("probe_cell")
    if base:
        cell.shapes(index["NWell.drawing"]).insert(db.Box(0, 1800, 2400, 3780))
        cell.shapes(index["pSD.drawing"]).insert(db.Box(0, 1800, 2400, 3780))
        cell.shapes(index["nSD.drawing"]).insert(db.Box(0, 0, 2400, 1800))
        cell.shapes(index["Activ.drawing"]).insert(db.Box(300, 300, 2100, 1200))
        cell.shapes(index["Activ.drawing"]).insert(db.Box(300, 2400, 2100, 3300))
        cell.shapes(index["GatPoly.drawing"]).insert(db.Box(1100, 100, 1230, 3500))
        cell.shapes(index["Cont.drawing"]).insert(db.Box(500, 600, 660, 760))
    cell.shapes(index["Metal1.drawing"]).insert(db.Box(400 + metal_shift, 500, 800 + metal_shift, 3400))

    top = layout.create_cell("probe_top")
    for column in range(4):
        x = column * 2400 + (cell_shift if column == 2 else 0)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, x, 7560)))

    # Front-end fill of the top, a grid of squares above the cells
    for column in range(8):
        for row in range(3):
            x, y = 12000 + column * 3000 + fill_shift, 1000 + row * 3000 + fill_shift
            if base:
                top.shapes(index["Activ.filler"]).insert(db.Box(x, y, x + 2000, y + 2000))
                top.shapes(index["GatPoly.filler"]).insert(db.Box(x + 500, y + 500, x + 1500, y + 1500))
            top.shapes(index["Metal1.filler"]).insert(db.Box(x, y, x + 2000, y + 2000))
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
        "metal_changed": probe(layers, metal_shift=480),
        "fill_moved": probe(layers, fill_shift=GRID_STEP),
        "cell_moved": probe(layers, cell_shift=480),
        "metal_only": probe(layers, base=False),
    }
    for name, layout in cases.items():
        layout.write(str(folder / f"{name}.gds"))


if __name__ == "__main__":
    main()
