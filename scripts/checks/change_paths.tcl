# ==============================================================================
# change_paths.tcl : slack through a change's pins at one corner
# ==============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow corner's delays.
set corner $::env(CORNER)
set_thread_count $::env(LAYOUT_THREADS)

define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Worst path through each pin
# ------------------------------------------------------------------------------
# A pin that the layout lacks stops the session. A pin with no timed path
# through it (a spare's open output) gets dashes.
proc worst {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return {- -} }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set table [open $::env(TABLE) w]
foreach name $::env(THROUGH) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name in $::env(DATABASE)" }
    lassign [worst $pin max] setup setup_end
    lassign [worst $pin min] hold hold_end
    puts $table [join [list $::env(LABEL) $corner $name $setup $hold $setup_end $hold_end] "\t"]
    report_checks -through $pin -path_delay min_max -format full_clock_expanded -digits 3 \
        > $::env(REPORTS)/$::env(LABEL)_${corner}_[string map {/ _} $name].rpt
}
close $table
