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
