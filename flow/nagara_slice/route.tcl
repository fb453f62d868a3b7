# ==============================================================================
# route.tcl : slice routing with repair at global route
# ==============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
global_route -congestion_report_file $report_dir/route.congestion.rpt
record_figure global_route_overflow [congestion_overflow $report_dir/route.congestion.rpt]
# Setup reads worse on global-route wires than after the tree and better
# again once extracted, so setup is repaired here only where it fails. A
# repair of paths that meet only adds area.
estimate_parasitics -global_routing
if {[worst_slack -max -corner slow] < 0} { repair_timing -setup }
repair_timing -hold -hold_margin $hold_margin

# ------------------------------------------------------------------------------
# Area recovery
# ------------------------------------------------------------------------------
recover_area
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental

# The top adds its own wire to every port net, and its view of the slice has
# no antenna figures, so the slice keeps a fifth of the ratio free. Without
# it, ring_write reached 193 of the 200 allowed on Metal2 inside the slice.
repair_antennas -ratio_margin 20
check_placement -verbose

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break rule M1.b. Fill goes in before
# the detailed route, so the router sees it.
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $report_dir/route.drc.rpt -verbose 0
check_antennas -report_file $report_dir/route.antenna.rpt

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_macros
check_supplies
check_constraints

estimate_parasitics -global_routing
stage_report
design_figures
timing_figures
clock_figures
record_figure antenna_violations [ant::antenna_violation_count]
record_figure router_violations [detailed_route_num_drvs]
