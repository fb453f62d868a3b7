# ==============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ==============================================================================

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
# Four rows, each no wider than the scan flop, with the tie cells in the
# middle of the group. Slot names end the instance names (spare_GG_SLOT).
set spare_layout {
    {flop_0 sg13g2_sdfrbpq_1}
    {inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
     nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1 buf sg13g2_buf_1}
    {mux2 sg13g2_mux2_1 delay sg13g2_dlygate4sd3_1 tiehi sg13g2_tiehi tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo}
    {flop_1 sg13g2_sdfrbpq_1}
}

# The kit's Liberty limits every output to a fanout of 8, tie cells
# included, and a group has 20 inputs to hold. One high and two low ties
# keep each under the limit. No cell has two pins on one tie net, since a
# tie net that held three pins of one mux was extracted only in part. Flop
# data is held low. The flops take the reset of the
# logic beside them, so that every chain holds known values after the pad
# reset.
set spare_ties {
    tiehi   {inv_0/A nand2_0/A nand2_1/A aoi21/B1 mux2/S}
    tielo_0 {inv_1/A nand2_0/B nor2_0/A nor2_1/A aoi21/A1 mux2/A0 delay/A flop_0/D}
    tielo_1 {nand2_1/B nor2_0/B nor2_1/B aoi21/A2 mux2/A1 buf/A flop_1/D}
}
set spare_tie_pins {tiehi L_HI tielo_0 L_LO tielo_1 L_LO}
# Tie nets are named apart from their cells, since a net and a cell of one
# name are taken for each other in the parasitics.
set spare_tie_nets {tiehi high tielo_0 low_0 tielo_1 low_1}
set spare_flops    {flop_0 flop_1}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { flow_error "spare master $name is missing" }
    return $master
}

proc spare_width {} {
    set widest 0
    foreach row $::spare_layout {
        set width 0
        foreach {slot name} $row { incr width [[spare_master $name] getWidth] }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

# ------------------------------------------------------------------------------
# Free places
# ------------------------------------------------------------------------------
# Groups are fixed before legalization, so they avoid only what is fixed
# already: blocks with their halos and a clearance, placement blockages and
# fixed cells, earlier groups included.
proc spare_obstacles {clearance} {
    set block [ord::get_db_block]
    set margin [expr {round($clearance * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { continue }
        set box [$inst getBBox]
        set grow 0
        set halo_box [list 0 0 0 0]
        if {[[$inst getMaster] isBlock]} {
            set grow $margin
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set halo_box [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
            }
        }
        lassign $halo_box left bottom right top
        lappend boxes [list [expr {[$box xMin] - $left - $grow}] [expr {[$box yMin] - $bottom - $grow}] \
                            [expr {[$box xMax] + $right + $grow}] [expr {[$box yMax] + $top + $grow}]]
    }
    return $boxes
}

proc spare_window_free {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# Rows by height, each as {yMin yMax xMin xMax site_width orientation}
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return [lsort -integer -index 0 $rows]
}

# The free window of four stacked rows nearest to (x, y), in database units,
# as {x0 row row row row}. A level may hold several rows side by side, so
# each row above is looked up by the level it must start at.
proc spare_window {x y clearance} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set width [spare_width]
    set layers [llength $::spare_layout]
    set reach [expr {round(150.0 * $units)}]
    set boxes {}
    foreach box [spare_obstacles $clearance] {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 < $x - $reach || $bx0 > $x + $reach || $by1 < $y - $reach || $by0 > $y + $reach} { continue }
        lappend boxes $box
    }
    set levels [dict create]
    foreach row [spare_rows] {
        if {abs([lindex $row 0] - $y) < $reach} { dict lappend levels [lindex $row 0] $row }
    }

    set best ""
    set best_distance 0
    dict for {level rows} $levels {
        foreach row $rows {
            lassign $row y0 - low high site
            set start [expr {$low + round(double($x - $width / 2 - $low) / $site) * $site}]
            for {set step 0} {$step * $site <= $reach} {incr step} {
                if {$best ne "" && $step * $site > $best_distance + $site} { break }
                foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$x0 < $low || $x0 + $width > $high} { continue }
                    set x1 [expr {$x0 + $width}]
                    set stack {}
                    set next $y0
                    for {set index 0} {$index < $layers} {incr index} {
                        set found ""
                        if {[dict exists $levels $next]} {
                            foreach candidate [dict get $levels $next] {
                                if {[lindex $candidate 2] <= $x0 && [lindex $candidate 3] >= $x1} { set found $candidate }
                            }
                        }
                        if {$found eq ""} { break }
                        lappend stack $found
                        set next [lindex $found 1]
                    }
                    if {[llength $stack] < $layers} { continue }
                    set distance [expr {abs($x0 + $width / 2 - $x) + abs(($y0 + $next) / 2 - $y)}]
                    if {$best ne "" && $distance >= $best_distance} { continue }
                    if {![spare_window_free $boxes $x0 $y0 $x1 $next]} { continue }
                    set best [concat [list $x0] $stack]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        flow_error [format "no free place for a spare group near (%.2f, %.2f)" \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# A group is placed at the free window nearest to (x, y), in microns, and
# fixed. Gate inputs go to the group's own ties and are kept from repair by
# dont_touch. The flops take the given clock, reset and scan enable nets and
# are left free for the tree builder and the chain stitching. An empty reset
# net leaves their reset for the caller.
proc insert_spare_group {group x y clock_net reset_net scan_enable_net clearance} {
    set gate [spare_clock_gate $clock_net]
    if {$gate ne ""} { flow_error "spare group $group: clock net [$clock_net getName] lies behind clock gate $gate" }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set window [spare_window [expr {round($x * $units)}] [expr {round($y * $units)}] $clearance]
    set x0 [lindex $window 0]
    set prefix [format "spare_%02d" $group]
    set cells [dict create]
    foreach layer $::spare_layout row [lrange $window 1 end] {
        set left $x0
        foreach {slot name} $layer {
            set master [spare_master $name]
            set inst [odb::dbInst_create $block $master ${prefix}_$slot]
            $inst setOrient [lindex $row 5]
            $inst setLocation $left [lindex $row 0]
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            dict set cells $slot $inst
        }
    }

    foreach {tie loads} $::spare_ties {
        set net [odb::dbNet_create $block ${prefix}_[dict get $::spare_tie_nets $tie]]
        [[dict get $cells $tie] findITerm [dict get $::spare_tie_pins $tie]] connect $net
        foreach load $loads {
            lassign [split $load /] slot pin
            [[dict get $cells $slot] findITerm $pin] connect $net
        }
        set_dont_touch [get_nets [$net getName]]
    }
    foreach slot $::spare_flops {
        set flop [dict get $cells $slot]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $scan_enable_net
        if {$reset_net ne ""} { [$flop findITerm RESET_B] connect $reset_net }
    }
    dict for {slot inst} $cells {
        if {$slot ni $::spare_flops} { set_dont_touch [get_cells [$inst getName]] }
    }
    return [dict values $cells]
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# A spare flop hangs on the ungated tree of its clock, so that a change can
# use it without an enable. Its clock is followed back through buffers,
# inverters and delay cells, and the clock gate met on the way is returned.
proc spare_clock_gate {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} { return [$driver getName] }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc check_spare_clocks {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {![string match spare_* [$inst getName]] || $clock eq "NULL"} { continue }
        set gate [spare_clock_gate [$clock getNet]]
        if {$gate ne ""} { flow_error "spare flop [$inst getName] is clocked behind clock gate $gate" }
        incr count
    }
    puts "Spares: $count spare flops on ungated clock trees"
}

# Centre of a group's cells, in microns
proc spare_group_centre {cells} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $cells]
    return [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
}

proc spare_area {cells} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
# The farthest that any standard cell lies from the nearest group centre,
# in microns, Manhattan distance, with the cell that lies there.
proc spare_coverage {centres} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set worst 0.0
    set worst_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master isFiller]} { continue }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    return [list $worst $worst_cell]
}
