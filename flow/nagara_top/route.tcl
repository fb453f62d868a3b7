# ==============================================================================
# route.tcl : top routing with repair at global route
# ==============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# Sign-off extracts at the high end of the wires' resistance and capacitance,
# so repair keeps a margin under the limits. It runs ahead of the antenna
# cells, which it would count as loads.
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
detailed_placement

# ------------------------------------------------------------------------------
# Antenna cells at the slices
# ------------------------------------------------------------------------------
# The slice's abstract knows nothing of the wires inside it, so a top net that
# crosses its edge can break the antenna rule in the GDS while the checks here
# pass. A diode goes beside every slice input that a top cell drives and
# beside every top gate input that a slice drives. Nets from slice to slice
# and between a slice and its front end cross only a narrow channel without
# rows, and get none.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0

proc core_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[[[$iterm getInst] getMaster] isCore] ? $iterm : ""}]
        }
    }
    return ""
}

proc has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $::diode_master} { return 1 }
    }
    return 0
}

# A port buffer's net to its pin is dont_touch, which the diode's own
# connection passes by.
proc place_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master antenna_slice_[incr ::diodes]]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Timing repair can move a pin onto a new net, so the diodes are checked
# again after it, and a net that lost its diode gets one.
proc place_slice_diodes {} {
    set placed $::diodes
    foreach slice [block_instances] {
        if {![string match u_slice_* [$slice getName]]} { continue }
        foreach iterm [$slice getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { continue }
            if {[$iterm isInputSignal]} {
                if {[core_driver $net] eq "" || [has_diode $net]} { continue }
                if {[[$iterm getMTerm] getName] in $::antenna_tight_slice_pins} { continue }
                lassign [$iterm getAvgXY] found x y
                place_diode $net $x $y
            } elseif {[$iterm isOutputSignal]} {
                set loads {}
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && [[$inst getMaster] isCore] && [$inst getMaster] ne $::diode_master} {
                        lappend loads $inst
                    }
                }
                set present [llength [lmap load [$net getITerms] {
                    expr {[[$load getInst] getMaster] eq $::diode_master ? 1 : [continue]}}]]
                foreach inst [lrange $loads $present end] {
                    lassign [$inst getLocation] x y
                    place_diode $net $x $y
                }
            }
        }
    }
    global_connect
    detailed_placement
    check_placement -verbose
    return [expr {$::diodes - $placed}]
}

puts "Antenna: [place_slice_diodes] diodes at the slices"

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
# The router writes the congestion report only when some gcell edge is over
# its capacity, so an earlier report is removed first and no report means no
# overflow.
set congestion_report $report_dir/route.congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report
record_figure global_route_overflow \
    [expr {[file exists $congestion_report] ? [congestion_overflow $congestion_report] : 0}]
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

global_route -start_incremental
puts "Antenna: [place_slice_diodes] diodes added at the slices after repair"
global_route -end_incremental
record_figure slice_antenna_cells $diodes

repair_antennas -ratio_margin $antenna_margin
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires to the tight slice pins
# ------------------------------------------------------------------------------
# The buffer under each pin of antenna_tight_slice_pins is joined to it by a
# straight Metal2 wire drawn here and kept by dont_touch, so that the
# buffer's drain guards the pin from the first metal on. These pins take no
# diode of their own.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set via1 [[ord::get_db_tech] findVia Via1_XY]
foreach slice [block_instances] {
    if {![string match u_slice_* [$slice getName]]} { continue }
    foreach pin $antenna_tight_slice_pins {
        set iterm [$slice findITerm $pin]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set bar ""
        foreach shape [$driver getGeometries] {
            lassign $shape layer box
            if {$layer ne $metal1 || [$box xMin] > $pin_x || $pin_x > [$box xMax]} { continue }
            if {$bar eq "" || [$box dy] > [$bar dy]} { set bar $box }
        }
        if {$bar eq ""} { flow_error "the buffer of [$slice getName]/$pin lies off the pin's track" }
        set via_y [expr {([$bar yMin] + [$bar yMax]) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $metal1 ROUTED
        $encoder addPoint $pin_x $via_y
        $encoder addTechVia $via1
        $encoder addPoint $pin_x $pin_y
        $encoder end
        set_dont_touch [get_nets [$net getName]]
        puts "Antenna: [$slice getName]/$pin wired straight to its buffer"
    }
}

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break rule M1.b. Fill goes in before
# the detailed route, so the router sees it.
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $report_dir/route.drc.rpt -verbose 0

# Wires that the detailed route lengthened can break the antenna rule again.
# The rows are filled by now, so the repair bridges on higher metal only. A
# slice input whose own wiring comes near the limit leaves no room for the
# margin, so the last round keeps to the limit itself.
check_antennas -report_file $report_dir/route.antenna.rpt
for {set round 0} {$round < $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
    set margin [expr {$round < $antenna_rounds - 1 ? $antenna_margin : 0}]
    repair_antennas -jumper_only -ratio_margin $margin
    detailed_route -output_drc $report_dir/route.drc.rpt -verbose 0
    check_antennas -report_file $report_dir/route.antenna.rpt
}

# ------------------------------------------------------------------------------
# Hold on extracted wires
# ------------------------------------------------------------------------------
# The estimates miss the extracted fast corner by up to 0.2 ns on the paths
# between BCLK and CCLK, whose capture trees are long. Hold is repaired once
# more on the extracted wires, and the new cells are placed, filled around and
# routed. Each corner reads both ends of the fill's range, the upper end as
# its late set and the lower end as its early set, as the flat hold check
# does, because a launch and a capture branch can sit in regions of the fill
# at either end. That reading covers each end alone as well. Placing and
# routing the new cells moves the wires of their neighbours, so the stage
# extracts again and repeats while an endpoint is short of the margin.
proc extract_both_ends {round} {
    foreach corner {slow fast} {
        set corner_name [string toupper $corner]
        foreach {end side} {upper -max lower -min} {
            extract_to_spef $::report_dir/route_${round}_${corner}_${end}.spef \
                $::env(RCX_RULES_${corner_name}_[string toupper $end]) [list -corner $corner $side]
        }
    }
}

# The resizer still times the first round on the global route's estimates,
# so that round repairs whatever the reading shows.
for {set round 1} {$round <= $extracted_hold_rounds} {incr round} {
    extract_both_ends $round
    set worst [worst_slack -min]
    puts [format "Hold round %d: worst %.3f ns on both ends" $round $worst]
    if {($round > 1 && $worst >= $extracted_hold_check) || $round == $extracted_hold_rounds} { break }
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $extracted_hold_margin {*}$hold_repair_options
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route -output_drc $report_dir/route.drc.rpt -verbose 0
    check_antennas -report_file $report_dir/route.antenna.rpt
}
record_figure extracted_hold_rounds $round
record_figure extracted_hold_worst_ns $worst

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_macros
check_supplies
check_constraints

estimate_parasitics -global_routing
stage_report
design_figures
timing_figures
clock_domain_figures $tree_clocks
record_figure antenna_violations [ant::antenna_violation_count]
record_figure router_violations [detailed_route_num_drvs]
