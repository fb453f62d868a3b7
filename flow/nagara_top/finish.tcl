# ==============================================================================
# finish.tcl : top final checks and figures on extracted wires
# ==============================================================================

# ------------------------------------------------------------------------------
# Chip finishing
# ------------------------------------------------------------------------------
source flow/nagara_top/bond_pads.tcl

# The fill reaches past the die over the bond pad band up to the seal ring,
# whose inner edge lies 95 um outside the die on the pad sides (70 um of bond
# pad and 25 um of Pad.dR) and 25.76 um above it, where its corners clear the
# analog pads' bond pads. It keeps 3 um off the ring (TM1Fil.c), and off the
# ring's stepped corners, which reach 16.8 um in along each side.
set fill_area {-92.0 -92.0 7066.0 1719.30}
set corner_keepout 24.0

# The front ends' outlines stay empty on every layer for their own layout,
# whatever their abstract leaves open.
set fill_keepout {}
lassign $fill_area x0 y0 x1 y1
foreach {x y} [list $x0 $y0 [expr {$x1 - $corner_keepout}] $y0 $x0 [expr {$y1 - $corner_keepout}] \
                   [expr {$x1 - $corner_keepout}] [expr {$y1 - $corner_keepout}]] {
    lappend fill_keepout [list $x $y [expr {$x + $corner_keepout}] [expr {$y + $corner_keepout}]]
}
set front_ends 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "nagara_afe"} { continue }
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lappend fill_keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $units}
    }]
    incr front_ends
}
if {$front_ends != 4} {
    flow_error "fill: $front_ends front ends found, not 4"
}
source flow/lib/metal_fill.tcl

check_placement -verbose
check_antennas -report_file $report_dir/finish.antenna.rpt
check_macros
check_supplies
check_constraints

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------
save_stage

extract_to_spef [stage_file finish spef]
stage_report
design_figures
timing_figures
clock_domain_figures $tree_clocks
record_figure antenna_violations [ant::antenna_violation_count]
