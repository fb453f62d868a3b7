# ==============================================================================
# finish.tcl : top final checks and figures on extracted wires
# ==============================================================================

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
