#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : small two-level design with a late block clock
# ==============================================================================
"""Write a top netlist, a block netlist, their SPEF files, SDCs and a top DEF.

The top holds two copies of the block, u_block_0 and u_block_1. The clock of
u_block_1 passes a chain of delay cells, and so does the clock of the top's
capture flop, which drives the output port. Setup fails into the capture flop,
hold and removal fail into u_block_1, and insertion and skew exceed every
limit.

A second pair of top flops, hold_launch and hold_capture, passes hold at
each end of the fill's range alone. The lower-end SPEF files are the upper
ones with a smaller C_UNIT, and the capture clock net hold_clock and the data
net hold_data are heavy, so hold fails only where the data takes the lower
end and the capture clock the upper end. The copy SPEF files repeat the upper
end under other names, for a mixed reading whose two sets agree.

Two input pads have no parasitics on their nets. The port of pad_in lies on
its pad pin and is exempt, while loose_in is placed away from its pad pin and
needs a wire. The routed net pad_core is left out of the SPEF, while the
unloaded open_out and the supply net of two analog pads must be exempt.
"""

import pathlib
import re
import sys

DELAY_CELLS = 14
CAPTURE_DELAY_CELLS = 6

# Capacitance per pin of the heavy nets, and the lower end's C_UNIT
HEAVY_NETS_PF = {"hold_clock": 0.100, "hold_data": 0.125}
LOWER_C_UNIT = 0.5

BLOCK = """module probe_block (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;
 wire clk_local;
 wire first_q;
 wire middle;
 wire last_d;
 sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_local));
 sg13g2_dfrbpq_1 first (.CLK(clk_local), .D(d), .RESET_B(rst_n), .Q(first_q));
 sg13g2_inv_1 invert_0 (.A(first_q), .Y(middle));
 sg13g2_inv_1 invert_1 (.A(middle), .Y(last_d));
 sg13g2_dfrbpq_1 last (.CLK(clk_local), .D(last_d), .RESET_B(rst_n), .Q(q));
endmodule
"""

BLOCK_NETS = {
    "clk": [("P", "clk", "I"), ("I", "clock_buffer:A", "I")],
    "clk_local": [("I", "clock_buffer:X", "O"), ("I", "first:CLK", "I"), ("I", "last:CLK", "I")],
    "rst_n": [("P", "rst_n", "I"), ("I", "first:RESET_B", "I"), ("I", "last:RESET_B", "I")],
    "d": [("P", "d", "I"), ("I", "first:D", "I")],
    "first_q": [("I", "first:Q", "O"), ("I", "invert_0:A", "I")],
    "middle": [("I", "invert_0:Y", "O"), ("I", "invert_1:A", "I")],
    "last_d": [("I", "invert_1:Y", "O"), ("I", "last:D", "I")],
    "q": [("I", "last:Q", "O"), ("P", "q", "O")],
}


def top_netlist():
    lines = ["module probe_top (clk, rst_n, data_in, data_out, pad_in, loose_in);",
             " input clk;", " input rst_n;", " input data_in;", " output data_out;",
             " input pad_in;", " input loose_in;"]
    wires = ["tie", "reset_q", "launch_q", "link_0", "link_1", "pad_core", "open_out", "SUPPLY",
             "hold_clock", "hold_data"]
    wires += [f"late_{index}" for index in range(DELAY_CELLS + 1)]
    wires += [f"capture_clock_{index}" for index in range(CAPTURE_DELAY_CELLS + 1)]
    lines += [f" wire {name};" for name in wires]
    lines += [
        " sg13g2_tiehi tie_high (.L_HI(tie));",
        " sg13g2_dfrbpq_1 reset_flop (.CLK(clk), .D(tie), .RESET_B(rst_n), .Q(reset_q));",
        " sg13g2_dfrbpq_1 launch (.CLK(clk), .D(data_in), .RESET_B(reset_q), .Q(launch_q));",
        " sg13g2_buf_1 late_start (.A(clk), .X(late_0));",
    ]
    for index in range(DELAY_CELLS):
        lines.append(f" sg13g2_dlygate4sd3_1 late_delay_{index} (.A(late_{index}), .X(late_{index + 1}));")
    lines += [
        " probe_block u_block_0 (.clk(clk), .rst_n(reset_q), .d(launch_q), .q(link_0));",
        f" probe_block u_block_1 (.clk(late_{DELAY_CELLS}), .rst_n(reset_q), .d(link_0), .q(link_1));",
        " sg13g2_buf_1 capture_start (.A(clk), .X(capture_clock_0));",
    ]
    for index in range(CAPTURE_DELAY_CELLS):
        lines.append(f" sg13g2_dlygate4sd3_1 capture_delay_{index} (.A(capture_clock_{index}), .X(capture_clock_{index + 1}));")
    lines += [
        f" sg13g2_dfrbpq_1 capture (.CLK(capture_clock_{CAPTURE_DELAY_CELLS}), .D(link_1), .RESET_B(reset_q), .Q(data_out));",
        " sg13g2_buf_1 hold_clock_buffer (.A(clk), .X(hold_clock));",
        " sg13g2_dfrbpq_1 hold_launch (.CLK(clk), .D(tie), .RESET_B(reset_q), .Q(hold_data));",
        " sg13g2_dfrbpq_1 hold_capture (.CLK(hold_clock), .D(hold_data), .RESET_B(reset_q), .Q());",
        " sg13g2_IOPadIn u_pad_in (.pad(pad_in), .p2c(pad_core));",
        " sg13g2_IOPadIn u_pad_loose (.pad(loose_in), .p2c());",
        " sg13g2_inv_1 spare_invert (.A(pad_core), .Y(open_out));",
        " sg13g2_IOPadAnalog u_pad_supply_0 (.pad(SUPPLY));",
        " sg13g2_IOPadAnalog u_pad_supply_1 (.pad(SUPPLY));",
        "endmodule", ""]
    return "\n".join(lines)


def top_nets():
    nets = {
        "clk": [("P", "clk", "I"), ("I", "reset_flop:CLK", "I"), ("I", "launch:CLK", "I"),
                ("I", "late_start:A", "I"), ("I", "capture_start:A", "I"), ("I", "u_block_0:clk", "I"),
                ("I", "hold_clock_buffer:A", "I"), ("I", "hold_launch:CLK", "I")],
        "rst_n": [("P", "rst_n", "I"), ("I", "reset_flop:RESET_B", "I")],
        "data_in": [("P", "data_in", "I"), ("I", "launch:D", "I")],
        "tie": [("I", "tie_high:L_HI", "O"), ("I", "reset_flop:D", "I"), ("I", "hold_launch:D", "I")],
        "reset_q": [("I", "reset_flop:Q", "O"), ("I", "launch:RESET_B", "I"), ("I", "capture:RESET_B", "I"),
                    ("I", "u_block_0:rst_n", "I"), ("I", "u_block_1:rst_n", "I"),
                    ("I", "hold_launch:RESET_B", "I"), ("I", "hold_capture:RESET_B", "I")],
        "hold_clock": [("I", "hold_clock_buffer:X", "O"), ("I", "hold_capture:CLK", "I")],
        "hold_data": [("I", "hold_launch:Q", "O"), ("I", "hold_capture:D", "I")],
        "launch_q": [("I", "launch:Q", "O"), ("I", "u_block_0:d", "I")],
        "link_0": [("I", "u_block_0:q", "O"), ("I", "u_block_1:d", "I")],
        "link_1": [("I", "u_block_1:q", "O"), ("I", "capture:D", "I")],
        "data_out": [("I", "capture:Q", "O"), ("P", "data_out", "O")],
        "late_0": [("I", "late_start:X", "O"), ("I", "late_delay_0:A", "I")],
        f"late_{DELAY_CELLS}": [("I", f"late_delay_{DELAY_CELLS - 1}:X", "O"), ("I", "u_block_1:clk", "I")],
    }
    for index in range(1, DELAY_CELLS):
        nets[f"late_{index}"] = [("I", f"late_delay_{index - 1}:X", "O"), ("I", f"late_delay_{index}:A", "I")]
    nets["capture_clock_0"] = [("I", "capture_start:X", "O"), ("I", "capture_delay_0:A", "I")]
    for index in range(1, CAPTURE_DELAY_CELLS):
        nets[f"capture_clock_{index}"] = [("I", f"capture_delay_{index - 1}:X", "O"), ("I", f"capture_delay_{index}:A", "I")]
    nets[f"capture_clock_{CAPTURE_DELAY_CELLS}"] = [("I", f"capture_delay_{CAPTURE_DELAY_CELLS - 1}:X", "O"),
                                                    ("I", "capture:CLK", "I")]
    return nets


def spef(design, nets, capacitance_pf, c_unit=1):
    """One capacitance at each pin of a net and 10 ohm from its driver to every load."""
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "checks"',
             '*PROGRAM "make_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', '*DIVIDER /',
             '*DELIMITER :', '*BUS_DELIMITER [ ]', '*T_UNIT 1 NS', f'*C_UNIT {c_unit} PF', '*R_UNIT 1 OHM',
             '*L_UNIT 1 HENRY', '']
    for name, pins in nets.items():
        driver = next(pin for kind, pin, direction in pins if (kind == "P") == (direction == "I"))
        loads = [pin for _, pin, _ in pins if pin != driver]
        pin_pf = HEAVY_NETS_PF.get(name, capacitance_pf)
        lines += [f"*D_NET {name} {pin_pf * len(pins):.4f}", "*CONN"]
        lines += [f"*{kind} {pin} {direction}" for kind, pin, direction in pins]
        lines.append("*CAP")
        lines += [f"{index + 1} {pin} {pin_pf}" for index, (_, pin, _) in enumerate(pins)]
        lines.append("*RES")
        lines += [f"{index + 1} {driver} {load} 10" for index, load in enumerate(loads)]
        lines += ["*END", ""]
    return "\n".join(lines)


# Nets of the DEF only, not of the SPEF
UNEXTRACTED_NETS = {
    "pad_in": [("PIN", "pad_in"), ("u_pad_in", "pad")],
    "loose_in": [("PIN", "loose_in"), ("u_pad_loose", "pad")],
    "pad_core": [("u_pad_in", "p2c"), ("spare_invert", "A")],
    "open_out": [("spare_invert", "Y")],
}

# Ports in DEF units: pad_in on the bond pin of u_pad_in (x 105 to 175 um,
# y 0 to 3 um), loose_in 100 um east of the bond pin of u_pad_loose
PORTS = {"clk": (10000, 1500), "rst_n": (20000, 1500), "data_in": (30000, 1500),
         "data_out": (40000, 1500), "pad_in": (140000, 1500), "loose_in": (340000, 1500)}
PADS = {"u_pad_in": 100000, "u_pad_loose": 200000, "u_pad_supply_0": 0, "u_pad_supply_1": 300000}


def top_def(netlist, nets):
    instances = re.findall(r"^ (\w+) (\w+) \(", netlist, re.M)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN probe_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;", "",
             f"COMPONENTS {len(instances)} ;"]
    for index, (master, name) in enumerate(instances):
        if name in PADS:
            lines.append(f"    - {name} {master} + FIXED ( {PADS[name]} 0 ) N ;")
        else:
            lines.append(f"    - {name} {master} + PLACED ( {10000 + 10000 * index} 200000 ) N ;")
    lines += ["END COMPONENTS", "", f"PINS {len(PORTS)} ;"]
    for name, (x, y) in PORTS.items():
        direction = "OUTPUT" if name == "data_out" else "INPUT"
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT"
                     f" + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", "", "SPECIALNETS 1 ;",
              "    - SUPPLY ( u_pad_supply_0 pad ) ( u_pad_supply_1 pad ) + USE POWER",
              "      + ROUTED TopMetal2 10000 ( 40000 90000 ) ( 340000 90000 ) ;",
              "END SPECIALNETS", "", f"NETS {len(nets) + len(UNEXTRACTED_NETS)} ;"]
    for name, pins in nets.items():
        connections = " ".join(f"( PIN {pin} )" if kind == "P" else "( {} {} )".format(*pin.split(":"))
                               for kind, pin, _ in pins)
        lines.append(f"    - {name} {connections} + USE SIGNAL ;")
    for name, pins in UNEXTRACTED_NETS.items():
        connections = " ".join(f"( {owner} {pin} )" for owner, pin in pins)
        route = " + ROUTED Metal2 ( 105000 180000 ) ( 105000 200000 )" if name == "pad_core" else ""
        lines.append(f"    - {name} {connections} + USE SIGNAL{route} ;")
    lines += ["END NETS", "", "END DESIGN", ""]
    return "\n".join(lines)


SDC = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 0.1 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay -clock clk 0.2 [get_ports data_in]
set_output_delay -clock clk 0.2 [get_ports data_out]
set_max_delay 2.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 0.01 [all_outputs]
{extra}"""

# The late block clock fails hold and removal in every reading. These false
# paths leave hold_launch to hold_capture and the reset into hold_capture.
HOLD_ONLY = """set_false_path -hold -to [get_pins {u_block_1/first/D u_block_1/first/RESET_B u_block_1/last/RESET_B}]
set_false_path -hold -to [get_pins capture/RESET_B]
"""


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "probe_block.v").write_text(BLOCK)
    (folder / "probe_top.v").write_text(top_netlist())
    (folder / "probe_block.spef").write_text(spef("probe_block", BLOCK_NETS, 0.005))
    (folder / "probe_top.spef").write_text(spef("probe_top", top_nets(), 0.010))
    (folder / "probe_block_lower.spef").write_text(spef("probe_block", BLOCK_NETS, 0.005, LOWER_C_UNIT))
    (folder / "probe_top_lower.spef").write_text(spef("probe_top", top_nets(), 0.010, LOWER_C_UNIT))
    (folder / "probe_block_copy.spef").write_text(spef("probe_block", BLOCK_NETS, 0.005))
    (folder / "probe_top_copy.spef").write_text(spef("probe_top", top_nets(), 0.010))
    (folder / "probe_top.def").write_text(top_def(top_netlist(), top_nets()))
    (folder / "probe_top.sdc").write_text(SDC.format(period=4.0, extra=""))
    (folder / "probe_top_hold.sdc").write_text(SDC.format(period=4.0, extra=HOLD_ONLY))
    (folder / "probe_top_slew.sdc").write_text(
        SDC.format(period=4.0, extra="set_max_transition 0.05 -clock_path [get_clocks clk]\n"))


if __name__ == "__main__":
    main()
