# ==============================================================================
# place.tcl : top placement and its figures
# ==============================================================================

source flow/$level/scan.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
stitch_scan_chains
build_scan_enable_tree

# ------------------------------------------------------------------------------
# Slice port buffers
# ------------------------------------------------------------------------------
# A slice output pin carries 0.12 pF of its own against its limit of 0.3 pF,
# which leaves too little for a wire to the centre, and repair leaves nets
# driven by a block alone. Some slice inputs already hold nearly all the
# Metal2 that the antenna rule allows their gate, so a top wire that reaches
# them on Metal3 and drops to the pin breaks it unless a driver joins low.
# Every switching slice port that meets the top therefore gets a buffer just
# outside its pin, below the slice or in the side channel.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_buffers {}

proc outside_pin {slice iterm} {
    set box [$slice getBBox]
    set offset [expr {round(($::block_halo + $::port_buffer_clearance) * $::units)}]
    lassign [$iterm getAvgXY] found x y
    if {$x <= [$box xMin]} {
        set x [expr {[$box xMin] - $offset}]
    } elseif {$x >= [$box xMax]} {
        set x [expr {[$box xMax] + $offset}]
    } else {
        set y [expr {[$box yMin] - $offset}]
    }
    return [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

proc core_cell {iterm} {
    return [[[$iterm getInst] getMaster] isCore]
}

# A constant reaches a pin from a tie cell, through the buffers and
# inverters that repair put behind it.
proc constant_driver {driver} {
    while {[regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
    }
    return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}

foreach slice [block_instances] {
    if {![string match u_slice_* [$slice getName]]} { continue }
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        set pin [[$iterm getMTerm] getName]
        if {[llength [lmap pattern $unbuffered_slice_pins {expr {[string match $pattern $pin] ? 1 : [continue]}}]]} {
            continue
        }
        set name [string map {[ _ ] {}} "[$slice getName]_$pin"]
        set others [lmap other [$net getITerms] {expr {$other ne $iterm ? $other : [continue]}}]
        if {[$iterm isOutputSignal]} {
            if {![llength [lmap load $others {expr {[$load isInputSignal] && [core_cell $load] ? 1 : [continue]}}]]} { continue }
            lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
                -location [outside_pin $slice $iterm] -buffer_name ${name}_buffer -net_name ${name}_buffered]
        } elseif {[$iterm isInputSignal]} {
            set drivers [lmap driver $others {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
            if {[llength $drivers] != 1 || ![core_cell [lindex $drivers 0]]} { continue }
            if {[constant_driver [lindex $drivers 0]]} { continue }
            lappend port_buffers [insert_buffer -load_pins [list [$slice getName]/$pin] -buffer_cell $port_buffer \
                -location [outside_pin $slice $iterm] -buffer_name ${name}_buffer -net_name ${name}_buffered]
        }
    }
}
# The buffer and its net to the pin are kept, so that no repair puts a cell
# between them.
foreach inst $port_buffers {
    set_dont_touch $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        foreach pin [$net getITerms] {
            if {[[[$pin getInst] getMaster] isBlock]} { set_dont_touch [get_nets [$net getName]] }
        }
    }
}
puts "Slices: [llength $port_buffers] port buffers"
record_figure slice_port_buffers [llength $port_buffers]

# Where the slice's own wiring leaves a pin almost none of the Metal2 that
# the antenna rule allows, the buffer is fixed in the first row below the pin
# with the bar of its output that best centres a via on a Metal2 track under
# the pin, so that a straight Metal2 wire joins the two before any higher
# metal exists.
proc row_below {x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || [$box yMax] > $y} { continue }
        if {$best eq "" || [$box yMax] > [[$best getBBox] yMax]} { set best $row }
    }
    if {$best eq ""} { flow_error "no row lies below [expr {double($x) / $::units}] [expr {double($y) / $::units}]" }
    return $best
}

foreach inst $port_buffers {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        set slice [$iterm getInst]
        if {![[$slice getMaster] isBlock] || [[$iterm getMTerm] getName] ni $antenna_tight_slice_pins} { continue }
        lassign [$iterm getAvgXY] found pin_x
        set row [row_below $pin_x [expr {[[$slice getBBox] yMin] - round($block_halo * $units)}]]
        set pitch [expr {round($track_pitch_x * $units)}]
        set track ""
        foreach mpin [[[$inst getMaster] findMTerm X] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape dy] <= [$shape dx]} { continue }
                set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set nearest [expr {round(double($centre) / $pitch) * $pitch}]
                if {$track eq "" || abs($centre - $nearest) < abs([lindex $track 0] - [lindex $track 1])} {
                    set track [list $centre $nearest]
                }
            }
        }
        set site [[$row getSite] getWidth]
        set x [expr {$pin_x - [lindex $track 1]}]
        set x [expr {[[$row getBBox] xMin] + round(double($x - [[$row getBBox] xMin]) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        puts "Slices: [$inst getName] fixed under [$slice getName]/[[$iterm getMTerm] getName]"
    }
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
# The functional constraints hold test_mode at 0, and neither the wire
# estimate nor repair sees a constant net, so the case analysis is lifted
# while repairing. The net crosses the whole top to the four slices and the
# reset bypass muxes.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
stage_report
design_figures
timing_figures
record_figure density_overflow [format %.3f [density_overflow $place_density 20.0]]

# Rows exist only in the top band and the side channels, and the blockages
# over the slice channels and the AFE gap take some of them, so utilization
# is given over the rows that cells can use.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set area [overlap $rect $rect]
    foreach blocked $blockages { set area [expr {$area - [overlap $rect $blocked]}] }
    set row_area [expr {$row_area + $area}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
record_figure row_area_um2 [format %.0f [expr {$row_area / $units / $units}]]
record_figure row_utilization_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]
