# ==============================================================================
# finish.tcl : top final checks and figures on extracted wires
# ==============================================================================

# ------------------------------------------------------------------------------
# Chip finishing
# ------------------------------------------------------------------------------

# The fill reaches past the die over the bond pads and up to the seal ring,
# which lies 95 um outside the die on the pad sides. Slices, memories and
# front ends keep their own layers empty through their obstructions.
set fill_area {-95.0 -95.0 7069.0 1696.54}

# The front ends' outlines stay empty on every layer for their own layout,
# whatever their abstract leaves open.
set fill_keepout {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "nagara_afe"} { continue }
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lappend fill_keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $units}
    }]
}
if {[llength $fill_keepout] != 4} {
    flow_error "fill: [llength $fill_keepout] front ends found, not 4"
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
