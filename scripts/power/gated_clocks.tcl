# ==============================================================================
# gated_clocks.tcl : workload activity behind each clock gate
# ==============================================================================
# The timer gives a pin that it reaches from a clock source through buffers
# and inverters alone the clock's own rate, whatever activity it was given.
# Behind a clock gate it takes the activity set on the pin, so every pin of
# a gate's tree is set to the workload activity of the gate's output, and
# each is read back to see that the timer uses exactly that.

# ------------------------------------------------------------------------------
# Tree behind a gate
# ------------------------------------------------------------------------------
# Pins reached from a gate output over wires and through single-input cells
# (buffers, inverters, delay cells). The walk stops at every other pin: a
# register or macro clock pin, or the clock input of another gate. A net
# that ends at a port of a hierarchical block goes on outside or inside it,
# so a tree is followed out of a slice to the front end it clocks.
proc gated_tree {output} {
    set pins [list $output]
    set nets [list [get_nets -quiet -of_objects $output]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} { continue }
        dict set seen [get_full_name $net] 1
        set port [get_pins -quiet [get_full_name $net]]
        if {$port ne "" && [get_property $port is_hierarchical]} {
            lappend nets [get_nets -quiet -of_objects $port]
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                lappend nets [get_nets -quiet -of_objects $pin] [get_nets -quiet [get_full_name $pin]]
                continue
            }
            if {[get_property $pin direction] ne "input"} { continue }
            lappend pins $pin
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_clock_gate] || [get_property $cell is_sequential]} { continue }
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend pins $outputs
                lappend nets [get_nets -quiet -of_objects $outputs]
            }
        }
    }
    return [lsort -unique $pins]
}

# ------------------------------------------------------------------------------
# Activity of the gates
# ------------------------------------------------------------------------------
# $lookup is a command that takes a pin's name with '.' as divider and gives
# {density duty} in transitions per second, or "" where the workload has no
# value. Returns {records faults}, one record a gate:
# {gate output density duty upstream_clock upstream_period pins}.
proc gate_activity {gate_pattern lookup} {
    set records {}
    set faults {}
    foreach gate [get_cells -hierarchical * -filter "ref_name =~ $gate_pattern"] {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        if {[llength $output] != 1} {
            lappend faults "clock gate [get_full_name $gate] has [llength $output] outputs"
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $output]]
        set value [{*}$lookup $name]
        if {$value eq ""} {
            lappend faults "clock gate [get_full_name $gate]: no workload activity for its output $name"
            continue
        }
        lassign $value density duty
        set upstream ""
        set upstream_period 0
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                set upstream [get_property $clock name]
                set upstream_period [get_property $clock period]
            }
        }
        set pins [gated_tree $output]
        set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
        lappend records [list [get_full_name $gate] $name $density $duty $upstream $upstream_period $pins]
    }
    return [list $records $faults]
}

# Every pin of every tree must now carry its gate's activity, as set.
proc gate_activity_check {records} {
    set faults {}
    foreach record $records {
        lassign $record gate output density duty upstream upstream_period pins
        foreach pin $pins {
            lassign [get_property $pin activity] used used_duty origin
            if {$origin ne "user" || abs($used - $density) > 0.001 * $density} {
                lappend faults "[get_full_name $pin] behind $gate is timed at $used transitions/s ($origin),\
                    not at the gate's $density"
            }
        }
    }
    return $faults
}

proc gate_activity_lines {records} {
    set lines {}
    foreach record $records {
        lassign $record gate output density duty upstream upstream_period pins
        if {$density <= 0} {
            lappend lines [format "clock gate %-48s never opens in the workload, %3d pins held" $gate [llength $pins]]
            continue
        }
        set period [expr {2e9 / $density}]
        set line [format "clock gate %-48s %8.3f MHz, period %8.3f ns, %3d pins" \
            $gate [expr {$density / 2e6}] $period [llength $pins]]
        if {$upstream_period > 0} {
            append line [format ", %.4f of %s (%.3f MHz)" [expr {$upstream_period / $period}] $upstream \
                [expr {1e3 / $upstream_period}]]
        }
        lappend lines $line
    }
    return $lines
}
