#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : small slice and top DEFs with spare cell faults
# ==============================================================================
"""Write probe_slice.def and probe_top.def, each with spare cell groups.

The slice holds two groups near its left end. A cell at its far right is out
of their reach, group 01's nand2_1 takes an input from group 00's tiehi,
group 00's inv_1 drives a logic gate, and spare_01_flop_1 is clocked by
afe_clk while its chain starts at scan_in, the chain of cclk. The top holds
one group whose flops reach cclk, bclk and their chains through input pads
and buffers, one flop per clock.
"""

import pathlib
import sys

UNITS = 1000

SLOTS = [
    ("inv_0", "sg13g2_inv_1", ["A"], "Y"),
    ("inv_1", "sg13g2_inv_1", ["A"], "Y"),
    ("nand2_0", "sg13g2_nand2_1", ["A", "B"], "Y"),
    ("nand2_1", "sg13g2_nand2_1", ["A", "B"], "Y"),
    ("nor2_0", "sg13g2_nor2_1", ["A", "B"], "Y"),
    ("nor2_1", "sg13g2_nor2_1", ["A", "B"], "Y"),
    ("aoi21", "sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    ("mux2", "sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    ("buf", "sg13g2_buf_1", ["A"], "X"),
    ("delay", "sg13g2_dlygate4sd3_1", ["A"], "X"),
    ("tiehi", "sg13g2_tiehi", [], "L_HI"),
    ("tielo_0", "sg13g2_tielo", [], "L_LO"),
    ("tielo_1", "sg13g2_tielo", [], "L_LO"),
    ("flop_0", "sg13g2_sdfrbpq_1", [], "Q"),
    ("flop_1", "sg13g2_sdfrbpq_1", [], "Q"),
]


class Design:
    def __init__(self, name, width, height):
        self.name, self.width, self.height = name, width, height
        self.components = []
        self.ports = []
        self.pins = {}
        self.special = {}

    def place(self, name, master, x, y, orientation="N", **pins):
        self.components.append((name, master, x, y, orientation))
        for pin, net in pins.items():
            self.pins[(name, pin)] = net

    def port(self, name, direction, special=None):
        self.ports.append((name, direction))
        if special:
            self.special[name] = special
        else:
            self.pins[("PIN", name)] = name

    def group(self, number, x, y):
        """Place one spare group in two rows, ties on its own nets."""
        prefix = f"spare_{number:02d}"
        for index, (slot, master, inputs, output) in enumerate(SLOTS):
            name = f"{prefix}_{slot}"
            row, column = divmod(index, 8)
            self.place(name, master, x + 6 * column, y + 3.78 * row, "N" if row == 0 else "FS")
            for pin in inputs:
                self.pins[(name, pin)] = f"{prefix}_low_1"
        self.pins[(f"{prefix}_tiehi", "L_HI")] = f"{prefix}_high"
        self.pins[(f"{prefix}_tielo_0", "L_LO")] = f"{prefix}_low_0"
        self.pins[(f"{prefix}_tielo_1", "L_LO")] = f"{prefix}_low_1"
        for flop in ("flop_0", "flop_1"):
            self.pins[(f"{prefix}_{flop}", "D")] = f"{prefix}_low_0"
            self.pins[(f"{prefix}_{flop}", "RESET_B")] = "core_reset"

    def text(self):
        nets = {}
        for (owner, pin), net in self.pins.items():
            nets.setdefault(net, []).append(f"( {owner} {pin} )")
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( 0 0 ) ( {self.width * UNITS} {self.height * UNITS} ) ;", "",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, master, x, y, orientation in self.components:
            lines.append(f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) {orientation} ;")
        lines += ["END COMPONENTS", "", f"PINS {len(self.ports)} ;"]
        for name, direction in self.ports:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
        lines += ["END PINS", "", f"SPECIALNETS {len(self.special)} ;"]
        for name, (pad, pin) in self.special.items():
            lines.append(f"    - {name} ( PIN {name} ) ( {pad} {pin} ) + USE SIGNAL ;")
        lines += ["END SPECIALNETS", "", f"NETS {len(nets)} ;"]
        for net, connections in nets.items():
            lines.append(f"    - {net} {' '.join(connections)} + USE SIGNAL ;")
        lines += ["END NETS", "", "END DESIGN", ""]
        return "\n".join(lines)


def probe_slice():
    design = Design("probe_slice", 1000, 200)
    for name, direction in (("cclk", "INPUT"), ("afe_clk", "INPUT"), ("scan_in", "INPUT"), ("scan_en", "INPUT"),
                            ("data_in", "INPUT"), ("scan_out", "OUTPUT"), ("data_out", "OUTPUT")):
        design.port(name, direction)
    design.group(0, 20, 10)
    design.group(1, 300, 10)

    design.place("clock_buffer", "sg13g2_buf_4", 200, 30, A="cclk", X="clk_local")
    design.place("logic_tie", "sg13g2_tiehi", 210, 30, L_HI="logic_high")
    design.place("chain_flop", "sg13g2_sdfrbpq_1", 200, 40, CLK="clk_local", SCD="scan_in", SCE="scan_en",
                 D="data_in", RESET_B="logic_high", Q="chain_q")
    design.place("and_logic", "sg13g2_nand2_1", 100, 40, A="data_in", B="spare_inverter", Y="data_out")
    design.place("far_logic", "sg13g2_inv_1", 950, 100, A="data_in", Y="far_out")
    design.place("far_filler", "sg13g2_fill_2", 990, 0)

    chain = ["chain_q", "spare_chain_0", "spare_chain_1", "spare_chain_2", "scan_out"]
    flops = ["spare_00_flop_0", "spare_00_flop_1", "spare_01_flop_0", "spare_01_flop_1"]
    for index, flop in enumerate(flops):
        design.pins[(flop, "CLK")] = "clk_local"
        design.pins[(flop, "SCE")] = "scan_en"
        design.pins[(flop, "SCD")] = chain[index]
        design.pins[(flop, "Q")] = chain[index + 1]

    # Faults
    design.pins[("spare_01_flop_1", "CLK")] = "afe_clk"
    design.pins[("spare_01_nand2_1", "B")] = "spare_00_high"
    design.pins[("spare_00_inv_1", "Y")] = "spare_inverter"
    design.pins[("spare_00_flop_0", "RESET_B")] = "spare_00_high"
    return design


def probe_top():
    design = Design("probe_top", 1000, 600)
    for index, name in enumerate(("cclk", "bclk", "scan_in[4]", "scan_in[5]", "scan_en")):
        pad = "u_pad_" + name.replace("[", "_").rstrip("]")
        design.place(pad, "sg13g2_IOPadIn", 100 + 100 * index, 0, p2c=f"{pad}_p2c")
        design.port(name, "INPUT", special=(pad, "pad"))
    design.port("scan_out[4]", "OUTPUT")
    design.port("scan_out[5]", "OUTPUT")
    design.group(0, 380, 310)

    design.place("cclk_buffer", "sg13g2_buf_4", 400, 300, A="u_pad_cclk_p2c", X="cclk_local")
    design.place("hold_buffer", "sg13g2_dlygate4sd3_1", 410, 300, A="u_pad_scan_in_4_p2c", X="scan_4_local")
    design.pins.update({
        ("spare_00_flop_0", "CLK"): "cclk_local", ("spare_00_flop_0", "SCD"): "scan_4_local",
        ("spare_00_flop_0", "SCE"): "u_pad_scan_en_p2c", ("spare_00_flop_0", "Q"): "scan_out[4]",
        ("spare_00_flop_1", "CLK"): "u_pad_bclk_p2c", ("spare_00_flop_1", "SCD"): "u_pad_scan_in_5_p2c",
        ("spare_00_flop_1", "SCE"): "u_pad_scan_en_p2c", ("spare_00_flop_1", "Q"): "scan_out[5]",
    })
    return design


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "probe_slice.def").write_text(probe_slice().text())
    (folder / "probe_top.def").write_text(probe_top().text())


if __name__ == "__main__":
    main()
