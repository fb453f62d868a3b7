# ==============================================================================
# views.tcl : abstract and timing view of a routed level, one corner
# ==============================================================================

# Each corner is written in a session of its own: with several corners
# loaded, every view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)

# The views are timed from an SDC without driving cells, since a driver at the
# clock port would go into every arc of the model.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Extracted with the corner's own RC, as sign-off extracts it, and kept
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

write_timing_model -corner $corner -library_name $::env(LEVEL)_$corner $view_dir/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(LEVEL).lef
}
