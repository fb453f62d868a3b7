#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : small slice and top floorplans, kept and altered
# ==============================================================================
"""Write probe_slice.def and probe_top.def, and altered copies of both.

The altered slice is 10 um wider, its scan_in pin moves from Metal4 to
Metal3 and its cclk pin moves by 0.96 um. In the altered top, u_pad_c moves
past u_pad_d along the south side and the SRAM u_sram moves up by 20 um.
"""

import pathlib
import sys

UNITS = 1000

SLICE_PINS = [
    # name, layer, half width and height, location, orientation
    ("cclk", "Metal2", (100, 360), (50000, 99640), "N"),
    ("scan_in", "Metal4", (100, 360), (80160, 360), "N"),
    ("scan_out", "Metal4", (100, 360), (120000, 360), "N"),
]

# name, master, location in um, orientation
SLICE_COMPONENTS = [
    ("u_ring.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", (0, 0), "FS"),
    ("logic_buffer", "sg13g2_buf_1", (150, 3.78), "N"),
]

TOP_COMPONENTS = [
    ("u_pad_a", "sg13g2_IOPadIn", (200, 0), "N"),
    ("u_pad_b", "sg13g2_IOPadIn", (300, 0), "N"),
    ("u_pad_c", "sg13g2_IOPadOut16mA", (400, 0), "N"),
    ("u_pad_d", "sg13g2_IOPadVdd", (500, 0), "N"),
    ("u_pad_west", "sg13g2_IOPadVss", (0, 400), "E"),
    ("u_pad_east", "sg13g2_IOPadIn", (820, 400), "W"),
    ("u_corner_sw", "sg13g2_Corner", (0, 0), "N"),
    ("u_slice_0", "nagara_slice", (250, 300), "N"),
    ("u_afe_0", "nagara_afe", (250, 500), "N"),
    ("u_sram", "RM_IHPSG13_1P_512x16_c2_bm_bist", (500, 220), "FS"),
    ("top_buffer", "sg13g2_buf_1", (600, 250), "N"),
]


def rows(x0, y0, x1, y1):
    lines = []
    for index, y in enumerate(range(round(y0 * UNITS), round(y1 * UNITS) - 3779, 3780)):
        sites = round((x1 - x0) * UNITS) // 480
        lines.append(f"ROW ROW_{index} CoreSite {round(x0 * UNITS)} {y} {'FS' if index % 2 == 0 else 'N'} "
                     f"DO {sites} BY 1 STEP 480 0 ;")
    return lines


def floorplan(design, die, core, components, pins):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {round(die[0] * UNITS)} {round(die[1] * UNITS)} ) ;"]
    lines += rows(*core)
    lines += [f"COMPONENTS {len(components)} ;"]
    for name, master, (x, y), orientation in components:
        lines.append(f"    - {name} {master} + FIXED ( {round(x * UNITS)} {round(y * UNITS)} ) {orientation} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, layer, (half_x, half_y), (x, y), orientation in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )",
                  f"        + FIXED ( {x} {y} ) {orientation} ;"]
    lines += ["END PINS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def replace(entries, name, **changes):
    result = []
    for entry in entries:
        if entry[0] == name:
            fields = list(entry)
            for index, value in changes.items():
                fields[int(index[1:])] = value
            entry = tuple(fields)
        result.append(entry)
    return result


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    slice_die, slice_core = (200, 100), (10, 7.56, 190, 92.61)
    top_die, top_core = (1000, 800), (200, 200, 800, 600)
    (folder / "probe_slice.def").write_text(
        floorplan("probe_slice", slice_die, slice_core, SLICE_COMPONENTS, SLICE_PINS))
    (folder / "probe_top.def").write_text(
        floorplan("probe_top", top_die, top_core, TOP_COMPONENTS, []))

    pins = replace(SLICE_PINS, "scan_in", f1="Metal3")
    pins = replace(pins, "cclk", f3=(50960, 99640))
    (folder / "probe_slice_bad.def").write_text(
        floorplan("probe_slice", (210, 100), slice_core, SLICE_COMPONENTS, pins))
    components = replace(TOP_COMPONENTS, "u_pad_c", f2=(580, 0))
    components = replace(components, "u_sram", f2=(500, 240))
    (folder / "probe_top_bad.def").write_text(
        floorplan("probe_top", top_die, top_core, components, []))


if __name__ == "__main__":
    main()
