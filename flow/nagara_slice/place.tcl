# ==============================================================================
# place.tcl : slice placement with scan stitching
# ==============================================================================

source flow/$level/scan.tcl

# ------------------------------------------------------------------------------
# Port buffers and global placement
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so the slice's port timing
# does not depend on the loads inside it.
buffer_ports -inputs -outputs

# The afe_clk port buffer drives the front end's clock from the clock gate to
# the north edge, up to 630 um away, so it gets the strongest buffer to keep
# the pin within the clock slew limit.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set afe_clock_driver ""
foreach iterm [[[$block findBTerm afe_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set afe_clock_driver [$iterm getInst] }
}
if {$afe_clock_driver eq ""} { flow_error "afe_clk has no port buffer" }
$afe_clock_driver swapMaster [[ord::get_db] findMaster $afe_clock_buffer]

# The logic covers well under half of the rows above the rings. A target just
# above its share spreads it over the whole slice, so that capture stays under
# its pins and the ring registers beside the rings.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set place_density [expr {$cell_area / $row_area + $place_density_margin}]
puts [format "Placement: %.0f um2 of cells on %.0f um2 of rows, target density %.3f" $cell_area $row_area $place_density]
record_figure place_density [format %.3f $place_density]

global_placement -timing_driven -density $place_density

# The afe_clk port buffer goes beside its clock gate, so that the weak gate
# drives only the buffer's input and the buffer drives the wire to the pin.
set afe_clock_gate ""
foreach iterm [[[$afe_clock_driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set afe_clock_gate [$iterm getInst] }
}
if {$afe_clock_gate eq ""} { flow_error "the afe_clk port buffer has no driver" }
lassign [$afe_clock_gate getLocation] gate_x gate_y
$afe_clock_driver setLocation [expr {$gate_x + [[$afe_clock_gate getMaster] getWidth]}] $gate_y
puts "Placement: [$afe_clock_driver getName] moved beside [$afe_clock_gate getName]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Groups stand at the centres of a grid of equal fields over the logic rows,
# so every logic row lies within half a column and half a row of one. The
# lowest group of the middle column goes down into the gap between the
# rings, beside the south port buffers, and still reaches the lowest logic
# rows around it.
source flow/lib/spares.tcl

set band_x0 ""
set gap_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] * 2 < [[$block getCoreArea] dx]} {
        lappend gap_rows $box
        continue
    }
    if {$band_x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] band_x0 band_y0 band_x1 band_y1
    }
    set band_x0 [expr {min($band_x0, [$box xMin])}]
    set band_y0 [expr {min($band_y0, [$box yMin])}]
    set band_x1 [expr {max($band_x1, [$box xMax])}]
    set band_y1 [expr {max($band_y1, [$box yMax])}]
}
if {$band_x0 eq "" || [llength $gap_rows] == 0} { flow_error "spares: no logic rows or no gap rows" }
set gap_x0 [tcl::mathfunc::min {*}[lmap box $gap_rows {$box xMin}]]
set gap_x1 [tcl::mathfunc::max {*}[lmap box $gap_rows {$box xMax}]]
set gap_y0 [tcl::mathfunc::min {*}[lmap box $gap_rows {$box yMin}]]
set gap_y1 [tcl::mathfunc::max {*}[lmap box $gap_rows {$box yMax}]]

lassign $spare_grid spare_columns spare_grid_rows
set column_width [expr {double($band_x1 - $band_x0) / $spare_columns / $units}]
set row_height [expr {double($band_y1 - $band_y0) / $spare_grid_rows / $units}]
set middle_column [expr {$spare_columns / 2}]
set spare_clock [[$block findBTerm cclk] getNet]
# A level whose gap is too tall for the lowest middle group to reach both
# the gap and the logic beside it gives the gap a group of its own.
if {![info exists spare_gap_own_group]} { set spare_gap_own_group 0 }

# A group's flops take the reset of the nearest flop that is no reset
# synchronizer stage.
proc nearest_reset {x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match *reset_sync* [$inst getName]]} { continue }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs(double($ix) / $units - $x) + abs(double($iy) / $units - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$iterm getNet]
            set best_distance $distance
        }
    }
    if {$best eq ""} { flow_error "spares: no reset near ($x, $y)" }
    return $best
}
set spare_cells {}
set spare_centres {}
set group 0
for {set grid_row 0} {$grid_row < $spare_grid_rows} {incr grid_row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {double($band_x0) / $units + ($column + 0.5) * $column_width}]
        set y [expr {double($band_y0) / $units + ($grid_row + 0.5) * $row_height}]
        if {$grid_row == 0 && $column == $middle_column && !$spare_gap_own_group} {
            set x [expr {($gap_x0 + $gap_x1) / 2.0 / $units}]
            set y [expr {($gap_y0 + $spare_gap_height * ($gap_y1 - $gap_y0)) / $units}]
        }
        set cells [insert_spare_group $group $x $y $spare_clock [nearest_reset $x $y] [port_net scan_en] 0.0]
        lappend spare_cells {*}$cells
        lappend spare_centres [spare_group_centre $cells]
        puts [format "Spares: group %02d at (%.2f, %.2f)" $group {*}[lindex $spare_centres end]]
        incr group
    }
}
if {$spare_gap_own_group} {
    set x [expr {($gap_x0 + $gap_x1) / 2.0 / $units}]
    set y [expr {($gap_y0 + $spare_gap_height * ($gap_y1 - $gap_y0)) / $units}]
    set cells [insert_spare_group $group $x $y $spare_clock [nearest_reset $x $y] [port_net scan_en] 0.0]
    lappend spare_cells {*}$cells
    lappend spare_centres [spare_group_centre $cells]
    puts [format "Spares: group %02d at (%.2f, %.2f) in the gap" $group {*}[lindex $spare_centres end]]
    incr group
}
global_connect
record_figure spare_groups $group
record_figure spare_cells [llength $spare_cells]
record_figure spare_area_um2 [format %.1f [spare_area $spare_cells]]

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------
stitch_scan_chain
build_scan_enable_tree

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
record_figure density_overflow [format %.3f [density_overflow $place_density 20.0]]
lassign [spare_coverage $spare_centres] spare_distance spare_farthest
puts [format "Spares: every cell within %.1f um of a group, farthest %s" $spare_distance $spare_farthest]
record_figure spare_distance_max_um [format %.1f $spare_distance]
