# ==============================================================================
# clock_slew.tcl : slew at every clock tree pin against the SDC limit
# ==============================================================================
# The limits are the SDC's own set_max_transition -clock_path values, taken
# as the SDC is read. A clock without such a limit fails.

set clock_slew_limits [dict create]

rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        lassign $words value objects
        foreach clock $objects {
            dict set ::clock_slew_limits [get_property $clock name] $value
        }
    }
    sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] flat_design.tcl]

set faults $parasitic_faults

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------
# Every pin in the fanout of a clock source that the clock reaches: buffers,
# gates, muxes and the register and macro clock pins at the ends. Pins on a
# port's net are left out, because the board drives or loads them.
proc on_port_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0}]
}

set report [open $flat_reports/clock_slew_${flat_mode}_$flat_corner.rpt w]
puts [format "%-10s %8s %8s %10s  %s" Clock Pins "Limit" "Worst" "Pin"]
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set limit [expr {[dict exists $clock_slew_limits $name] ? [dict get $clock_slew_limits $name] : ""}]
    set pins {}
    foreach source [get_property $clock sources] {
        foreach pin [get_fanout -from $source -flat] {
            if {[get_property $pin clocks] ne "" && ![on_port_net $pin]} { lappend pins $pin }
        }
    }
    if {$limit eq ""} {
        lappend faults "$name: the constraints set no clock-path transition limit"
    }
    if {[llength $pins] == 0} {
        puts [format "%-10s %8d %8s %10s" $name 0 [expr {$limit eq "" ? "-" : $limit}] -]
        # A clock generated on an output port has its tree in the clock that
        # it is generated from, and only the board's line behind the port.
        set on_ports 1
        foreach source [get_property $clock sources] {
            if {[get_ports -quiet [get_full_name $source]] eq ""} { set on_ports 0 }
        }
        if {!$on_ports} { lappend faults "$name: no clock tree pins found" }
        continue
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        puts $report [format "%-10s %8.3f %s" $name $slew [get_full_name $pin]]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        if {$limit ne "" && $slew > $limit} { incr over }
    }
    set shown_limit [expr {$limit eq "" ? "-" : [format %.3f $limit]}]
    puts [format "%-10s %8d %8s %10.3f  %s" $name [llength $pins] $shown_limit $worst $worst_pin]
    if {$over > 0} {
        lappend faults [format "%s: %d clock tree pins over %.3f ns, worst %.3f ns at %s" $name $over $limit $worst $worst_pin]
    }
}
close $report

foreach fault $faults { puts "FAIL: $flat_corner reading, $fault" }
if {[llength $faults] > 0} { exit 1 }
puts "PASS: clock tree slew within the SDC limit, $flat_mode mode, $flat_corner reading"
