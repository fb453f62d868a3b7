#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : small placed slice and top with gated clock trees
# ==============================================================================
"""Write placed DEFs of a probe slice and a probe top, kept and faulty, with
their SDCs and the slice's abstract and timing view.

The slice's clock passes a root buffer to two clock gates, each driving a
bank of four flops, and to two ungated flops. The top holds two copies of the
slice beside a gated bank and two ungated flops on its own root buffer.

A clock mux in the top passes clk or clk_b to one flop. Its select is free in
functional mode, so both clocks reach that flop there, and held at clk_b in
shift.

In the faulty slice the CLK pin of gate_1 is cut, which leaves its four flops
without a clock, and gate_0 drives nine flops. The faulty top clocks one more
flop through two delay cells, far later than the rest. In the faulty mux top
clk_b alone reaches the mux through two delay cells, so the muxed flop is late
for clk_b and on time for clk.
"""

import pathlib
import sys

UNITS = 1000
ROW = 3.78
SLICE_SIZE = (200.0, 120.96)
TOP_SIZE = (600.0, 400.68)

FLOP = "sg13g2_dfrbpq_1"
GATE = "sg13g2_slgcp_1"
ROOT = "sg13g2_buf_8"
DELAY = "sg13g2_dlygate4sd3_1"
MUX = "sg13g2_mux2_1"


class Design:
    def __init__(self, name, size):
        self.name, self.size = name, size
        self.components = []
        self.ports = []
        self.pins = {}

    def place(self, name, master, x, y, **pins):
        self.components.append((name, master, x, y))
        for pin, net in pins.items():
            if net is not None:
                self.pins[(name, pin)] = net

    def port(self, name, direction):
        self.ports.append((name, direction))
        self.pins[("PIN", name)] = name

    def bank(self, prefix, count, clock, x, y):
        for index in range(count):
            self.place(f"{prefix}_{index}", FLOP, x + 12 * (index % 4), y + ROW * (index // 4),
                       CLK=clock, D="d", RESET_B="rst_n")

    def text(self):
        nets = {}
        for (owner, pin), net in self.pins.items():
            nets.setdefault(net, []).append(f"( {owner} {pin} )")
        width, height = (round(value * UNITS) for value in self.size)
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", "",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, master, x, y in self.components:
            lines.append(f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
        lines += ["END COMPONENTS", "", f"PINS {len(self.ports)} ;"]
        for index, (name, direction) in enumerate(self.ports):
            x = round((20 + 10 * index) * UNITS)
            lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                      "      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( {} 0 ) N ;".format(x)]
        lines += ["END PINS", "", f"NETS {len(nets)} ;"]
        for net, connections in nets.items():
            lines.append(f"    - {net} {' '.join(connections)} + USE SIGNAL ;")
        lines += ["END NETS", "", "END DESIGN", ""]
        return "\n".join(lines)


def ports(design):
    for name in ("clk", "clk_b", "clock_select", "clock_enable", "scan_en", "rst_n", "d"):
        design.port(name, "INPUT")


# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------
def probe_slice(faulty):
    design = Design("probe_slice", SLICE_SIZE)
    ports(design)
    design.place("root", ROOT, 96, 56.7, A="clk", X="clk_root")
    design.place("gate_0", GATE, 60, 49.14, CLK="clk_root", GATE="clock_enable", SCE="scan_en", GCLK="gclk_0")
    design.place("gate_1", GATE, 130, 49.14, CLK=None if faulty else "clk_root", GATE="clock_enable",
                 SCE="scan_en", GCLK="gclk_1")
    design.bank("bank_0", 9 if faulty else 4, "gclk_0", 40, 30.24)
    design.bank("bank_1", 4, "gclk_1", 120, 30.24)
    design.bank("free", 2, "clk_root", 90, 71.82)
    return design


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
def probe_top(faulty, late_mux=False):
    design = Design("probe_top", TOP_SIZE)
    ports(design)
    design.place("root", ROOT, 300, 120.96, A="clk", X="clk_root")
    for index, x in enumerate((60, 340)):
        design.place(f"u_slice_{index}", "probe_slice", x, 196.56, clk="clk_root", d="d")
    design.place("gate_0", GATE, 280, 105.84, CLK="clk_root", GATE="clock_enable", SCE="scan_en", GCLK="gclk_0")
    design.bank("bank_0", 4, "gclk_0", 260, 94.5)
    design.bank("free", 2, "clk_root", 320, 132.3)
    if faulty:
        design.place("delay_0", DELAY, 300, 143.64, A="clk_root", X="late_0")
        design.place("delay_1", DELAY, 310, 143.64, A="late_0", X="late_1")
        design.place("late", FLOP, 320, 143.64, CLK="late_1", D="d", RESET_B="rst_n")

    # Clock mux
    design.place("root_b", ROOT, 400, 120.96, A="clk_b", X="clk_b_root")
    design.bank("free_b", 2, "clk_b_root", 420, 132.3)
    mux_input = "clk_b_root"
    if late_mux:
        design.place("delay_b_0", DELAY, 380, 143.64, A="clk_b_root", X="late_b_0")
        design.place("delay_b_1", DELAY, 390, 143.64, A="late_b_0", X="late_b_1")
        mux_input = "late_b_1"
    design.place("clock_mux", MUX, 360, 109.62, A0="clk_root", A1=mux_input, S="clock_select", X="clk_muxed")
    design.place("muxed", FLOP, 370, 94.5, CLK="clk_muxed", D="d", RESET_B="rst_n")
    return design


# ------------------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------------------
SLICE_PINS = [("clk", "INPUT", 60), ("d", "INPUT", 100), ("q", "OUTPUT", 140)]


def slice_abstract():
    width, height = SLICE_SIZE
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO probe_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;",
             "  SYMMETRY X Y ;"]
    for name, direction, x in SLICE_PINS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER Metal2 ;", f"        RECT {x - 0.1:.2f} {height - 0.4:.2f} {x + 0.1:.2f} {height} ;",
                  "    END", f"  END {name}"]
    lines += ["END probe_slice", "", "END LIBRARY", ""]
    return "\n".join(lines)


def scalar(name, value):
    return f"{name} (scalar) {{ values (\"{value}\"); }}"


SLICE_LIBERTY = f"""library (probe_slice_slow) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  cell (probe_slice) {{
    area : {SLICE_SIZE[0] * SLICE_SIZE[1]:.2f};
    pin (clk) {{
      direction : input;
      clock : true;
      capacitance : 0.004;
    }}
    pin (d) {{
      direction : input;
      capacitance : 0.002;
      timing () {{
        related_pin : "clk";
        timing_type : setup_rising;
        {scalar("rise_constraint", 0.1)}
        {scalar("fall_constraint", 0.1)}
      }}
      timing () {{
        related_pin : "clk";
        timing_type : hold_rising;
        {scalar("rise_constraint", 0.05)}
        {scalar("fall_constraint", 0.05)}
      }}
    }}
    pin (q) {{
      direction : output;
      timing () {{
        related_pin : "clk";
        timing_type : rising_edge;
        {scalar("cell_rise", 0.3)}
        {scalar("cell_fall", 0.3)}
        {scalar("rise_transition", 0.1)}
        {scalar("fall_transition", 0.1)}
      }}
    }}
  }}
}}
"""

SDC = """create_clock -name clk   -period 10 [get_ports clk]
create_clock -name clk_b -period 10 [get_ports clk_b]
"""
SHIFT_SDC = SDC + "set_case_analysis 1 [get_ports clock_select]\n"


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "probe_slice.def").write_text(probe_slice(False).text())
    (folder / "probe_slice_bad.def").write_text(probe_slice(True).text())
    (folder / "probe_top.def").write_text(probe_top(False).text())
    (folder / "probe_top_bad.def").write_text(probe_top(True).text())
    (folder / "probe_top_mux.def").write_text(probe_top(False, late_mux=True).text())
    (folder / "probe_slice.lef").write_text(slice_abstract())
    (folder / "probe_slice_slow.lib").write_text(SLICE_LIBERTY)
    (folder / "probe.sdc").write_text(SDC)
    (folder / "probe_shift.sdc").write_text(SHIFT_SDC)


if __name__ == "__main__":
    main()
