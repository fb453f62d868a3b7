# ==============================================================================
# run_stage.tcl : runs one layout stage of one level
# ==============================================================================

set level      $::env(LEVEL)
set stage      $::env(STAGE)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
file delete -force $report_dir/$stage.figures

source flow/lib/common.tcl
source flow/$level/setup.tcl

set start_time [clock seconds]
load_design
source flow/$level/[dict get $stage_scripts $stage]
if {!$stage_saved} { save_stage }
record_figure runtime_s [expr {[clock seconds] - $start_time}]
