# ==============================================================================
# flat_timing.tcl : setup, hold and reset release across the hierarchy
# ==============================================================================
# FLAT_CHECK names the checks that are judged (setup, hold) and FLAT_SHOWN
# those only reported. Setup covers recovery, and hold covers removal.

source [file join [file dirname [info script]] flat_design.tcl]

set sta_recovery_removal_checks_enabled 1
set judged  [env_value FLAT_CHECK]
set shown   [env_or FLAT_SHOWN ""]
set reading [env_or FLAT_READING $flat_corner]
set library [env_or FLAT_LIBRARY $flat_corner]
set faults  $parasitic_faults
set verdicts {}

foreach check [concat $judged $shown] {
    if {$check ni {setup hold}} { check_fail "unknown check $check in FLAT_CHECK or FLAT_SHOWN" }
}

proc unconstrained {slack} {
    return [expr {![string is double -strict $slack] || abs($slack) >= 1e29}]
}

proc path_row {path} {
    if {$path eq ""} { return [list - -] }
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set async_pins [dict create]
foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] $pin }

# Data and control inputs of the SRAM macros
set sram_pins [dict create]
foreach cell [get_cells -quiet -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        dict set sram_pins [get_full_name $pin] $pin
    }
}
puts [format "%-28s %10d" "SRAM input pins" [dict size $sram_pins]]

foreach check {setup hold} {
    set is_judged [expr {$check in $judged}]
    if {!$is_judged && $check ni $shown} { continue }
    set delay [dict get {setup max hold min} $check]
    set names [dict get {setup {setup recovery} hold {hold removal}} $check]
    set label "[join $names /], $flat_corner reading, $flat_mode mode"

    # --------------------------------------------------------------------------
    # Worst paths
    # --------------------------------------------------------------------------
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $flat_reports/paths_$delay.rpt
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 3

    # Worst path of each group, named by its capture clock and check
    puts [format "%-10s %-9s %9s  %s" Clock Check Slack "Worst path"]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
        set kind [lindex $names [dict exists $async_pins $endpoint]]
        puts [format "%-10s %-9s %9.3f  %s -> %s" $clock $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] $endpoint]
    }

    # --------------------------------------------------------------------------
    # SRAM inputs and the rest
    # --------------------------------------------------------------------------
    set sram_path ""
    if {[dict size $sram_pins]} {
        set sram_path [lindex [find_timing_paths -path_delay $delay -to [dict values $sram_pins] \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    }
    set other_path ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        if {![dict exists $sram_pins [get_full_name [get_property $path endpoint]]]} {
            set other_path $path
            break
        }
    }
    if {$other_path eq ""} { lappend faults "no timed $check path outside the SRAM inputs" }
    lassign [path_row $sram_path] sram_slack sram_endpoint
    lassign [path_row $other_path] other_slack other_endpoint
    puts [format "worst %s at SRAM inputs %9s  %s" $check $sram_slack $sram_endpoint]
    puts [format "worst %s elsewhere     %9s  %s" $check $other_slack $other_endpoint]

    set row_handle [open $flat_reports/$check.row w]
    puts $row_handle [format "%-7s %-16s %-6s %-7s %9s  %-44s %9s  %s" $reading $library $flat_mode \
        [expr {$is_judged ? "judged" : "shown"}] $sram_slack $sram_endpoint $other_slack $other_endpoint]
    close $row_handle

    set worst [worst_slack -$delay]
    set violations [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set negative [llength $violations]
    puts [format "%-28s %10.3f ns" "worst [join $names /] slack" $worst]
    puts [format "%-28s %10d" "failing endpoints" $negative]
    if {$negative == 0} {
        lappend verdicts [format "met: %s, worst %.3f ns" $label $worst]
    } elseif {$is_judged} {
        lappend faults [format "%s: %d endpoints below zero, worst %.3f ns, see %s" \
            $label $negative $worst $flat_reports/paths_$delay.rpt]
    } else {
        lappend verdicts [format "shown only: %s: %d endpoints below zero, worst %.3f ns" $label $negative $worst]
    }

    # --------------------------------------------------------------------------
    # Reset release into the blocks
    # --------------------------------------------------------------------------
    # Every asynchronous pin of a block flop must be timed from the top's reset
    # register, so that release reaches it within the cycle. The shift mode
    # holds the reset pad inactive, so release is judged in the func mode alone.
    if {!$is_judged} { continue }
    if {$flat_mode ne "func"} {
        puts "block reset release is judged in the func mode"
        continue
    }
    set block_async 0
    set untimed {}
    set worst_async ""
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
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach verdict $verdicts { puts $verdict }
foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults] > 0} { exit 1 }
puts "PASS: flat [join $judged " and "] in the $flat_corner reading, $flat_mode mode"
