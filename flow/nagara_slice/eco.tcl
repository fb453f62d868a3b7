# ==============================================================================
# eco.tcl : slice change on spare cells, metal layers only
# ==============================================================================

set level      $::env(LEVEL)
set stage      eco
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
file delete -force $report_dir/$stage.figures $report_dir/eco.changes

source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/lib/eco.tcl

set start_time [clock seconds]
set_thread_count $::env(LAYOUT_THREADS)
read_views 0
read_db $::env(START_DB)

# Sign-off's frozen check reads the start as DEF, since its router takes an
# older database schema than the one written here.
write_def $build_dir/start.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
# The slice's groups are laid out for the reach that the top uses too.
set spare_reach 260.0

set start_cells [eco_cell_snapshot]
set changes [eco_read_changes $::env(CHANGE_FILE)]
if {[llength $changes] > 0} {
    eco_start_route
    eco_apply_changes $changes
    eco_route
} else {
    eco_log "no changes in [file tail $::env(CHANGE_FILE)]"
}
eco_check_cells $start_cells

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------
eco_save
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------
check_placement -verbose
check_antennas -report_file $report_dir/eco.antenna.rpt
check_macros
check_supplies
check_constraints

stage_report
design_figures
timing_figures
clock_figures
eco_figures
eco_log [format "extracted slack: setup %.3f ns (slow), hold %.3f ns (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
record_figure runtime_s [expr {[clock seconds] - $start_time}]
eco_write_report
