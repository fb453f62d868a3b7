# ==============================================================================
# handoff_timing.tcl : timing views of a routed level at one corner
# ==============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow corner's delays.
set corner $::env(CORNER)
set mode   $::env(MODE)
set_thread_count $::env(LAYOUT_THREADS)

define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)

# The SDC has no driving cells, since a driver at the clock port would go into
# every arc of the model.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Liberty and constraints
# ------------------------------------------------------------------------------
if {$::env(MODEL) ne ""} {
    write_timing_model -corner $corner -library_name $::env(LEVEL)_$corner $::env(MODEL)
}
write_sdc -digits 4 $::env(SDC_OUT)

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------
# The latency includes the clock tree inside each macro and block as its
# Liberty gives it, so that the top counts its slices' own trees. Every line
# of the report must be known, so that a changed layout of the report stops
# the session instead of leaving a clock out. Messages of the timer's first
# update can land in the report too.
with_output_to_variable report { report_clock_latency -include_internal_latency -digits 3 }

set latencies {}
set clock ""
set edge ""
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
        set edge ""
        dict set latencies $clock {}
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edge "$from/$to"
    } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
        if {$clock eq "" || $edge eq ""} { error "latency outside a clock edge: $line" }
        dict lappend latencies $clock [list $edge $early $late]
    } elseif {$line eq "" || [regexp {^min\s+max$} $line] || [regexp {^-+$} $line]
              || [regexp {^(-?[0-9.]+\s+){1,2}(source latency|network latency \S+|skew)$} $line]
              || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
        continue
    } else {
        error "unknown line in the clock latency report: $line"
    }
}
if {[dict size $latencies] == 0} { error "the clock latency report names no clock" }

# A clock without registers at this level gets one row with dashes.
set handle [open $::env(LATENCY) w]
dict for {clock edges} $latencies {
    if {[llength $edges] == 0} { set edges [list {- - -}] }
    foreach row $edges {
        puts $handle [join [list $::env(LEVEL) $mode $corner $clock {*}$row] "\t"]
    }
}
close $handle
