#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : TopMetal2 layouts with known spacing faults
# ==============================================================================
"""Write the same TopMetal2 lines as a GDS and as a DEF into one folder.

Two places break the wide-line rule (3 um between two 10 um straps over
100 um, 4 um between a 10 um strap and a 2 um line over 80 um). The other
lines are narrow, run side by side for only 40 um, or keep 5 um.
"""

import pathlib
import sys

import klayout.db as db

# x0, y0, x1, y1 in um
LINES = [
    (0, 0, 100, 10), (0, 13, 100, 23),          # wide pair, 3 um over 100 um
    (0, 100, 80, 110), (0, 114, 80, 116),       # wide and narrow, 4 um over 80 um
    (0, 200, 100, 204), (0, 207, 100, 211),     # narrow pair, 3 um
    (0, 300, 40, 310), (0, 313, 40, 323),       # wide pair, 40 um run
    (0, 400, 100, 410), (0, 415, 100, 425),     # wide pair, 5 um
]
DBU = 0.001


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("tm2_bad")
    layer = layout.layer(db.LayerInfo(134, 0))
    for x0, y0, x1, y1 in LINES:
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
    layout.write(str(folder / "tm2_bad.gds"))

    units = int(round(1 / DBU))
    wires = []
    for x0, y0, x1, y1 in LINES:
        if x1 - x0 >= y1 - y0:
            width, y = (y1 - y0) * units, (y0 + y1) / 2 * units
            wires.append(f"{int(width)} + SHAPE STRIPE ( {x0 * units} {int(y)} ) ( {x1 * units} * )")
        else:
            width, x = (x1 - x0) * units, (x0 + x1) / 2 * units
            wires.append(f"{int(width)} + SHAPE STRIPE ( {int(x)} {y0 * units} ) ( * {y1 * units} )")
    route = "\n      NEW TopMetal2 ".join(wires)
    (folder / "tm2_bad.def").write_text(f"""VERSION 5.8 ;
DESIGN tm2_bad ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( {200 * units} {500 * units} ) ;

SPECIALNETS 1 ;
    - VDD
      + ROUTED TopMetal2 {route}
      + USE POWER ;
END SPECIALNETS

END DESIGN
""")


if __name__ == "__main__":
    main()
