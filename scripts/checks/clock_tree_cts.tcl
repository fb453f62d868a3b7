# ==============================================================================
# clock_tree_cts.tcl : clock trees of a level before routing
# ==============================================================================
# Slow corner, propagated clocks and the router's wire estimates, derates set
# to 1 as in the flat check of the routed chip. A session checks one mode,
# whose SDC sets the clock muxes. A block's registers are counted at the
# arrival on its clock pin plus the insertion that its own run of this check
# wrote in the same mode, so the top's run covers the chip.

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
set mode         [env_value CTS_MODE]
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
set clocks [dict create]
foreach clock [all_clocks] { dict set clocks [get_property $clock name] $clock }

# A clock pin that two clocks reach carries one arrival for each, and its
# arrival properties give only the latest of them. Each clock's own arrival is
# therefore read from its path at the pin, whose tag names the clock and the
# source edge. Every kit flop triggers on the rising edge of its clock pin,
# so the insertion runs from whichever source edge causes that rise.
proc clock_insertions {pin} {
    set insertions [dict create]
    set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        set tag [$path tag]
        if {[string first "(clock " $tag] < 0} { continue }
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock } $tag -> name edge]
            || ![dict exists $::clocks $name]} {
            check_fail "unparsed clock arrival at [get_full_name $pin]: $tag"
        }
        set edge_time [lindex [[dict get $::clocks $name] waveform] [expr {$edge eq "v"}]]
        set value [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {![dict exists $insertions $name] || $value > [dict get $insertions $name]} {
            dict set insertions $name $value
        }
    }
    $iterator finish

    set reached [lsort [lmap clock [get_property $pin clocks] {get_property $clock name}]]
    if {$reached ne [lsort [dict keys $insertions]]} {
        check_fail "[get_full_name $pin] is reached by {$reached} but has arrivals of {[dict keys $insertions]}"
    }
    return $insertions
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

# Insertions by clock and group
set groups [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set insertions [clock_insertions $pin]
    if {[dict size $insertions] == 0} {
        incr unclocked
        continue
    }
    set full [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        dict for {name value} $insertions {
            if {[dict exists $block_insertion $full]} {
                lassign [dict get $block_insertion $full] low high
                dict lappend groups [list $name block] [expr {$value + $low}] [expr {$value + $high}]
            } elseif {[[$inst getMaster] getName] in $block_masters} {
                lappend faults "$name ($mode): block pin $full has no insertion given"
            }
        }
        continue
    }
    set group [expr {[behind_gate $inst] ? "gated" : "ungated"}]
    dict for {name value} $insertions {
        dict lappend groups [list $name $group] $value
    }
}
if {$unclocked} { lappend faults "$unclocked register clock pins reached by no clock in $mode mode" }

puts "Mode $mode"
puts [format "%-10s %-8s %6s %8s %8s %8s" Clock Group Pins Min Mean Max]
set written {}
set domains 0
dict for {name clock} $clocks {
    set values [dict create]
    foreach group {gated ungated block} {
        dict set values $group {}
        if {[dict exists $groups [list $name $group]]} {
            dict set values $group [dict get $groups [list $name $group]]
        }
    }
    set registers [concat [dict get $values gated] [dict get $values ungated]]
    set all [concat $registers [dict get $values block]]
    if {[llength $all] == 0} { continue }
    incr domains
    dict for {group figures} $values {
        set pins [expr {$group eq "block" ? [llength $figures] / 2 : [llength $figures]}]
        if {$pins} {
            puts [format "%-10s %-8s %6d %8s %8s %8s" $name $group $pins {*}[span $figures]]
        }
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "%-10s %-8s %6s %8s %8s %8.3f" $name skew "" "" "" $skew]
    if {$skew > $skew_limit} {
        lappend faults [format "%s (%s): skew %.3f ns over %.3f ns" $name $mode $skew $skew_limit]
    }
    if {[llength $registers] && [tcl::mathfunc::max {*}$registers] > $top_limit} {
        lappend faults [format "%s (%s): insertion %.3f ns over %.3f ns" $name $mode [tcl::mathfunc::max {*}$registers] $top_limit]
    }
    set blocks [dict get $values block]
    if {[llength $blocks] && [tcl::mathfunc::max {*}$blocks] > $block_limit} {
        lappend faults [format "%s (%s): block insertion %.3f ns over %.3f ns" $name $mode [tcl::mathfunc::max {*}$blocks] $block_limit]
    }

    # The insertion from each clock port, for the level above
    foreach source [get_property $clock sources] {
        if {[llength $registers] && [get_ports -quiet [get_full_name $source]] ne ""} {
            lappend written [list [get_full_name $source] [format %.3f [tcl::mathfunc::min {*}$registers]] \
                                  [format %.3f [tcl::mathfunc::max {*}$registers]]]
        }
    }
}
if {$domains == 0} { lappend faults "no clock reaches a register in $mode mode" }

# ------------------------------------------------------------------------------
# Slew and fanout
# ------------------------------------------------------------------------------
# Every pin of every tree, gated branches included, and every net that a
# tree cell or clock gate drives. Pins on a port's net are the board's. The
# wire from a clock pad to the first tree cell is the root's, which the tree
# builder does not drive: its estimate ran far above extraction (0.69 ns
# against 0.26 ns at the SCK pad's inverter), so it is reported here and
# judged on extracted wires by the flat slew check after routing. A clock's
# slew counts at the pins that it reaches in this mode.
set clock_slew [dict create]
set pad_slew 0.0
set pad_pin ""
set gated_nets 0
set worst_fanout 0
set tree_nets [dict create]
dict for {name clock} $clocks {
    foreach source [get_property $clock sources] {
        foreach pin [get_fanout -from $source -flat] {
            if {$name ni [lmap reached [get_property $pin clocks] {get_property $reached name}]} { continue }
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
            if {![dict exists $clock_slew $name] || $slew > [lindex [dict get $clock_slew $name] 0]} {
                dict set clock_slew $name [list $slew [get_full_name $pin]]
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
puts [format "%-10s %8s  %s" Clock Slew Pin]
dict for {name worst} $clock_slew {
    lassign $worst slew pin
    puts [format "%-10s %8.3f  %s" $name $slew $pin]
    if {$slew > $slew_limit} {
        lappend faults [format "%s (%s): clock tree slew %.3f ns over %.3f ns at %s" $name $mode $slew $slew_limit $pin]
    }
}
if {$pad_pin ne ""} {
    puts [format "clock pad nets: slew at most %.3f ns estimated, at %s, judged after routing" $pad_slew $pad_pin]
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
puts "PASS: clock trees of $database within their limits before routing, $mode mode"
