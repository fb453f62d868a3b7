# ==============================================================================
# flat_timing.tcl : setup, hold and reset release across the hierarchy
# ==============================================================================
# The slow corner is judged for setup and recovery, the fast corner for hold
# and removal, one corner a session.

source [file join [file dirname [info script]] flat_design.tcl]

set sta_recovery_removal_checks_enabled 1
set delay [expr {[env_value FLAT_CHECK] eq "hold" ? "min" : "max"}]
set names [dict get {max {setup recovery} min {hold removal}} $delay]
set faults $parasitic_faults

proc unconstrained {slack} {
    return [expr {![string is double -strict $slack] || abs($slack) >= 1e29}]
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $flat_reports/paths_$delay.rpt
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 3

# Worst path of each group, named by its capture clock and check
set async_pins [dict create]
foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] $pin }
puts [format "%-10s %-9s %9s  %s" Clock Check Slack "Worst path"]
foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
    set check [lindex $names [dict exists $async_pins $endpoint]]
    puts [format "%-10s %-9s %9.3f  %s -> %s" $clock $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] $endpoint]
}

set worst [worst_slack -$delay]
set violations [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set negative [llength $violations]
puts [format "%-28s %10.3f ns" "worst [join $names /] slack" $worst]
puts [format "%-28s %10d" "failing endpoints" $negative]
if {$negative > 0} {
    lappend faults "$negative endpoints with negative [join $names /] slack, worst [format %.3f $worst] ns, see $flat_reports/paths_$delay.rpt"
}

# ------------------------------------------------------------------------------
# Reset release into the blocks
# ------------------------------------------------------------------------------
# Every asynchronous pin of a block flop must be timed from the top's reset
# register, so that release reaches it within the cycle. The shift mode
# holds the reset pad inactive, so release is judged in the func mode alone.
set block_async 0
set untimed {}
set worst_async ""
if {$flat_mode eq "func"} {
    dict for {name pin} $async_pins {
        if {[lindex [split $name /] 0] ni $flat_blocks} { continue }
        incr block_async
        set slack [get_property $pin slack_$delay]
        if {[unconstrained $slack]} {
            lappend untimed $name
        } elseif {$worst_async eq "" || $slack < $worst_async} {
            set worst_async $slack
        }
    }
    puts [format "%-28s %10d" "block reset pins" $block_async]
    puts [format "%-28s %10d" "block reset pins untimed" [llength $untimed]]
    if {$worst_async ne ""} {
        puts [format "%-28s %10.3f ns" "worst block [lindex $names 1] slack" $worst_async]
    }
    if {$block_async == 0} {
        lappend faults "no asynchronous reset pins found in $flat_blocks"
    }
    if {[llength $untimed] > 0} {
        lappend faults "[llength $untimed] block reset pins have no [lindex $names 1] check, first [lindex $untimed 0]"
    }
} else {
    puts "block reset release is judged in the func mode"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults] > 0} { exit 1 }
puts "PASS: flat [join $names /] at the $flat_corner corner, $flat_mode mode"
