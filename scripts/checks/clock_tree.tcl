# ==============================================================================
# clock_tree.tcl : flat clock insertion and skew per domain
# ==============================================================================
# Propagated clocks, over every register of the top and of the blocks.
# Derates are set to 1 first: the limits bound the tree's own delay, and the
# path budgets add the 5% on top. Insertion is the late arrival, so each
# reading is judged with one set of parasitics.

source [file join [file dirname [info script]] flat_design.tcl]

set skew_limit     [env_value CLOCK_SKEW_LIMIT]
set top_limit      [env_value CLOCK_TOP_LIMIT]
set block_limit    [env_value CLOCK_BLOCK_LIMIT]
set exchange_limit [env_value CLOCK_EXCHANGE_LIMIT]
set exchange_ports [env_value CLOCK_EXCHANGE_PORTS]

set_timing_derate -early 1.0
set_timing_derate -late  1.0

# A clock port that also carries an input delay (spi_csn) would add that
# delay to the arrivals at its registers, so such delays are removed first.
if {[info commands suppress_msg] ne ""} { suppress_msg 3442 }
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach reference [all_clocks] {
            catch {unset_input_delay -clock $reference $source}
            catch {unset_input_delay -clock $reference -clock_fall $source}
        }
    }
}

# Every kit flop triggers on the rising edge of its clock pin. Behind an
# inverting tree that edge leaves the source half a period late, which shows
# as a rise arrival later than the fall arrival. Every clock has a 50% duty
# cycle.
proc insertion {pin clock} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise > $fall} {
        return [expr {$rise - 0.5 * [get_property $clock period]}]
    }
    return $rise
}

# Front ends and SRAMs are macros, outside the limits.
proc is_flop {pin} {
    return [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc in_block {pin} {
    return [expr {[lindex [split [get_full_name $pin] /] 0] in $::flat_blocks}]
}

# A register behind a clock gate belongs to the gate's clock. Its clock pin
# is gated where its clock passes a clock gate on the way back through
# buffers and delay cells. The answer is kept for every net on the way.
set gated_nets [dict create]

proc behind_gate {pin} {
    set net [get_nets -quiet -of_objects $pin]
    set seen {}
    set result 0
    while {$net ne ""} {
        set name [get_full_name $net]
        if {[dict exists $::gated_nets $name]} {
            set result [dict get $::gated_nets $name]
            break
        }
        lappend seen $name
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} { break }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp_* $master]} {
            set result 1
            break
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} { break }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
    }
    foreach name $seen { dict set ::gated_nets $name $result }
    return $result
}

set faults $parasitic_faults

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------
# Every register of the kit must be reached by a clock, those behind gates
# included, or the limits below would leave it out.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[is_flop $pin] && [get_property $pin clocks] eq ""} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] register clock pins reached by no clock, such as [lindex $unclocked 0]"
}

puts [format "%-10s %6s %6s %6s %9s %9s %9s %9s %8s" Clock Top Block Gated "Top min" "Top max" "Blk min" "Blk max" Skew]
set domains 0
set insertions [dict create]
set windows [dict create]
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set top {}
    set block {}
    set gated 0
    foreach pin [all_registers -edge_triggered -clock $name -clock_pins] {
        if {![is_flop $pin]} { continue }
        set value [insertion $pin $clock]
        dict set insertions [get_full_name $pin] $value
        if {[in_block $pin]} { lappend block $value } else { lappend top $value }
        incr gated [behind_gate $pin]
    }
    set all [concat $top $block]
    if {[llength $all] == 0} { continue }
    incr domains

    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set row [list $name [llength $top] [llength $block] $gated]
    foreach group [list $top $block] {
        if {[llength $group]} {
            lappend row [format %.3f [tcl::mathfunc::min {*}$group]] [format %.3f [tcl::mathfunc::max {*}$group]]
        } else {
            lappend row - -
        }
    }
    puts [format "%-10s %6d %6d %6d %9s %9s %9s %9s %8.3f" {*}$row $skew]

    if {$skew > $skew_limit} {
        lappend faults [format "%s: skew %.3f ns over %.3f ns" $name $skew $skew_limit]
    }
    if {[llength $top] && [tcl::mathfunc::max {*}$top] > $top_limit} {
        lappend faults [format "%s: top insertion %.3f ns over %.3f ns" $name [tcl::mathfunc::max {*}$top] $top_limit]
    }
    if {[llength $block] && [tcl::mathfunc::max {*}$block] > $block_limit} {
        lappend faults [format "%s: block insertion %.3f ns over %.3f ns" $name [tcl::mathfunc::max {*}$block] $block_limit]
    }
    if {[llength $top] && [llength $block]} {
        dict set windows $name [list $top $block]
    }
}
if {$domains == 0} { lappend faults "no clock reaches a register" }

# ------------------------------------------------------------------------------
# Top flops beside the blocks
# ------------------------------------------------------------------------------
# Where a clock reaches block flops too (CCLK), the top's flops must arrive
# no earlier than the latest block flop less the skew limit, and no later
# than the top limit.
dict for {name groups} $windows {
    lassign $groups top block
    set earliest [expr {[tcl::mathfunc::max {*}$block] - $skew_limit}]
    set top_min [tcl::mathfunc::min {*}$top]
    set top_max [tcl::mathfunc::max {*}$top]
    puts [format "%s window %.3f to %.3f ns, top flops %.3f to %.3f ns" $name $earliest $top_limit $top_min $top_max]
    if {$top_min < $earliest} {
        lappend faults [format "%s: top flop at %.3f ns, before the window's %.3f ns" $name $top_min $earliest]
    }
    if {$top_max > $top_limit} {
        lappend faults [format "%s: top flop at %.3f ns, after the window's %.3f ns" $name $top_max $top_limit]
    }
}

# ------------------------------------------------------------------------------
# Exchange output registers
# ------------------------------------------------------------------------------
set ports [get_ports -quiet $exchange_ports]
if {[llength $ports] == 0} {
    lappend faults "no exchange ports match $exchange_ports"
} else {
    set latest ""
    set count 0
    foreach cell [get_fanin -to $ports -flat -startpoints_only -only_cells] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            set name [get_full_name $pin]
            if {![dict exists $insertions $name]} {
                lappend faults "exchange register clock pin $name is reached by no clock"
                continue
            }
            incr count
            set value [dict get $insertions $name]
            if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value $name] }
        }
    }
    if {$count == 0} {
        lappend faults "no register drives $exchange_ports"
    } else {
        lassign $latest value pin
        puts [format "exchange output registers %d, latest %.3f ns at %s" $count $value $pin]
        if {$value > $exchange_limit} {
            lappend faults [format "exchange output insertion %.3f ns over %.3f ns at %s" $value $exchange_limit $pin]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach fault $faults { puts "FAIL: $flat_corner reading, $fault" }
if {[llength $faults] > 0} { exit 1 }
puts "PASS: clock insertion and skew within their limits in the $flat_corner reading"
