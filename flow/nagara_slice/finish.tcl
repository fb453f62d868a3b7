# ==============================================================================
# finish.tcl : slice final checks and figures on extracted wires
# ==============================================================================

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------
# The slice fills Metal1 to TopMetal1 inside its outline. TopMetal2 above it
# is the top's to fill.
source flow/lib/metal_fill.tcl

check_placement -verbose
check_antennas -report_file $report_dir/finish.antenna.rpt
check_macros
check_supplies
check_constraints

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------
# The extraction reaches timing through a SPEF file, which the top reads too.
save_stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_file finish spef]
read_spef [stage_file finish spef]
stage_report
design_figures
timing_figures
clock_figures
record_figure antenna_violations [ant::antenna_violation_count]
