# ==============================================================================
# place.tcl : top placement and its figures
# ==============================================================================

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
stage_report
design_figures
timing_figures

# Rows exist only in the top band and the side channels, and the blockages
# over the slice channels and the AFE gap take some of them, so utilization
# is given over the rows that cells can use.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set area [overlap $rect $rect]
    foreach blocked $blockages { set area [expr {$area - [overlap $rect $blocked]}] }
    set row_area [expr {$row_area + $area}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
record_figure row_area_um2 [format %.0f [expr {$row_area / $units / $units}]]
record_figure row_utilization_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]
