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

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Groups go in once repair has added its buffers and every cell stands in
# its row, so that they are chosen to reach the cells that the layout
# holds. Their flops join the chains next to a flop of their own clock.
source flow/lib/spares.tcl

set slices [lmap inst [block_instances] {expr {[string match u_slice_* [$inst getName]] ? $inst : [continue]}}]
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
set slice_bottom [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set spare_groups {}
set spare_cells {}

proc add_spare_group {x y} {
    set cells [insert_spare_group [llength $::spare_groups] $x $y [core_net $::spare_clock] "" \
        [core_net scan_en] $::spare_block_clearance]
    lappend ::spare_groups [list [spare_group_centre $cells] $cells]
    lappend ::spare_cells {*}$cells
    puts [format "Spares: group %02d at (%.2f, %.2f)" [expr {[llength $::spare_groups] - 1}] \
        {*}[lindex $::spare_groups end 0]]
}

# Side channels: the rows beside the outer slices, between them and the pad
# ring, each with groups at even steps up its height. They hold the exchange
# registers and buffers at the west pins of slice 0 and the east pins of
# slice 3.
foreach slice [list [lindex $slices 0] [lindex $slices end]] side {west east} {
    set box [$slice getBBox]
    set channel {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} { continue }
        if {($side eq "west" && [$row_box xMax] <= [$box xMin]) || ($side eq "east" && [$row_box xMin] >= [$box xMax])} {
            lappend channel $row_box
        }
    }
    if {[llength $channel] == 0} { flow_error "spares: no $side side channel" }
    set x0 [tcl::mathfunc::min {*}[lmap row $channel {$row xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap row $channel {$row xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap row $channel {$row yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap row $channel {$row yMax}]]
    for {set index 0} {$index < $spare_channel_groups} {incr index} {
        add_spare_group [expr {($x0 + $x1) / 2.0 / $units}] \
            [expr {($y0 + ($index + 0.5) * ($y1 - $y0) / $spare_channel_groups) / $units}]
    }
}

# Named units: a group at the centre of each unit's cells, ahead of the
# band's own groups, for logic where a later change of function is likely.
foreach pattern $spare_anchor_cells {
    set unit_cells [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    if {[llength $unit_cells] == 0} { flow_error "spares: no cell matches $pattern" }
    lassign [spare_group_centre $unit_cells] unit_x unit_y
    add_spare_group $unit_x $unit_y
}

# Logic band: every place in the rows below the slices is to lie within
# reach of a group, since the tree and repair buffers may land anywhere along
# a long net. The rows are sampled on a grid, and a sample stands for the
# places within half the grid around it, so samples are held to the reach
# less one grid step. Groups are added from west to east: each reaches the
# westmost sample that no group reaches yet, and of the candidates that do,
# the one that reaches the most such samples. Candidates lie on a grid of
# half the candidate pitch along the band and the full pitch across it.
set sample [expr {round($spare_sample * $units)}]
set sample_reach [expr {round(($spare_reach - $spare_sample) * $units)}]
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $slice_bottom} { lappend band_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set band_x0 [tcl::mathfunc::min {*}[lmap row $band_rows {lindex $row 0}]]
set band_y0 [tcl::mathfunc::min {*}[lmap row $band_rows {lindex $row 1}]]
set band_x1 [tcl::mathfunc::max {*}[lmap row $band_rows {lindex $row 2}]]
set band_y1 [tcl::mathfunc::max {*}[lmap row $band_rows {lindex $row 3}]]

proc in_band_row {x y} {
    foreach row $::band_rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

proc reached {x y} {
    foreach group $::spare_groups {
        lassign [lindex $group 0] cx cy
        if {abs($x - round($cx * $::units)) + abs($y - round($cy * $::units)) <= $::sample_reach} { return 1 }
    }
    return 0
}

# Samples run from edge to edge of the band, at most one grid step apart.
proc sample_steps {low high step} {
    set count [expr {int(ceil(double($high - 1 - $low) / $step))}]
    set steps {}
    for {set index 0} {$index <= $count} {incr index} {
        lappend steps [expr {$low + round(double($high - 1 - $low) * $index / $count)}]
    }
    return $steps
}

array set uncovered {}
foreach x [sample_steps $band_x0 $band_x1 $sample] {
    foreach y [sample_steps $band_y0 $band_y1 $sample] {
        if {[in_band_row $x $y] && ![reached $x $y]} { set uncovered([list $x $y]) 1 }
    }
}

set pitch [expr {round($spare_candidate_pitch * $units)}]
set candidates {}
for {set x [expr {$band_x0 + $pitch / 4}]} {$x < $band_x1} {incr x [expr {$pitch / 2}]} {
    for {set y [expr {$band_y0 + $pitch / 2}]} {$y < $band_y1} {incr y $pitch} {
        if {![in_band_row $x $y]} { continue }
        set keys {}
        foreach key [array names uncovered] {
            lassign $key sx sy
            if {abs($sx - $x) + abs($sy - $y) <= $sample_reach} { lappend keys $key }
        }
        lappend candidates [list [expr {double($x) / $units}] [expr {double($y) / $units}] $keys]
    }
}

set band_groups 0
while {[array size uncovered] > 0} {
    if {[incr band_groups] > $spare_band_limit} { flow_error "spares: the band needs more than $spare_band_limit groups" }
    set westmost [lindex [lsort -integer -index 0 [array names uncovered]] 0]
    set best ""
    set best_count 0
    foreach candidate $candidates {
        if {[lsearch -exact [lindex $candidate 2] $westmost] < 0} { continue }
        set count 0
        foreach key [lindex $candidate 2] {
            if {[info exists uncovered($key)]} { incr count }
        }
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    if {$best eq ""} { flow_error "spares: [array size uncovered] samples of the band lie beyond every candidate" }
    add_spare_group [lindex $best 0] [lindex $best 1]
    foreach key [array names uncovered] {
        if {[reached {*}$key]} { unset uncovered($key) }
    }
}
record_figure spare_band_groups $band_groups

# Other clocks: the group that reaches the most registers of a clock takes
# that clock on its flops, which then join that clock's chain.
foreach clock $spare_other_clocks {
    set chain [lindex $scan_chains [expr {[lsearch -exact $scan_chains $clock] - 1}]]
    set registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} { continue }
        if {[chain_of_flop $inst] eq $chain} { lappend registers [$inst getBBox] }
    }
    set best ""
    set best_count -1
    foreach group $spare_groups {
        lassign [lindex $group 0] cx cy
        if {[lsearch -exact $spare_taken $group] >= 0} { continue }
        set count 0
        foreach box $registers {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            if {abs($x - $cx) + abs($y - $cy) <= $spare_reach} { incr count }
        }
        if {$count > $best_count} {
            set best $group
            set best_count $count
        }
    }
    lappend spare_taken $best
    foreach inst [lindex $best 1] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} { continue }
        $clock_pin disconnect
        $clock_pin connect [core_net $clock]
    }
    puts [format "Spares: the group at (%.2f, %.2f) takes %s, beside %d of its registers" {*}[lindex $best 0] $clock $best_count]
}

# Each spare flop goes into its clock's chain just ahead of the nearest
# rising-edge flop of that chain, which is no reset synchronizer stage, and
# takes that flop's reset.
proc splice_into_chain {flop} {
    set chain [chain_of_flop $flop]
    lassign [$flop getLocation] x y
    set nearest ""
    set nearest_distance 0
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} { continue }
        if {[string match *reset_sync* [$inst getName]]} { continue }
        if {[chain_of_flop $inst] ne $chain || [flop_edge $inst] ne "rise"} { continue }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} { flow_error "spares: no chain flop for [$flop getName]" }
    set scan_input [iterm_of $nearest SCD]
    set previous [$scan_input getNet]
    set output [odb::dbNet_create $::block "scan_chain_[$flop getName]"]
    [iterm_of $flop Q] connect $output
    [iterm_of $flop SCD] connect $previous
    $scan_input disconnect
    $scan_input connect $output
    [iterm_of $flop RESET_B] connect [[iterm_of $nearest RESET_B] getNet]
    return [$nearest getName]
}

foreach inst $spare_cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        puts "Spares: [$inst getName] goes ahead of [splice_into_chain $inst] on chain [chain_of_flop $inst]"
    }
}
global_connect
record_figure spare_groups [llength $spare_groups]
record_figure spare_cells [llength $spare_cells]
record_figure spare_area_um2 [format %.1f [spare_area $spare_cells]]

# ------------------------------------------------------------------------------
# Scan enable tree, repair and legalization
# ------------------------------------------------------------------------------
# The spare flops add loads to reset nets that repair has already split, so
# repair runs again, with test_mode's case lifted as above.
build_scan_enable_tree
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
lassign [spare_coverage [lmap group $spare_groups {lindex $group 0}]] spare_distance spare_farthest
puts [format "Spares: every cell within %.1f um of a group, farthest %s" $spare_distance $spare_farthest]
record_figure spare_distance_max_um [format %.1f $spare_distance]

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
