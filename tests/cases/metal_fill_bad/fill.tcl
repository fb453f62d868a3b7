# ==============================================================================
# fill.tcl : metal fill asked for an area too small for any shape
# ==============================================================================

source flow/lib/common.tcl
set level      nagara_slice
set stage      fill_selftest
set report_dir $::env(BUILD_DIR)
file mkdir $report_dir

read_db $::env(DATABASE)
set fill_area {100.0 100.0 100.5 100.5}
source flow/lib/metal_fill.tcl
