# ==============================================================================
# pdn.tcl : top power grid and AFE analog supply
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
# Synthesis gives the supply pins of pads nets of their own, which would keep
# them off the supply nets, so those pins are freed first.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
        set analog [expr {[[$inst getMaster] getName] eq $analog_pad_master && [[$iterm getMTerm] getName] eq "pad"}]
        if {!$supply && !$analog} { continue }
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net AVDD -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -pin_pattern {^AVSS$} -ground
global_connect
foreach inst [instances_of $analog_pad_master] {
    set net [expr {[string match -nocase *avss* [$inst getName]] ? "AVSS" : "AVDD"}]
    [$inst findITerm pad] connect [$block findNet $net]
}

# Every supply net takes its terminals on the bond side of its supply pads
foreach net_name {VDD VSS IOVDD IOVSS AVDD AVSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { flow_error "supply net $net_name is missing" }
    if {[llength [$net getBTerms]] == 0} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
}
set supply_pins {}
foreach {master pin} {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd
                      sg13g2_IOPadIOVss iovss sg13g2_IOPadAnalog pad} {
    foreach inst [instances_of $master] { lappend supply_pins "[$inst getName]/$pin" }
}
place_io_terminals $supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The ring's TopMetal1 sides run in the side channels and its north side
# crosses the AFEs' digital supply stripes. TopMetal1 straps come in pairs
# whose pitch divides the block pitch, so one pair stands in every channel
# between the slices and in both side channels, and TopMetal2 straps cross the
# slices' TopMetal1 supply pins.
set pair_width [expr {2 * $tm1_width + $tm1_spacing}]
set tm1_offset [expr {($side_channel - $pair_width) / 2}]
set per_block  [expr {$block_pitch / $tm1_pitch}]
if {abs($per_block - round($per_block)) > 1e-6} {
    flow_error "TopMetal1 pitch $tm1_pitch does not divide the block pitch $block_pitch"
}
if {$pair_width > $block_pitch - $slice_width} {
    flow_error "a TopMetal1 strap pair does not fit in the channel between slices"
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Slices and AFEs
# ------------------------------------------------------------------------------
# Both bring their supply up as TopMetal1 pins, which the TopMetal2 straps and
# the ring's north side cross.
define_pdn_grid -name blocks -macro -cells [list $slice_master $afe_master] -grid_over_boundary
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# Horizontal Metal5 stripes cross the SRAMs' vertical Metal4 supply pins, and
# the TopMetal1 straps above pick them up.
define_pdn_grid -name rams -macro -cells [list [string map {* .*} $buffer_ram_master] \
    [string map {* .*} $edge_ram_master]] -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width $ram_stripe_width \
    -pitch $ram_stripe_pitch -offset $ram_stripe_offset
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# AFE analog supply
# ------------------------------------------------------------------------------
# AVDD and AVSS run as TopMetal2 rails inside each AFE. Bridges of the rail's
# height join the rails across the channels, and a Metal3 strap joins each
# analog pad's core-side pin to the Metal3 port on the outer edge of the first
# or last AFE. The AFEs lie above the core, so no strap of the core grid is
# near these.
proc placed_box {inst box} {
    lassign $box x0 y0 x1 y1
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] ox oy
    switch [$inst getOrient] {
        R0   { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
        R90  { return [list [expr {$ox + $height - $y1}] [expr {$oy + $x0}] [expr {$ox + $height - $y0}] [expr {$oy + $x1}]] }
        R270 { return [list [expr {$ox + $y0}] [expr {$oy + $width - $x1}] [expr {$ox + $y1}] [expr {$oy + $width - $x0}]] }
        MY   { return [list [expr {$ox + $width - $x1}] [expr {$oy + $y0}] [expr {$ox + $width - $x0}] [expr {$oy + $y1}]] }
    }
    flow_error "no box transform for orientation [$inst getOrient] of [$inst getName]"
}

proc pin_boxes {inst pin layer} {
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} { continue }
            lappend boxes [placed_box $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    return $boxes
}

proc supply_box {net layer box} {
    set swires [$net getSWires]
    if {[llength $swires]} {
        set swire [lindex $swires 0]
    } else {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

set min_overlap [dbu 10.0]
foreach net_name {AVDD AVSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { flow_error "supply net $net_name is missing" }

    lassign [lindex [pin_boxes [lindex $afes 0] $net_name TopMetal2] 0] - rail_y0 - rail_y1
    for {set index 0} {$index < 3} {incr index} {
        set west [lindex [lsort -integer -index 2 [pin_boxes [lindex $afes $index] $net_name TopMetal2]] end]
        set east [lindex [pin_boxes [lindex $afes [expr {$index + 1}]] $net_name TopMetal2] 0]
        supply_box $net TopMetal2 [list [lindex $west 2] $rail_y0 [lindex $east 0] $rail_y1]
    }

    foreach inst [instances_of $analog_pad_master] {
        if {[[$inst findITerm pad] getNet] ne $net} { continue }
        set side [side_of_analog_pad $inst]
        set afe [lindex $afes [expr {$side eq "west" ? 0 : 3}]]
        set ports [lsort -integer -index 0 [pin_boxes $afe $net_name Metal3]]
        set port [expr {$side eq "west" ? [lindex $ports 0] : [lindex $ports end]}]
        set pad_pin {}
        foreach box [pin_boxes $inst pad Metal3] {
            if {$side eq "west" && [lindex $box 2] == [[$inst getBBox] xMax]} { set pad_pin $box }
            if {$side eq "east" && [lindex $box 0] == [[$inst getBBox] xMin]} { set pad_pin $box }
        }
        if {$pad_pin eq ""} { flow_error "no core-side pin on analog pad [$inst getName]" }
        set y0 [expr {max([lindex $pad_pin 1], [lindex $port 1])}]
        set y1 [expr {min([lindex $pad_pin 3], [lindex $port 3])}]
        if {$y1 - $y0 < $min_overlap} {
            flow_error "analog pad [$inst getName] misses the $net_name port of [$afe getName]"
        }
        # The port is 1 um wide with the front end's obstruction 0.5 um
        # beside it, which only a narrow wire may keep. The wide strap stops
        # short of the block, and a neck under 10 um tall, the wide-metal
        # width, runs on half way into the port.
        set middle_x [expr {([lindex $port 0] + [lindex $port 2]) / 2}]
        set middle_y [expr {($y0 + $y1) / 2}]
        set neck [dbu [expr {$analog_neck_width / 2}]]
        if {$side eq "west"} {
            set neck_start [expr {[lindex $port 0] - [dbu $analog_neck_length]}]
            supply_box $net Metal3 [list [lindex $pad_pin 0] $y0 $neck_start $y1]
            supply_box $net Metal3 [list $neck_start [expr {$middle_y - $neck}] $middle_x [expr {$middle_y + $neck}]]
        } else {
            set neck_start [expr {[lindex $port 2] + [dbu $analog_neck_length]}]
            supply_box $net Metal3 [list $neck_start $y0 [lindex $pad_pin 2] $y1]
            supply_box $net Metal3 [list $middle_x [expr {$middle_y - $neck}] $neck_start [expr {$middle_y + $neck}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Wide TopMetal2 spacing
# ------------------------------------------------------------------------------
# The router's rule deck holds the wide-line spacing, but pdngen and the
# straps drawn above do not ask it, so every pair of TopMetal2 shapes wider
# than wide_width that runs side by side for more than wide_run is measured
# here, pad and block pins included.
proc topmetal2_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} { continue }
                lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isPad] && ![$master isBlock]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set owner [expr {$net eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
            foreach box [pin_boxes $inst [[$iterm getMTerm] getName] TopMetal2] {
                lappend shapes [concat $box [list $owner]]
            }
        }
    }
    return $shapes
}

proc check_wide_spacing {} {
    set wide [dbu $::wide_width]
    set run  [dbu $::wide_run]
    set space [dbu $::wide_spacing]
    set shapes {}
    foreach shape [topmetal2_shapes] {
        lassign $shape x0 y0 x1 y1
        if {min($x1 - $x0, $y1 - $y0) > $wide} { lappend shapes $shape }
    }
    set faults 0
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 anet
        for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
            lassign [lindex $shapes $j] bx0 by0 bx1 by1 bnet
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$gap_x > 0 && $gap_y < -$run && $gap_x < $space} {
                set gap $gap_x
            } elseif {$gap_y > 0 && $gap_x < -$run && $gap_y < $space} {
                set gap $gap_y
            } else {
                continue
            }
            puts [format "TopMetal2 %s and %s are %.2f um apart over %.1f um at %.1f %.1f" $anet $bnet \
                [microns $gap] [microns [expr {-min($gap_x, $gap_y)}]] [microns $ax0] [microns $ay0]]
            incr faults
        }
    }
    record_figure tm2_wide_spacing_faults $faults
    if {$faults} { flow_error "$faults pairs of wide TopMetal2 lines are closer than $::wide_spacing um" }
}

check_wide_spacing
