# ==============================================================================
# power_report.tcl : chip power of the workload by clock domain
# ==============================================================================
# One corner a session. The flat chip is linked as the flat checks link it,
# and the workload's activity is read from the last sign-off run.

source [file join [file dirname [info script]] .. checks flat_design.tcl]

set top_activity   [env_value POWER_TOP_ACTIVITY]
set block_activity [env_value POWER_BLOCK_ACTIVITY]
set domain_map     [env_value POWER_DOMAINS]
set min_annotated  [env_value POWER_MIN_ANNOTATED]
set pad_pattern    [env_value POWER_PADS]
set analog_pads    [env_value POWER_ANALOG_PADS]
set gate_pattern   [env_value POWER_CLOCK_GATES]
require_files [list $top_activity $block_activity]

set faults $parasitic_faults
set_cmd_units -time ns

# ------------------------------------------------------------------------------
# Activity of the workload
# ------------------------------------------------------------------------------
# Each line of a sign-off activity file names one pin or port, with '.' as
# hierarchy divider, and gives its transitions per second and its duty. The
# block's file holds the pins of one slice, relative to that slice.
proc read_activity {path} {
    set entries [dict create]
    set handle [open $path]
    set in_body 1
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        if {[string trim $line] eq ""} { continue }
        if {$in_body && [regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            dict set entries [subst -nocommands -novariables $name] [list $density $duty]
        } elseif {$in_body && [string match "foreach *" $line] && [dict size $entries] > 0} {
            # What follows is the file's own code that hands the values out.
            set in_body 0
        } elseif {$in_body} {
            close $handle
            check_fail "unparsed line $number in $path: [string range $line 0 80]"
        }
    }
    close $handle
    if {[dict size $entries] == 0} { check_fail "no activity in $path" }
    return $entries
}

set top_entries   [read_activity $top_activity]
set block_entries [read_activity $block_activity]

proc plain_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

proc activity_of {name} {
    if {[dict exists $::top_entries $name]} { return [dict get $::top_entries $name] }
    set dot [string first . $name]
    if {$dot > 0 && [string range $name 0 [expr {$dot - 1}]] in $::flat_blocks} {
        set inner [string range $name [expr {$dot + 1}] end]
        if {[dict exists $::block_entries $inner]} { return [dict get $::block_entries $inner] }
    }
    return ""
}

# The activity files count transitions per second and the session per ns.
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} { continue }
    set value [activity_of [plain_name $port]]
    if {$value ne ""} {
        lassign $value density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}

set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} { continue }
    set value [activity_of [plain_name $pin]]
    if {$value eq ""} {
        if {[get_nets -quiet -of_objects $pin] ne ""} { lappend missing [get_full_name $pin] }
        continue
    }
    lassign $value density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}
set share [expr {100.0 * $annotated / max(1, $annotated + [llength $missing])}]
puts [format "%-28s %10d" "pins with workload activity" $annotated]
puts [format "%-28s %10d" "connected pins without" [llength $missing]]
if {$share < $min_annotated} {
    lappend faults [format "only %.1f%% of the connected pins have activity (at least %s%%), first %s" \
        $share $min_annotated [lindex $missing 0]]
}

# Every slice takes the activity of the slice that the sign-off run traced,
# so the hits that each slice receives are compared here.
set hit_density [dict create]
foreach block $flat_blocks {
    set sum 0.0
    set count 0
    dict for {name value} $top_entries {
        if {[string match "$block.hit_*" $name]} {
            set sum [expr {$sum + [lindex $value 0]}]
            incr count
        }
    }
    if {$count == 0} {
        lappend faults "no hit input of $block in $top_activity"
        continue
    }
    dict set hit_density $block [expr {$sum / $count}]
}
set reference [lindex $flat_blocks 0]
if {[dict exists $hit_density $reference] && [dict get $hit_density $reference] > 0} {
    dict for {block density} $hit_density {
        puts [format "hit input activity %-10s %6.3f of %s" $block \
            [expr {$density / [dict get $hit_density $reference]}] $reference]
    }
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------
# POWER_DOMAINS pairs clock name patterns with the domain that they count
# for. A clock that no pattern names stops the run.
proc domain_of_clock {clock} {
    set name [get_property $clock name]
    foreach {pattern domain} $::domain_map {
        if {[string match $pattern $name]} { return $domain }
    }
    check_fail "clock $name belongs to no domain of POWER_DOMAINS"
}

set instances {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] eq ""} { continue }
    lappend instances $inst
}

set domains [dict create]
set kinds [dict create]
proc add_domain {inst domain} {
    set name [get_full_name $inst]
    if {![dict exists $::domains $name] || $domain ni [dict get $::domains $name]} {
        dict lappend ::domains $name $domain
    }
}

# Registers and macros by the clocks at their clock pins
foreach clock [all_clocks] {
    set domain [domain_of_clock $clock]
    foreach inst [all_registers -clock [get_property $clock name] -cells] {
        add_domain $inst $domain
        dict set kinds [get_full_name $inst] register
    }
}

# Clock network, by the clocks that reach a cell's outputs
foreach inst $instances {
    set name [get_full_name $inst]
    if {[dict exists $kinds $name]} { continue }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        foreach clock [get_property $pin clocks] {
            add_domain $inst [domain_of_clock $clock]
            dict set kinds $name clock
        }
    }
}

# The front ends, each slice's clock gate and the buffers after the gate form
# a domain of their own, apart from the core clock, whose edges also reach the
# front ends through the gate. The walk goes back from the gated clock's
# source to the gate.
set gating_domain [env_value POWER_GATING_DOMAIN]
set gating_cells 0
foreach clock [all_clocks] {
    if {[domain_of_clock $clock] ne $gating_domain || ![get_property $clock is_generated]} { continue }
    foreach inst [all_registers -clock [get_property $clock name] -cells] {
        dict set domains [get_full_name $inst] [list $gating_domain]
    }
    set pin [get_property $clock sources]
    set gate_found 0
    while {[llength $pin] == 1} {
        set cell [get_cells -of_objects $pin]
        dict set domains [get_full_name $cell] [list $gating_domain]
        dict set kinds [get_full_name $cell] clock
        incr gating_cells
        if {[string match $gate_pattern [get_property $cell ref_name]]} {
            set gate_found 1
            break
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { break }
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
    }
    if {!$gate_found} {
        lappend faults "no clock gate found behind the source of [get_property $clock name]"
    }
}
puts [format "%-28s %10d" "clock gating cells" $gating_cells]

# Logic by the registers that it feeds, then by the registers that feed it
set clocks_of [dict create]
foreach clock [all_clocks] {
    dict lappend clocks_of [domain_of_clock $clock] [get_property $clock name]
}
foreach pass {fanin fanout} {
    set reached [dict create]
    dict for {domain clock_names} $clocks_of {
        set pins {}
        foreach clock $clock_names {
            if {$pass eq "fanin"} {
                set pins [concat $pins [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]
            } else {
                set pins [concat $pins [all_registers -clock $clock -output_pins]]
            }
        }
        if {$pins eq ""} { continue }
        if {$pass eq "fanin"} {
            set cells [get_fanin -to $pins -only_cells]
        } else {
            set cells [get_fanout -from $pins -only_cells]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {$name eq "" || [dict exists $kinds $name]} { continue }
            if {![dict exists $reached $name] || $domain ni [dict get $reached $name]} {
                dict lappend reached $name $domain
            }
        }
    }
    dict for {name found} $reached {
        dict set domains $name $found
        dict set kinds $name logic
    }
}

# ------------------------------------------------------------------------------
# Clock rates of the workload
# ------------------------------------------------------------------------------
# Clock pins take the activity of their clock, not the workload's. SCK and
# spi_csn move only in frames, so every clock whose port toggled at another
# rate in the workload is set to the period of that rate.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} { continue }
    set source [get_property $clock sources]
    set value [activity_of [plain_name $source]]
    if {$value eq ""} {
        lappend faults "no workload activity for the clock port [get_full_name $source]"
        continue
    }
    set density [lindex $value 0]
    set period [get_property $clock period]
    if {$density <= 0} {
        lappend faults "clock [get_property $clock name] does not toggle in the workload"
        continue
    }
    set workload_period [expr {2e9 / $density}]
    puts [format "clock %-10s %10.3f ns in the constraints, %12.3f ns in the workload" \
        [get_property $clock name] $period $workload_period]
    if {abs($workload_period - $period) > 0.01 * $period} {
        create_clock -name [get_property $clock name] -period $workload_period $source
    }
}

# ------------------------------------------------------------------------------
# Gated clocks
# ------------------------------------------------------------------------------
# Every pin behind a clock gate takes the workload activity of the gate's
# output, which the timer is then seen to use.
source [file join [file dirname [info script]] gated_clocks.tcl]
lassign [gate_activity $gate_pattern activity_of] gate_records gate_faults
set faults [concat $faults $gate_faults [gate_activity_check $gate_records]]
foreach line [gate_activity_lines $gate_records] { puts $line }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults] > 0} { exit 1 }

set reports [env_value FLAT_REPORTS]
set table [open $reports/gates.tsv w]
puts $table "gate\toutput\tdensity\tduty\tclock\tclock_period\tpins"
foreach record $gate_records {
    lassign $record gate output density duty upstream upstream_period pins
    puts $table [join [list $gate $output $density $duty $upstream $upstream_period [llength $pins]] \t]
}
close $table

report_power > $reports/power.rpt
report_power -format json -digits 6 > $reports/power.json
report_power -instances $instances -format json -digits 6 > $reports/instances.json

set table [open $reports/groups.tsv w]
puts $table "instance\tcell\tdomain\tkind"
foreach inst $instances {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set found [expr {[dict exists $domains $name] ? [lsort [dict get $domains $name]] : {}}]
    if {[dict exists $kinds $name]} {
        set kind [dict get $kinds $name]
    } elseif {[llength [get_pins -quiet -of_objects $inst -filter "direction == output"]] == 0} {
        set kind filler
    } else {
        set kind logic
    }
    if {[string match $analog_pads $cell]} {
        set domain analog
    } elseif {[llength $found] == 1} {
        set domain [lindex $found 0]
    } elseif {[llength $found] > 1} {
        set domain several
    } else {
        set domain none
    }
    if {[string match $pad_pattern $cell]} { set kind pad }
    if {$kind eq "register" && ![string match sg13g2_* $cell]} { set kind macro }
    puts $table [join [list $name $cell $domain $kind] \t]
}
close $table

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------
# The switching power of a clock net is its driver's, so each register clock
# pin's share of the net's capacitance is written for the split by kind.
set registers {}
set table [open $reports/clock_pins.tsv w]
puts $table "register\tdriver\tpin_capacitance\tnet_capacitance"
foreach inst $instances {
    set name [get_full_name $inst]
    if {![dict exists $kinds $name] || [dict get $kinds $name] ne "register"
        || ![string match sg13g2_* [get_property $inst ref_name]]} { continue }
    lappend registers $inst
    foreach pin [get_pins -of_objects $inst -filter "is_register_clock"] {
        set net [get_nets -quiet -of_objects $pin]
        set driver -
        set net_capacitance 0
        if {$net ne ""} {
            set net_capacitance [get_property $net capacitance]
            foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {![get_property $source is_hierarchical]} { set driver [get_full_name [get_cells -of_objects $source]] }
            }
        }
        puts $table [join [list $name $driver [get_property [get_property $pin liberty_port] capacitance] \
            $net_capacitance] \t]
    }
}
close $table

# The registers once more with every pin but the clock held still. What they
# draw then is the internal power due to the clock alone. The pins are read
# first and set in groups of equal duty, because each change makes the timer
# work out every activity again.
set still [dict create]
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { continue }
        dict lappend still [format %.2f [lindex [get_property $pin activity] 1]] $pin
    }
}
dict for {duty pins} $still {
    set_power_activity -pins $pins -density 0 -duty $duty
}
report_power -instances $registers -format json -digits 6 > $reports/register_clock.json
puts "PASS: power of $flat_corner written to $reports"
