# ==============================================================================
# common.tcl : shared procedures of the layout flow
# ==============================================================================

set flow_stages   {floorplan 2 place 3 cts 4 route 5 finish 6}
set stage_scripts {floorplan floorplan.tcl place place.tcl cts clock.tcl route route.tcl finish finish.tcl}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stage_file {stage suffix} {
    set index [dict get $::flow_stages $stage]
    set name [expr {$stage eq "finish" ? "final" : $stage}]
    return "$::build_dir/${index}_${name}.$suffix"
}

proc previous_stage {stage} {
    set names [dict keys $::flow_stages]
    return [lindex $names [expr {[lsearch -exact $names $stage] - 1}]]
}

proc flow_error {message} {
    puts "FLOW ERROR: $message"
    error $message
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Make passes the level's LEF and Liberty files, technology LEF first.
proc read_views {with_lef} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env(LIB_FILES_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
    if {$with_lef} {
        foreach lef $::env(LEF_FILES) { read_lef $lef }
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Object queries are wrapped while the SDC is read, so that a name that matches
# nothing stops the stage instead of leaving a constraint silently unapplied.
set checked_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {} {
    foreach query $::checked_queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set result [::unchecked_QUERY {*}$args]
            if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
                error "QUERY $args matches nothing"
            }
            return $result
        }]
    }
    set status 0
    foreach sdc [env_or SDC_FILES {}] {
        set status [catch {read_sdc $sdc} message]
        if {$status} { break }
    }
    foreach query $::checked_queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$status} { flow_error "constraints: $message" }
    source_rc_file
}

# A level whose wires extract at more than the platform's estimate sets
# wire_capacitance_scale, and the slow corner's estimates then take every
# capacitance of the RC file times that factor. The fast corner keeps the
# file's values, so hold repair does not count on slower wires.
proc source_rc_file {} {
    if {![info exists ::wire_capacitance_scale]} {
        source $::env(RC_FILE)
        return
    }
    foreach command {set_layer_rc set_wire_rc} {
        rename ::$command ::unscaled_$command
        proc ::$command {args} [string map [list COMMAND $command SCALE $::wire_capacitance_scale] {
            ::unscaled_COMMAND {*}$args -corner fast
            set index [lsearch -exact $args -capacitance]
            if {$index >= 0} {
                incr index
                lset args $index [expr {[lindex $args $index] * SCALE}]
            }
            ::unscaled_COMMAND {*}$args -corner slow
        }]
    }
    set status [catch {source $::env(RC_FILE)} message]
    foreach command {set_layer_rc set_wire_rc} {
        rename ::$command {}
        rename ::unscaled_$command ::$command
    }
    if {$status} { flow_error "RC file: $message" }
}

# An output port that is the source of a generated clock (a forwarded clock)
# is no data endpoint, so it is taken off the list of unconstrained endpoints.
proc check_constraints {} {
    set report $::report_dir/$::stage.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
    }
    set handle [open $report]
    set gaps {}
    set group ""
    set items {}
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} { continue }
        # Messages of the timer's first update can land in the report too.
        if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} { continue }
        if {![string match " *" $line]} {
            if {$group ne "" && ([llength $items] > 0 || ![string match "*unconstrained*" $group])} {
                lappend gaps "$group [join $items { }]"
            }
            set group [string trim $line]
            set items {}
        } elseif {[string trim $line] ni $clock_sources} {
            lappend items [string trim $line]
        }
    }
    if {$group ne "" && ([llength $items] > 0 || ![string match "*unconstrained*" $group])} {
        lappend gaps "$group [join $items { }]"
    }
    close $handle
    if {[llength $gaps] > 0} {
        puts [join $gaps "\n"]
        flow_error "constraints leave gaps, see $report"
    }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
proc load_design {} {
    set_thread_count $::env(LAYOUT_THREADS)
    if {$::stage eq "floorplan"} {
        read_views 1
        read_verilog $::env(NETLIST)
        link_design $::env(TOP)
    } else {
        read_views 0
        read_db [stage_file [previous_stage $::stage] odb]
    }
    if {$::stage in {route finish}} { set ::clock_tree_built 1 }
    read_constraints
    if {$::stage in {route finish}} { set_propagated_clock [all_clocks] }
    if {[info exists ::dont_use_cells]} { set_dont_use $::dont_use_cells }
}

# Extraction drops the router's patches, so a stage that extracts saves first.
set stage_saved 0

proc save_stage {} {
    set ::stage_saved 1
    write_db  [stage_file $::stage odb]
    write_def [stage_file $::stage def]
    write_verilog [stage_file $::stage v]
}

# ------------------------------------------------------------------------------
# Extraction with a pad ring
# ------------------------------------------------------------------------------
# The extraction takes two joins of a pad ring for faults: a port's terminal
# lying on its pad's bond pin with no wire between them, and a pad's signal
# pin on a supply net. Neither has resistance worth the name, so both leave
# their nets for the extraction and come back before the timer reads the
# parasitics. Bond pads leave too, because their metal and the pad's bond pin
# belong to the pad's own load, which its Liberty and the board already hold.
# The stage's rules serve unless others are given, and the timer reads the
# result with the given read_spef options, for every corner by default.
proc extract_to_spef {spef {rules ""} {read_options {}}} {
    if {$rules eq ""} { set rules $::env(RCX_RULES) }
    set block [ord::get_db_block]
    set terminals {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                lappend terminals $bterm $net
                $bterm disconnect
                break
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCover]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend terminals $iterm [$iterm getNet]
                    $iterm disconnect
                }
            }
            continue
        }
        if {![[$inst getMaster] isPad]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}
                    && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend terminals $iterm $net
                $iterm disconnect
            }
        }
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach {terminal net} $terminals { $terminal connect $net }
    read_spef {*}$read_options $spef
}

# ------------------------------------------------------------------------------
# SRAM input hold
# ------------------------------------------------------------------------------
# Hold at an SRAM input takes a margin of its own on top of the repair's: a
# delay cell goes in front of each input pin short of it, a round at a time,
# with the estimate given by mode (placement or global_routing).
proc repair_macro_hold {margin delay_cell mode} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -$mode
        set short {}
        foreach inst [block_instances] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
                if {[string match *CLK [[$iterm getMTerm] getName]]} { continue }
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} { continue }
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack] && $slack < $margin} { lappend short $iterm }
            }
        }
        if {[llength $short] == 0} { break }
        foreach iterm $short {
            set box [$iterm getBBox]
            set name macro_hold_${::stage}_[incr ::macro_hold_cells]
            insert_buffer -buffer_cell $delay_cell -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
                -location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]] \
                -buffer_name $name -net_name ${name}_net
            incr added
        }
        detailed_placement
    }
    estimate_parasitics -$mode
    puts "Macro hold: $added delay cells in front of SRAM inputs short of $margin ns"
    record_figure macro_hold_cells $added
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
proc block_instances {} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
    }
    return $blocks
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [block_instances] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            flow_error "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} {
            flow_error "macro $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                flow_error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
}

proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} { continue }
            if {[$iterm getNet] eq "NULL"} {
                flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            flow_error "supply net $net: $message"
        }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# Each stage appends NAME VALUE lines to reports/STAGE.figures, from which the
# run records take their figures.
proc record_figure {name value} {
    set handle [open $::report_dir/$::stage.figures a]
    puts $handle [format "%-24s %s" $name $value]
    close $handle
    puts [format "FIGURE %-24s %s" $name $value]
}

# Pads, and the part of a block that lies outside the core (the front ends
# above the chip's core), take no core area, so they are left out.
proc design_figures {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isCover] || [$master isFiller]} { continue }
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
            set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
            if {$dx > 0 && $dy > 0} {
                set macro_area [expr {$macro_area + double($dx) * $dy / $units / $units}]
            }
        } else {
            incr cells
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    record_figure cells $cells
    record_figure cell_area_um2 [format %.0f $cell_area]
    record_figure macro_area_um2 [format %.0f $macro_area]
    record_figure core_area_um2 [format %.0f $core_area]
    record_figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc timing_figures {} {
    set wns [worst_slack -max -corner slow]
    record_figure wns_slow_ns [format %.3f [expr {min(0.0, $wns)}]]
    record_figure tns_slow_ns [format %.3f [total_negative_slack -max -corner slow]]
    record_figure setup_slack_slow_ns [format %.3f $wns]
    record_figure hold_slack_fast_ns [format %.3f [worst_slack -min -corner fast]]
}

proc stage_report {} {
    report_checks -path_delay max -corner slow -group_path_count 10 \
        -fields {slew cap fanout} -digits 3 > $::report_dir/$::stage.setup_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 \
        -digits 3 > $::report_dir/$::stage.hold_fast.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::report_dir/$::stage.limits.rpt
    report_wns -digits 3
    report_tns -digits 3
    gating_report
}

# Setup and hold of every clock gate's enables at both corners. The kit's
# gate carries them as Liberty checks against CLK.
proc gating_report {} {
    set enables {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst]} {
            foreach pin {GATE SCE} { lappend enables [get_pins [$inst getName]/$pin] }
        }
    }
    if {[llength $enables] == 0} { return }
    set report $::report_dir/$::stage.gating.rpt
    file delete $report
    foreach corner {slow fast} {
        foreach delay {max min} {
            set handle [open $report a]
            puts $handle "\n[dict get {max Setup min Hold} $delay] at the $corner corner"
            close $handle
            report_checks -path_delay $delay -corner $corner -to $enables -format end \
                -group_path_count [llength $enables] -digits 3 >> $report
        }
    }
    set setup [tcl::mathfunc::min {*}[lmap pin $enables {get_property $pin slack_max}]]
    set hold [tcl::mathfunc::min {*}[lmap pin $enables {get_property $pin slack_min}]]
    record_figure gating_setup_slack_ns [format %.3f $setup]
    record_figure gating_hold_slack_ns [format %.3f $hold]
}

# Density overflow as the placer defines it: the cell area above the target
# density in each bin, summed and divided by all movable cell area. Blocks
# take their own area out of a bin. Pads and whatever lies wholly outside the
# core are no part of any bin.
proc density_overflow {target bin_size} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bin [expr {round($bin_size * $units)}]
    array set blocked {}
    array set demand {}
    set movable 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isPad]} { continue }
        if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax]
                || [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} { continue }
        set fixed [[$inst getMaster] isBlock]
        if {!$fixed} { set movable [expr {$movable + double([$box dx]) * [$box dy]}] }
        set first_column [expr {([$box xMin] - [$core xMin]) / $bin}]
        set last_column  [expr {([$box xMax] - 1 - [$core xMin]) / $bin}]
        set first_row    [expr {([$box yMin] - [$core yMin]) / $bin}]
        set last_row     [expr {([$box yMax] - 1 - [$core yMin]) / $bin}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            for {set row $first_row} {$row <= $last_row} {incr row} {
                set x0 [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
                set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
                set y0 [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
                set y1 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
                set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
                if {$area <= 0} { continue }
                if {$fixed} {
                    set blocked($column,$row) [expr {[info exists blocked($column,$row)] ? $blocked($column,$row) + $area : $area}]
                } else {
                    set demand($column,$row) [expr {[info exists demand($column,$row)] ? $demand($column,$row) + $area : $area}]
                }
            }
        }
    }
    set excess 0.0
    foreach key [array names demand] {
        set taken [expr {[info exists blocked($key)] ? $blocked($key) : 0.0}]
        set free [expr {max(0.0, double($bin) * $bin - $taken)}]
        set excess [expr {$excess + max(0.0, $demand($key) - $target * $free)}]
    }
    return [expr {$movable > 0 ? $excess / $movable : 0.0}]
}

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------
proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_figures {} {
    set blocks [lmap inst [block_instances] {$inst getName}]
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $blocks} { continue }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} { flow_error "no register clock pins found" }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    record_figure clock_latency_max_ns [format %.3f $latest]
    record_figure clock_latency_min_ns [format %.3f $earliest]
    record_figure clock_spread_ns [format %.3f [expr {$latest - $earliest}]]
}

# Arrivals at the registers behind clock gates and at the others, each as
# minimum, mean and maximum.
proc gated_clock_figures {} {
    set arrivals [dict create gated {} ungated {}]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} { continue }
        set kind ungated
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        while {$net ne "NULL" && [set driver [net_driver $net]] ne ""} {
            set cell [$driver getInst]
            if {[is_clock_gate $cell]} {
                set kind gated
                break
            }
            set input [expr {[$cell findITerm A] ne "NULL" ? "A" : "A1"}]
            if {[$cell findITerm $input] eq "NULL"} { break }
            set net [[$cell findITerm $input] getNet]
        }
        dict lappend arrivals $kind [get_property $pin arrival_max_rise]
    }
    dict for {kind values} $arrivals {
        if {[llength $values] == 0} { continue }
        record_figure ${kind}_registers [llength $values]
        record_figure ${kind}_latency_min_ns [format %.3f [tcl::mathfunc::min {*}$values]]
        record_figure ${kind}_latency_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        record_figure ${kind}_latency_max_ns [format %.3f [tcl::mathfunc::max {*}$values]]
    }
}

# Per clock: the earliest and latest arrival at the registers outside the
# blocks, and the arrival at each block's own pin of that clock.
proc clock_domain_figures {clocks} {
    set block [ord::get_db_block]
    foreach clock $clocks {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            set arrival [get_property $pin arrival_max_rise]
            if {![[$inst getMaster] isBlock]} {
                lappend arrivals $arrival
            } elseif {$clock in [lmap item [get_property $pin clocks] {get_full_name $item}]} {
                set name [string map {. _} [$inst getName]]
                record_figure ${clock}_${name}_[get_property $pin lib_pin_name]_ns [format %.3f $arrival]
            }
        }
        if {[llength $arrivals] == 0} { flow_error "no register of clock $clock found" }
        record_figure ${clock}_latency_min_ns [format %.3f [tcl::mathfunc::min {*}$arrivals]]
        record_figure ${clock}_latency_max_ns [format %.3f [tcl::mathfunc::max {*}$arrivals]]
    }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# The net to which a clock tree cell passes the clock that enters at iterm,
# or "" where the tree ends: a gate passes it from CLK to GCLK, a buffer or
# delay cell from A to X. An inverter ends the tree, since the registers
# behind it take the other edge and have a tree of their own.
proc clock_tree_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    if {[is_clock_gate $inst]} {
        if {$pin eq "CLK"} { set output GCLK }
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
        set output X
    }
    if {$output eq ""} { return "" }
    set net [[$inst findITerm $output] getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Every net driven by a clock gate's GCLK with a register clock pin behind
# it, directly or through tree cells.
proc gated_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst]} { continue }
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && [clock_registers_behind $net]} { lappend nets $net }
    }
    return $nets
}

proc clock_registers_behind {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set next [clock_tree_output $iterm]
        if {$next ne ""} {
            if {[clock_registers_behind $next]} { return 1 }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# The tree behind every clock gate: each net in it drives at most
# max_fanout pins, and a gate that drives more than max_fanout registers
# directly was left without a tree.
proc check_gated_trees {max_fanout} {
    set gates 0
    set worst 0
    foreach net [gated_clock_nets] {
        incr gates
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            set loads 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} { continue }
                incr loads
                set next [clock_tree_output $iterm]
                if {$next ne ""} { lappend pending $next }
            }
            set worst [expr {max($worst, $loads)}]
            if {$loads > $max_fanout} {
                set gate [[net_driver $net] getInst]
                flow_error "clock net [$current getName] behind gate [$gate getName] drives $loads pins"
            }
        }
    }
    puts "Clock gates: $gates gated nets with registers, fanout at most $worst in their trees"
    record_figure clock_gates $gates
    record_figure gated_fanout_max $worst
}

# ------------------------------------------------------------------------------
# Clock tree balance
# ------------------------------------------------------------------------------
# Each net of a tree is given the earliest and latest arrival at the
# registers behind it and whether a block's clock pin lies behind it.
proc clock_subtree {net} {
    set earliest ""
    set latest ""
    set block_pin 0
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set next [clock_tree_output $iterm]
        if {$next ne ""} {
            lappend children $next
            lassign [clock_subtree $next] first last behind
            set arrivals [list $first $last]
            if {$behind} { set block_pin 1 }
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            set block_pin 1
            continue
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set arrival [clock_arrival "[[$iterm getInst] getName]/CLK"]
            set arrivals [list $arrival $arrival]
        } else {
            continue
        }
        lassign $arrivals first last
        if {$first ne "" && ($earliest eq "" || $first < $earliest)} { set earliest $first }
        if {$last ne "" && ($latest eq "" || $last > $latest)} { set latest $last }
    }
    set ::clock_earliest($net) $earliest
    set ::clock_latest($net) $latest
    set ::clock_block_pin($net) $block_pin
    set ::clock_children($net) $children
    return [list $earliest $latest $block_pin]
}

# Timing is updated and the tree below root walked again. Returns the
# earliest and latest arrival at its registers.
proc clock_tree_arrivals {root} {
    estimate_parasitics -placement
    foreach name {clock_earliest clock_latest clock_block_pin clock_children} { array unset ::$name }
    return [lrange [clock_subtree $root] 0 1]
}

# The highest branches whose registers all arrive at least margin ahead of
# target, each as its first buffer and how early its latest register is.
# Branches with a block's clock pin are left to the level's own placing of
# that pin.
proc early_branches {net target margin} {
    set found {}
    foreach child $::clock_children($net) {
        set latest $::clock_latest($child)
        set driver [net_driver $child]
        if {$latest ne "" && !$::clock_block_pin($child) && $target - $latest >= $margin
                && ![info exists ::clock_tried($child)]
                && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            lappend found [list [$driver getInst] [expr {$target - $latest}]]
        } else {
            lappend found {*}[early_branches $child $target $margin]
        }
    }
    return $found
}

proc remove_clock_stage {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A gate hung at a leaf of its clock's tree brings its registers in after
# the others by its own delay and its tree's. Each gate whose registers come
# in later than the latest of the tree's other registers moves up a level of
# the tree, as long as the net there drives fewer than max_fanout pins, and a
# leaf buffer left without loads goes.
proc raise_clock_gates {root max_fanout tolerance} {
    set raised 0
    for {set round 0} {$round < 8} {incr round} {
        clock_tree_arrivals $root
        set gates {}
        set free_latest ""
        foreach net [array names ::clock_children] {
            set driver [net_driver $net]
            if {$driver ne "" && [is_clock_gate [$driver getInst]]} {
                lappend gates [$driver getInst] $::clock_latest($net)
            }
        }
        foreach pin [clock_free_registers $root] {
            set arrival [clock_arrival $pin]
            if {$free_latest eq "" || $arrival > $free_latest} { set free_latest $arrival }
        }
        if {$free_latest eq ""} { break }
        set moved 0
        foreach {gate latest} $gates {
            if {$latest eq "" || $latest <= $free_latest + $tolerance} { continue }
            set clock_pin [$gate findITerm CLK]
            set leaf [$clock_pin getNet]
            set driver [net_driver $leaf]
            if {$leaf eq $root || $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { continue }
            set parent [[[$driver getInst] findITerm A] getNet]
            if {[llength [$parent getITerms]] > $max_fanout} { continue }
            $clock_pin disconnect
            $clock_pin connect $parent
            if {[llength [$leaf getITerms]] == 1} { remove_clock_stage [$driver getInst] }
            incr moved
        }
        if {$moved == 0} { break }
        incr raised $moved
    }
    puts "Clock gates: $raised moves up the tree of [$root getName]"
    return $raised
}

# Clock pins of the registers in the tree below root with no gate on the way
proc clock_free_registers {root} {
    set pins {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} { continue }
            set next [clock_tree_output $iterm]
            if {$next ne ""} {
                lappend pending $next
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

# The stock tree balances branches behind gates against the rest only
# coarsely. Every branch whose registers all arrive early gets stages of
# stage_cell in front of its first buffer, each about stage_delay, up to the
# latest register of the tree. Where a stage makes its branch late by more
# than the tolerance, it goes again and the branch's own branches are tried
# instead. Leaves still early then take smaller buffers.
proc balance_clock_tree {root stage_cell stage_delay tolerance leaf_sizes} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    array unset ::clock_tried
    lassign [clock_tree_arrivals $root] earliest target
    set stages 0
    for {set round 0} {$round < 4} {incr round} {
        set added {}
        foreach entry [early_branches $root $target [expr {$stage_delay - $tolerance}]] {
            lassign $entry inst early
            lassign [$inst getLocation] x y
            set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
            set load [$inst getName]/A
            set chain {}
            for {set count [expr {int(($early + $tolerance) / $stage_delay)}]} {$count > 0} {incr count -1} {
                set name clock_stage_[incr ::clock_stages]
                set stage [insert_buffer -buffer_cell $stage_cell -load_pins [list $load] -location $location \
                    -buffer_name $name -net_name ${name}_net]
                set load [get_full_name $stage]/A
                lappend chain [$block findInst [get_full_name $stage]]
            }
            lappend added [list [[$inst findITerm X] getNet] $chain]
        }
        if {[llength $added] == 0} { break }
        clock_tree_arrivals $root
        foreach entry $added {
            lassign $entry net chain
            if {$::clock_latest($net) > $target + $tolerance} {
                remove_clock_stage [lindex $chain end]
                set chain [lrange $chain 0 end-1]
                set ::clock_tried($net) 1
            }
            incr stages [llength $chain]
        }
        clock_tree_arrivals $root
    }

    set steps [resize_early_leaves $root $leaf_sizes $tolerance]
    lassign [clock_tree_arrivals $root] first last
    puts [format "Clock balance: %s from %.3f-%.3f ns to %.3f-%.3f ns, %d stages added, %d leaf buffers made smaller" \
        [$root getName] $earliest $target $first $last $stages $steps]
    return $stages
}

# Leaves still early after the stages take the next smaller buffer of
# leaf_sizes, one size a round. A step stays only where its registers come
# in later and no later than the tree's latest, since a smaller buffer
# with a light load can also come in earlier.
proc resize_early_leaves {root leaf_sizes tolerance} {
    set kept 0
    set done {}
    for {set round 0} {$round < 3} {incr round} {
        lassign [clock_tree_arrivals $root] earliest target
        set steps {}
        foreach net [array names ::clock_children] {
            if {[llength $::clock_children($net)] || $::clock_block_pin($net) || $::clock_latest($net) eq ""} { continue }
            if {$target - $::clock_latest($net) < $tolerance || $net in $done || [net_driver $net] eq ""} { continue }
            set driver [[net_driver $net] getInst]
            set master [[$driver getMaster] getName]
            set index [lsearch -exact $leaf_sizes $master]
            if {$index < 0 || $index == [llength $leaf_sizes] - 1} { continue }
            $driver swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [incr index]]]
            lappend steps [list $driver $master $net $::clock_latest($net)]
        }
        if {[llength $steps] == 0} { break }
        clock_tree_arrivals $root
        foreach step $steps {
            lassign $step driver master net before
            if {$::clock_latest($net) <= $before || $::clock_latest($net) > $target} {
                $driver swapMaster [[ord::get_db] findMaster $master]
                lappend done $net
            } else {
                incr kept
            }
        }
    }
    return $kept
}

# Overflow of the global route: the sum over the congested gcell edges of the
# tracks used beyond the adjusted capacity, from the congestion report.
proc congestion_overflow {report} {
    set handle [open $report]
    set overflow 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> amount]} { incr overflow $amount }
    }
    close $handle
    return $overflow
}

# ------------------------------------------------------------------------------
# Area recovery
# ------------------------------------------------------------------------------
# Cells on paths with setup slack above recover_setup_margin are sized down
# and the repair buffers on them taken out, without rebuilding logic or
# swapping pins. Drivers of SRAM inputs keep their size, because their slew
# moves the SRAM's hold time. Callers repair hold again after it.
proc logic_area {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} { continue }
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    return [expr {double($area) / $units / $units}]
}

proc recover_area {} {
    set drivers {}
    foreach ram [block_instances] {
        foreach iterm [$ram getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} { continue }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend drivers [[$driver getInst] getName] }
            }
        }
    }
    set drivers [get_cells [lsort -unique $drivers]]
    set_dont_touch $drivers
    set before [logic_area]
    repair_timing -recover_power 100 -setup_margin $::recover_setup_margin -skip_remap -skip_pin_swap
    set after [logic_area]
    unset_dont_touch $drivers
    puts [format "Area recovery: %.0f um2 to %.0f um2, %d SRAM input drivers kept" $before $after [llength $drivers]]
    record_figure area_recovered_um2 [format %.0f [expr {$before - $after}]]
}
