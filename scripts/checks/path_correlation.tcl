# ==============================================================================
# path_correlation.tcl : worst paths, extracted against estimated
# ==============================================================================
# A session either reads sign-off's parasitics and picks the worst endpoints,
# or, given CORRELATION_NAME, times those endpoints on the estimates of one
# RC file. Each estimate needs a session of its own, because the global route
# is timing-driven and would otherwise see the parasitics of the run before.

source flow/lib/common.tcl

proc check_fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc env_value {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        check_fail "$name is not set"
    }
    return $::env($name)
}

set level    [env_value CORRELATION_LEVEL]
set database [env_value CORRELATION_DATABASE]
set output   [env_value CORRELATION_OUTPUT]
set name     [env_or CORRELATION_NAME ""]

set inputs [concat $database [env_value SDC_FILES] [env_value LIB_FILES_SLOW] [env_value LIB_FILES_FAST]]
if {$name eq ""} {
    set spef_slow [env_value CORRELATION_SPEF_SLOW]
    set spef_fast [env_value CORRELATION_SPEF_FAST]
    lappend inputs $spef_slow $spef_fast [env_value RC_FILE]
} else {
    set endpoint_file [env_value CORRELATION_ENDPOINTS]
    set ::env(RC_FILE) [env_value CORRELATION_RC_FILE]
    lappend inputs $endpoint_file $::env(RC_FILE)
}
set extract_rules [env_or CORRELATION_EXTRACT ""]
foreach {corner rules} $extract_rules { lappend inputs $rules }
foreach file $inputs {
    if {![file isfile $file]} { check_fail "missing input $file" }
}
source flow/$level/setup.tcl

# A session may time the estimates with another factor on the slow corner's
# capacitance than the level's own, to show the values it had before.
set wire_scale [env_or CORRELATION_WIRE_SCALE ""]
if {$wire_scale ne ""} { set wire_capacitance_scale $wire_scale }
set clocks [env_or CORRELATION_CLOCKS ""]
set exchange_ports [env_or CORRELATION_EXCHANGE_PORTS ""]

# Setup is judged at the slow corner and hold at the fast one.
set checks {setup {max slow} hold {min fast}}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The final layout is timed as the route stage times it: both corners, the
# SDC read behind the tree and clocks propagated.
set_thread_count [env_value LAYOUT_THREADS]
read_views 0
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Path measures
# ------------------------------------------------------------------------------
# A path's delay runs from its startpoint pin to its endpoint. An arc between
# two instances is a net's delay, and the path's load is the total
# capacitance of every net that it drives.
proc instance_of {pin} {
    set slash [string last / $pin]
    return [expr {$slash < 0 ? $pin : [string range $pin 0 [expr {$slash - 1}]]}]
}

proc driven_net {name} {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] != 1} { check_fail "no single net at $name" }
    return $net
}

proc path_measures {path} {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    lassign {} previous previous_arrival
    set net_delay 0.0
    set load 0.0
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [instance_of $pin] ne [instance_of $previous]} {
            set net_delay [expr {$net_delay + $arrival - $previous_arrival}]
            set load [expr {$load + [get_property [driven_net $previous] capacitance]}]
        }
        lassign [list $pin $arrival] previous previous_arrival
    }
    return [list [format %.4f [expr {$previous_arrival - $first}]] [format %.4f $net_delay] [format %.5f $load]]
}

proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    return [expr {[llength $pin] ? $pin : [get_ports $name]}]
}

# Each endpoint gets its own worst slack, and the slack and measures of the
# path from sign-off's startpoint.
proc record_paths {handle source} {
    foreach {check timing} $::checks {
        lassign $timing delay corner
        puts $handle [join [list worst $check $source [format %.4f [worst_slack -$delay -corner $corner]]] \t]
        foreach {endpoint startpoint} [dict get $::endpoints $check] {
            set worst [find_timing_paths -path_delay $delay -scenes $corner -to [pin_or_port $endpoint] \
                -group_path_count 1 -endpoint_path_count 1]
            set same [find_timing_paths -path_delay $delay -scenes $corner -through [pin_or_port $startpoint] \
                -to [pin_or_port $endpoint] -group_path_count 1 -endpoint_path_count 1]
            if {[llength $worst] != 1 || [llength $same] != 1} {
                check_fail "$source: no $check path from $startpoint to $endpoint"
            }
            puts $handle [join [list slack $check $source $endpoint [format %.4f [get_property $worst slack]] \
                [format %.4f [get_property $same slack]] {*}[path_measures $same]] \t]
        }
    }
}

# Each register clock pin of the listed clocks outside blocks gets its
# arrival at the slow corner without derates, as the clock checks take it.
proc record_arrivals {handle source} {
    if {[llength $::clocks] == 0} { return }
    set block [ord::get_db_block]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach clock $::clocks {
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[[$inst getMaster] isBlock]} { continue }
            set arrival [get_property $pin arrival_max_rise]
            puts $handle [join [list arrival $clock $source [get_full_name $pin] [format %.4f $arrival]] \t]
        }
    }
    read_constraints
    set_propagated_clock [all_clocks]
}

set handle [open $output.partial w]

# ------------------------------------------------------------------------------
# Sign-off's parasitics
# ------------------------------------------------------------------------------
# The worst endpoints of each check. Recovery and removal on the reset pins
# are left out, as they are from sign-off's setup and hold figures.
if {$name eq ""} {
    set path_count [env_value CORRELATION_PATHS]
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast

    set async_pins {}
    foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] 1 }
    set endpoints {}
    foreach {check timing} $checks {
        lassign $timing delay corner
        set chosen {}
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[dict exists $async_pins $endpoint]} { continue }
            lappend chosen $endpoint [get_full_name [get_property $path startpoint]]
            if {[llength $chosen] == 2 * $path_count} { break }
        }
        if {[llength $chosen] < 2 * $path_count} { check_fail "fewer than $path_count $check endpoints" }
        dict set endpoints $check $chosen

        set rank 0
        foreach {endpoint startpoint} $chosen {
            puts $handle [join [list endpoint $check [incr rank] $endpoint $startpoint] \t]
        }
    }
    record_paths $handle signoff
    record_arrivals $handle signoff
    if {[llength $exchange_ports]} {
        foreach cell [get_fanin -to [get_ports $exchange_ports] -flat -startpoints_only -only_cells] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
                puts $handle [join [list exchange [get_full_name $pin]] \t]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Estimates
# ------------------------------------------------------------------------------
# The layout's own wires and guides are dropped, and the nets are routed
# again on the route stage's layers and adjustments, with this RC file in
# force as it would be in the stage.
if {$name ne ""} {
    set endpoints {}
    set source [open $endpoint_file]
    foreach line [split [read $source] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "endpoint"} {
            dict lappend endpoints [lindex $fields 1] [lindex $fields 3] [lindex $fields 4]
        }
    }
    close $source
    foreach check [dict keys $checks] {
        if {![dict exists $endpoints $check]} { check_fail "no $check endpoints in $endpoint_file" }
    }

    puts $handle [join [list rc $name $::env(RC_FILE)] \t]
}

# ------------------------------------------------------------------------------
# The router's own extraction
# ------------------------------------------------------------------------------
# Given rules for each corner, the session extracts the layout as the route
# stage does and times the same endpoints on that.
if {$name ne "" && [llength $extract_rules]} {
    foreach {corner rules} $extract_rules {
        extract_to_spef [file rootname $output].$corner.spef $rules [list -corner $corner]
    }
    record_paths $handle extract:$name
    record_arrivals $handle extract:$name
}

if {$name ne "" && [llength $extract_rules] == 0} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net clearGuides
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route

    estimate_parasitics -global_routing
    record_paths $handle route:$name
    record_arrivals $handle route:$name
    estimate_parasitics -placement
    record_paths $handle place:$name
    record_arrivals $handle place:$name
}

close $handle
file rename -force $output.partial $output
puts "path correlation: $output"
