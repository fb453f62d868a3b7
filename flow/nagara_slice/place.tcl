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
global_placement -timing_driven -density $place_density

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
