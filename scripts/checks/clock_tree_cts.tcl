# ==============================================================================
# clock_tree_cts.tcl : clock trees of a level before routing
# ==============================================================================
# Slow corner, propagated clocks and the router's wire estimates, derates set
# to 1 as in the flat check of the routed chip. A block's registers are
# counted at the arrival on its clock pin plus the insertion that its own
# run of this check wrote, so the top's run covers the chip.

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

set database     [env_value CTS_DATABASE]
# A small DEF with its LEFs can stand in for the database
set lefs         [expr {[file extension $database] eq ".def" ? [env_value CTS_LEFS] : ""}]
set libs         [env_value CTS_LIBS]
set sdc_files    [env_value CTS_SDC]
set rc_file      [env_value CTS_RC_FILE]
set insertion_to [env_value CTS_INSERTION]
set skew_limit   [env_value CLOCK_SKEW_LIMIT]
set top_limit    [env_value CLOCK_TOP_LIMIT]
set block_limit  [env_value CLOCK_BLOCK_LIMIT]
set slew_limit   [env_value CLOCK_SLEW_LIMIT]
set fanout_limit [env_value CLOCK_FANOUT_LIMIT]
# INSTANCE=FILE pairs, one for each block instance (none at the slice)
set block_files  [expr {[info exists ::env(CTS_BLOCKS)] ? $::env(CTS_BLOCKS) : ""}]
# The factor on wire capacitance that the level's flow estimates with
set wire_scale   [env_value CTS_WIRE_SCALE]

foreach file [concat $lefs $database $libs $sdc_files $rc_file] {
    if {![file isfile $file]} { check_fail "missing input $file" }
}

foreach lib $libs { read_liberty $lib }
if {[llength $lefs]} {
    foreach lef $lefs { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]

# Wires are estimated as the level's own flow estimates them, with its
# factor on every capacitance of the RC file.
foreach command {set_layer_rc set_wire_rc} {
    rename ::$command ::unscaled_$command
    proc ::$command {args} [string map [list COMMAND $command SCALE $wire_scale] {
        set index [lsearch -exact $args -capacitance]
        if {$index >= 0} {
            incr index
            lset args $index [expr {[lindex $args $index] * SCALE}]
        }
        ::unscaled_COMMAND {*}$args
    }]
}
source $rc_file
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# A clock port that also carries an input delay would add it to the arrivals
# behind it, so such delays go first.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach reference [all_clocks] {
            catch {unset_input_delay -clock $reference $source}
            catch {unset_input_delay -clock $reference -clock_fall $source}
        }
    }
}

set block [ord::get_db_block]
set faults {}

# ------------------------------------------------------------------------------
# Block insertions
# ------------------------------------------------------------------------------
# Each file holds lines of PIN MIN MAX, the insertion from a clock pin of the
# block to its registers.
# SRAMs and front ends stay outside the limits, as in the flat check.
set block_insertion [dict create]
set block_masters {}
foreach pair $block_files {
    lassign [split $pair =] instance file
    if {![file isfile $file]} { check_fail "missing input $file" }
    if {[$block findInst $instance] eq "NULL"} { check_fail "no block instance $instance" }
    lappend block_masters [[[$block findInst $instance] getMaster] getName]
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} { continue }
        if {[llength $line] != 3} { check_fail "unparsed line in $file: $line" }
        dict set block_insertion $instance/[lindex $line 0] [lrange $line 1 2]
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------
# Every kit flop triggers on the rising edge of its clock pin. Behind an
# inverting tree that edge leaves the source half a period late.
proc insertion {pin clock} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise > $fall} { return [expr {$rise - 0.5 * [get_property $clock period]}] }
    return $rise
}

proc is_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# A register is gated where its clock passes a clock gate on the way back
# through buffers and delay cells.
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[is_gate $driver]} { return 1 }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc span {values} {
    if {[llength $values] == 0} { return [list - - -] }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f $mean] \
                 [format %.3f [tcl::mathfunc::max {*}$values]]]
}

set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin clocks] eq ""} { incr unclocked }
}
if {$unclocked} { lappend faults "$unclocked register clock pins reached by no clock" }

puts [format "%-10s %-8s %6s %8s %8s %8s" Clock Group Pins Min Mean Max]
set written {}
set domains 0
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set groups [dict create gated {} ungated {} block {}]
    foreach pin [all_registers -edge_triggered -clock $name -clock_pins] {
        set full [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set value [insertion $pin $clock]
        if {[[$inst getMaster] isBlock]} {
            if {[dict exists $block_insertion $full]} {
                lassign [dict get $block_insertion $full] low high
                dict lappend groups block [expr {$value + $low}] [expr {$value + $high}]
            } elseif {[[$inst getMaster] getName] in $block_masters} {
                lappend faults "$name: block pin $full has no insertion given"
            }
            continue
        }
        dict lappend groups [expr {[behind_gate $inst] ? "gated" : "ungated"}] $value
    }
    set registers [concat [dict get $groups gated] [dict get $groups ungated]]
    set all [concat $registers [dict get $groups block]]
    if {[llength $all] == 0} { continue }
    incr domains
    dict for {group values} $groups {
        set pins [expr {$group eq "block" ? [llength $values] / 2 : [llength $values]}]
        if {$pins} {
            puts [format "%-10s %-8s %6d %8s %8s %8s" $name $group $pins {*}[span $values]]
        }
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "%-10s %-8s %6s %8s %8s %8.3f" $name skew "" "" "" $skew]
    if {$skew > $skew_limit} {
        lappend faults [format "%s: skew %.3f ns over %.3f ns" $name $skew $skew_limit]
    }
    if {[llength $registers] && [tcl::mathfunc::max {*}$registers] > $top_limit} {
        lappend faults [format "%s: insertion %.3f ns over %.3f ns" $name [tcl::mathfunc::max {*}$registers] $top_limit]
    }
    set blocks [dict get $groups block]
    if {[llength $blocks] && [tcl::mathfunc::max {*}$blocks] > $block_limit} {
        lappend faults [format "%s: block insertion %.3f ns over %.3f ns" $name [tcl::mathfunc::max {*}$blocks] $block_limit]
    }

    # The insertion from each clock port, for the level above
    foreach source [get_property $clock sources] {
        if {[llength $registers] && [get_ports -quiet [get_full_name $source]] ne ""} {
            lappend written [list [get_full_name $source] [format %.3f [tcl::mathfunc::min {*}$registers]] \
                                  [format %.3f [tcl::mathfunc::max {*}$registers]]]
        }
    }
}
if {$domains == 0} { lappend faults "no clock reaches a register" }

# ------------------------------------------------------------------------------
# Slew and fanout
# ------------------------------------------------------------------------------
# Every pin of every tree, gated branches included, and every net that a
# tree cell or clock gate drives. Pins on a port's net are the board's. The
# wire from a clock pad to the first tree cell is the root's, which the tree
# builder does not drive: its estimate ran far above extraction (0.69 ns
# against 0.26 ns at the SCK pad's inverter), so it is reported here and
# judged on extracted wires by the flat slew check after routing.
set worst_slew 0.0
set worst_pin ""
set pad_slew 0.0
set pad_pin ""
set gated_nets 0
set worst_fanout 0
set tree_nets [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach pin [get_fanout -from $source -flat] {
            if {[get_property $pin clocks] eq ""} { continue }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} { continue }
            set slew [get_property $pin slew_max]
            set db_net [$block findNet [get_full_name $net]]
            set from_pad 0
            if {$db_net ne "NULL"} {
                foreach iterm [$db_net getITerms] {
                    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} { set from_pad 1 }
                }
            }
            if {$from_pad} {
                if {$slew > $pad_slew} {
                    set pad_slew $slew
                    set pad_pin [get_full_name $pin]
                }
                continue
            }
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            dict set tree_nets [get_full_name $net] 1
        }
    }
}
foreach name [dict keys $tree_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set loads 0
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal] && [is_gate [$iterm getInst]]} { set gated 1 }
    }
    incr gated_nets $gated
    set worst_fanout [expr {max($worst_fanout, $loads)}]
    if {$loads > $fanout_limit} {
        lappend faults "clock net $name[expr {$gated ? " behind a clock gate" : ""}] drives $loads pins, over $fanout_limit"
    }
}
puts [format "clock tree nets %d, %d of them driven by gates, fanout at most %d" \
    [dict size $tree_nets] $gated_nets $worst_fanout]
puts [format "clock tree slew at most %.3f ns, at %s" $worst_slew $worst_pin]
if {$pad_pin ne ""} {
    puts [format "clock pad nets: slew at most %.3f ns estimated, at %s, judged after routing" $pad_slew $pad_pin]
}
if {$worst_slew > $slew_limit} {
    lappend faults [format "clock tree slew %.3f ns over %.3f ns at %s" $worst_slew $slew_limit $worst_pin]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
file mkdir [file dirname $insertion_to]
set handle [open $insertion_to w]
foreach line $written { puts $handle [join $line " "] }
close $handle

foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults] > 0} { exit 1 }
puts "PASS: clock trees of $database within their limits before routing"
