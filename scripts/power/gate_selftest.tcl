# ==============================================================================
# gate_selftest.tcl : workload rate behind a clock gate, good and bad case
# ==============================================================================
# GATE_SELFTEST_CASE good gives the gate output a third of the clock's rate,
# which its register must then be timed at. The bad case gives the output no
# activity, which must stop the run.

source [file join [file dirname [info script]] gated_clocks.tcl]

read_liberty $::env(GATE_SELFTEST_LIB)
read_verilog [file join [file dirname [info script]] gate_selftest.v]
link_design gate_selftest
create_clock -name clk -period 8.316 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 0.02 [get_nets {gated_clk gated_leaf}]

set clock_density [expr {2e9 / 8.316}]
proc lookup {name} {
    if {$::env(GATE_SELFTEST_CASE) eq "good" && $name eq "u_gate.GCLK"} {
        return [list [expr {$::clock_density / 3}] 0.167]
    }
    return ""
}
lassign [gate_activity sg13g2_*lgcp* lookup] records faults
set faults [concat $faults [gate_activity_check $records]]
foreach line [gate_activity_lines $records] { puts $line }

# The gated register at the gate's rate, the free one at the clock's
if {[llength $faults] == 0} {
    set gated [lindex [get_property [get_pins u_gated/CLK] activity] 0]
    set free [lindex [get_property [get_pins u_free/CLK] activity] 0]
    puts [format "register clock pins: gated %.4g, free %.4g transitions/s" $gated $free]
    if {abs($gated * 3 - $free) > 0.001 * $free} {
        lappend faults "the gated register is timed at $gated transitions/s, not a third of $free"
    }
}
foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults] > 0} { exit 1 }
puts "PASS: the register behind the gate takes the gate's rate"
