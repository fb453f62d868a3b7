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
    set_thread_count $::env(THREADS)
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
# parasitics.
proc extract_to_spef {spef} {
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
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach {terminal net} $terminals { $terminal connect $net }
    read_spef $spef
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
        if {[$master isPad] || [$master isFiller]} { continue }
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
