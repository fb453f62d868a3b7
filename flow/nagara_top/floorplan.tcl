# ==============================================================================
# floorplan.tcl : chip outline, blocks, SRAMs and pad ring
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {int(round($microns * $::units))}]
}

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { flow_error "no view of $name is loaded" }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc instance_index {inst} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        flow_error "cannot tell the index of [$inst getName]"
    }
    return $index
}

# The AFEs lie outside the core, where the macro placer refuses to put them,
# so blocks are placed straight in the database.
proc fix_block {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
        flow_error "[$inst getName] did not land at $x $y"
    }
}

set site_master [$db findMaster sg13g2_inv_1]
set site_width  [microns [[$site_master getSite] getWidth]]
set row_height  [microns [[$site_master getSite] getHeight]]

lassign [master_size sg13g2_IOPadIn] pad_width pad_depth
lassign [master_size $corner_master] corner_size
lassign [master_size $afe_master] afe_width afe_height
lassign [master_size $slice_master] slice_width slice_height

set afes   [instances_of $afe_master]
set slices [instances_of $slice_master]
if {[llength $afes] != 4 || [llength $slices] != 4} {
    flow_error "expected four AFEs and four slices, found [llength $afes] and [llength $slices]"
}
if {$slice_width != $afe_width} {
    flow_error "the slice and the AFE differ in width ($slice_width, $afe_width)"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core begins inside the pad ring and the core ring. A side channel of
# rows for the exchange registers lies between the core edge and the first and
# last slice. The top band of rows lies under the slices, and the AFEs stand
# above the core, flush with the north edge of the die.
set inner_edge  [expr {$io_offset + $pad_depth + $ring_clearance}]
set core_x0     [snap_up $inner_edge $site_width]
set core_y0     [snap_up $inner_edge $row_height]
set block_x0    [expr {$core_x0 + $side_channel}]
set blocks_span [expr {3 * $block_pitch + $afe_width}]
# The die width is rounded up to a whole micron, so that the south pad row
# closes with I/O fillers, which come in whole microns.
set die_width   [expr {ceil($block_x0 + $blocks_span + $side_channel + $core_x0)}]
set core_x1     [snap_down [expr {$die_width - $core_x0}] $site_width]

# The top band holds the SRAMs flush with its south edge, a band of logic
# rows above their pins, and the row halos under the slices.
set ram_height 0.0
foreach inst [concat [instances_of $edge_ram_master] [instances_of $buffer_ram_master]] {
    set ram_height [expr {max($ram_height, [microns [[$inst getMaster] getHeight]])}]
}
set top_band    [expr {$ram_height + $block_halo + $ram_logic_band + $block_halo}]
set slice_rows  [expr {int(ceil($slice_height / $row_height - 1e-9))}]
if {$slice_frame_margin_rows ne ""} {
    set slice_frame_rows [expr {$slice_rows + $slice_frame_margin_rows}]
}
if {$slice_rows > $slice_frame_rows} {
    flow_error "the slice has $slice_rows rows, more than the $slice_frame_rows that the die is drawn for"
}

# The die and the AFEs are drawn for a slice of slice_frame_rows rows. A
# shorter slice keeps its north edge under its AFE, and the logic band above
# the SRAMs takes the rows that it gives up.
set afe_y       [expr {$core_y0 + [snap_up $top_band $row_height] + ($slice_frame_rows + $afe_gap_rows) * $row_height}]
set slice_y     [expr {$afe_y - ($slice_rows + $afe_gap_rows) * $row_height}]
set core_y1     $afe_y
set die_height  [expr {$afe_y + $afe_height}]

if {abs($block_pitch / $site_width - round($block_pitch / $site_width)) > 1e-6} {
    flow_error "block pitch $block_pitch is not a whole number of sites"
}

puts [format "Top outline: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
    $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
record_figure die_width_um [format %.2f $die_width]
record_figure die_height_um [format %.2f $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# ------------------------------------------------------------------------------
# Tracks and layers
# ------------------------------------------------------------------------------
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# AFEs and slices
# ------------------------------------------------------------------------------
# Slice k lies directly under AFE k with the same x origin, so every hit pin
# meets its AFE pin across the gap on one Metal2 track.
foreach afe $afes slice $slices {
    set index [instance_index $afe]
    if {[instance_index $slice] != $index} {
        flow_error "[$afe getName] and [$slice getName] do not pair up"
    }
    set offset [expr {$index * $block_pitch}]
    fix_block $afe   [expr {$block_x0 + $offset}] $afe_y R0
    fix_block $slice [expr {$block_x0 + $offset}] $slice_y R0
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# The edge ring sits at the centre and the event buffer pair on either side of
# it, all flush with the south edge of the core and mirrored so that their
# pins face north into the logic band. The even half lies west. An edge ring
# of several banks has them side by side, bank 0 west.
set centre_x [expr {$die_width / 2}]
set edge_rams   [instances_of $edge_ram_master]
set buffer_rams [instances_of $buffer_ram_master]
if {[llength $edge_rams] != $edge_ram_count || [llength $buffer_rams] != 2} {
    flow_error "expected $edge_ram_count edge ring SRAMs and two event buffer SRAMs"
}
lassign [master_size [[[lindex $edge_rams 0] getMaster] getName]] bank_width
set bank_step  [snap_up [expr {$bank_width + $edge_bank_gap}] $site_width]
set edge_width [expr {($edge_ram_count - 1) * $bank_step + $bank_width}]
lassign [master_size [[[lindex $buffer_rams 0] getMaster] getName]] buffer_width

set edge_x [snap_down [expr {$centre_x - $edge_width / 2}] $site_width]
set bank_x $edge_x
foreach inst $edge_rams {
    fix_block $inst $bank_x $core_y0 $ram_orientation
    set bank_x [expr {$bank_x + $bank_step}]
}

set even [lsearch -inline -glob [lmap inst $buffer_rams {$inst getName}] *even*]
if {$even eq ""} { set even [[lindex $buffer_rams 0] getName] }
foreach inst $buffer_rams {
    if {[$inst getName] eq $even} {
        set x [snap_down [expr {$edge_x - $ram_channel - $buffer_width}] $site_width]
    } else {
        set x [snap_up [expr {$edge_x + $edge_width + $ram_channel}] $site_width]
    }
    fix_block $inst $x $core_y0 $ram_orientation
}

# ------------------------------------------------------------------------------
# Row cuts
# ------------------------------------------------------------------------------
# The halo clears the rows between the slices and the AFEs. Row pieces left in
# the channels between slices are narrower than row_min_width and go too, so
# those channels carry only the neighbour wires and the supply straps.
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width $row_min_width

# ------------------------------------------------------------------------------
# Dropped input pads and scan flops
# ------------------------------------------------------------------------------
# Synthesis removes an input pad whose output nothing reads, as the pads of
# the top's own scan inputs are until the chains are stitched. Each such port
# gets its pad back under the name that the RTL gives it.
set input_pad [$db findMaster sg13g2_IOPadIn]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { continue }
    set net [$bterm getNet]
    set has_pad 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set has_pad 1 }
    }
    if {$has_pad} { continue }
    set name u_pad_[string map {[ _ ] {}} [$bterm getName]]
    set pad [odb::dbInst_create $block $input_pad $name]
    [$pad findITerm pad] connect $net
    [$pad findITerm p2c] connect [odb::dbNet_create $block ${name}_p2c]
    puts "Pads: $name restored for [$bterm getName]"
}

source flow/$level/scan.tcl
swap_scan_flops

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------
# Pads stand on the west, south and east sides. Each side is a row of groups,
# and every group is packed around its anchor with pad_gap between pads and
# then pushed apart from its neighbours. The gaps take I/O fillers, which the
# kit's supply pads need where they would abut another pad.
proc pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { flow_error "top port $port is missing" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
    }
    flow_error "top port $port has no pad"
}

proc ports_of {base} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base || [string match "$base\\\[*\\\]" $name]} { lappend names $name }
    }
    if {$names eq ""} { flow_error "no top port $base" }
    return [lsort -dictionary $names]
}

proc port_pads {args} {
    set pads {}
    foreach base $args {
        foreach port [ports_of $base] { lappend pads [pad_of_port $port] }
    }
    return $pads
}

# Supply pads are found by master. A pad whose name tells its side goes to
# that side, and the others are dealt out in pairs to the south groups that
# ask for them, in the order given, with any left over going to the last one.
proc name_side {inst} {
    set name [string tolower [$inst getName]]
    foreach side {west east} {
        if {[string match *$side* $name]} { return $side }
    }
    return ""
}

proc deal_supply_pads {masters groups} {
    lassign $masters power ground
    set dealt [dict create west {} east {}]
    foreach group $groups { dict set dealt $group {} }
    set south_powers {}
    set south_grounds {}
    foreach inst [instances_of $power] {
        set side [name_side $inst]
        if {$side eq ""} { lappend south_powers $inst } else { dict lappend dealt $side $inst }
    }
    foreach inst [instances_of $ground] {
        set side [name_side $inst]
        if {$side eq ""} { lappend south_grounds $inst } else { dict lappend dealt $side $inst }
    }
    set index 0
    foreach vdd $south_powers vss $south_grounds {
        set group [lindex $groups [expr {min($index, [llength $groups] - 1)}]]
        set pads [dict get $dealt $group]
        if {$vdd ne ""} { set pads [linsert $pads 0 $vdd] }
        if {$vss ne ""} { lappend pads $vss }
        dict set dealt $group $pads
        incr index
    }
    return $dealt
}

proc side_of_analog_pad {inst} {
    set side [name_side $inst]
    if {$side ne ""} { return $side }
    return [expr {[instance_index $inst] % 2 ? "east" : "west"}]
}

# Pads of one group sit in a row, from the lower coordinate up. A group is
# {anchor pads}, the anchor being the wanted centre of the group.
proc pack_side {groups row_start row_end} {
    set pitch [expr {$::pad_width + $::pad_gap}]
    set placed {}
    set previous_end [expr {$row_start - $::pad_gap}]
    foreach group [lsort -real -index 0 $groups] {
        lassign $group anchor pads
        set span [expr {[llength $pads] * $pitch - $::pad_gap}]
        set start [expr {round($anchor - $span / 2)}]
        set start [expr {max($start, $previous_end + $::pad_gap)}]
        lappend placed [list $start $span $pads]
        set previous_end [expr {$start + $span}]
    }
    set next_start [expr {$row_end + $::pad_gap}]
    set legal {}
    foreach group [lreverse $placed] {
        lassign $group start span pads
        set start [expr {floor(min($start, $next_start - $::pad_gap - $span))}]
        if {$start < $row_start} { flow_error "pads do not fit on one side of the die" }
        set legal [linsert $legal 0 [list $start $pads]]
        set next_start $start
    }
    return $legal
}

proc place_pad {inst side position} {
    set depth [expr {$::io_offset}]
    switch $side {
        south { set orient R0;   set x $position; set y $depth }
        west  { set orient R270; set x $depth;    set y $position }
        east  { set orient R90;  set x [expr {$::die_width - $depth - $::pad_depth}]; set y $position }
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

proc place_side {side groups row_start row_end} {
    set pitch [expr {$::pad_width + $::pad_gap}]
    foreach group [pack_side $groups $row_start $row_end] {
        lassign $group start pads
        foreach inst $pads {
            place_pad $inst $side $start
            set start [expr {$start + $pitch}]
        }
    }
}

# Group anchors along the south side
set slice_centres {}
foreach slice $slices {
    set box [$slice getBBox]
    lappend slice_centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
lassign $slice_centres slice0_x slice1_x slice2_x slice3_x

set core_pairs [deal_supply_pads $core_supply_pads {slice1 slice2 slice0 slice3 clock}]
set io_pairs   [deal_supply_pads $io_supply_pads {readout spi clock}]
proc supplies {group} {
    set pads {}
    foreach pairs [list $::core_pairs $::io_pairs] {
        if {[dict exists $pairs $group]} { set pads [concat $pads [dict get $pairs $group]] }
    }
    return $pads
}
proc around {supplies signals} {
    set half [expr {[llength $supplies] / 2}]
    return [concat [lrange $supplies 0 [expr {$half - 1}]] $signals [lrange $supplies $half end]]
}

set south_groups {}
foreach index {0 1 2 3} centre $slice_centres {
    set pads [around [supplies slice$index] [list [pad_of_port scan_in\[$index\]] [pad_of_port scan_out\[$index\]]]]
    lappend south_groups [list $centre $pads]
}
lappend south_groups [list [expr {($slice0_x + $slice1_x) / 2}] \
    [around [supplies spi] [port_pads spi_sck spi_csn spi_mosi spi_miso]]]
set test_pads [port_pads test_mode scan_en]
foreach index {4 5 6 7} {
    lappend test_pads [pad_of_port scan_in\[$index\]] [pad_of_port scan_out\[$index\]]
}
lappend south_groups [list [expr {($slice1_x + $centre_x) / 2}] $test_pads]
lappend south_groups [list $centre_x \
    [around [supplies clock] [port_pads rst_n bclk cclk trig_l0a trig_cmd]]]
lappend south_groups [list [expr {($centre_x + $slice2_x) / 2}] \
    [around [supplies readout] [port_pads rclk ro_clk ro_data]]]

# The exchange pads start at the south-west and south-east corners, next to
# the top band. The analog supply pads end flush with the north edge, beside
# the AFEs' Metal3 supply ports.
set row_start [expr {$io_offset + $corner_size + $pad_gap}]
foreach side {west east} {
    set analog {}
    foreach inst [instances_of $analog_pad_master] {
        if {[side_of_analog_pad $inst] eq $side} { lappend analog $inst }
    }
    set analog [lsort -command {apply {{a b} {
        string compare [string match *avss* [$a getName]] [string match *avss* [$b getName]]}}} $analog]
    set exchange [around [supplies $side] [port_pads ${side}_out ${side}_in]]
    set exchange_span [expr {[llength $exchange] * ($pad_width + $pad_gap)}]
    set analog_span [expr {[llength $analog] * ($pad_width + $pad_gap) - $pad_gap}]
    set ${side}_groups [list \
        [list [expr {$row_start + $exchange_span / 2}] $exchange] \
        [list [expr {$die_height - $analog_span / 2}] $analog]]
}

place_side south $south_groups $row_start [expr {$die_width - $io_offset - $corner_size - $pad_gap}]
place_side west $west_groups $row_start [expr {$die_height - $io_offset}]
place_side east $east_groups $row_start [expr {$die_height - $io_offset}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [$inst getPlacementStatus] ne "FIRM"} {
        flow_error "pad [$inst getName] has no place in the pad ring"
    }
}

# Corners at the south-west and south-east only
set corner [$db findMaster $corner_master]
foreach {name orient x} [list u_corner_sw R0 $io_offset \
        u_corner_se MY [expr {$die_width - $io_offset - $corner_size}]] {
    set inst [odb::dbInst_create $block $corner $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $io_offset]
    $inst setPlacementStatus FIRM
}

# I/O fillers close every gap of each side, widest first
proc fill_side {side row_start row_end} {
    set block [ord::get_db_block]
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "PAD_SPACER"} { continue }
        set box [$inst getBBox]
        switch $side {
            south { if {[$box yMin] != [dbu $::io_offset]} { continue }
                    lappend spans [list [$box xMin] [$box xMax]] }
            west  { if {[$box xMin] != [dbu $::io_offset] || [$box yMin] < [dbu $row_start]} { continue }
                    lappend spans [list [$box yMin] [$box yMax]] }
            east  { if {[$box xMax] != [dbu [expr {$::die_width - $::io_offset}]] || [$box yMin] < [dbu $row_start]} { continue }
                    lappend spans [list [$box yMin] [$box yMax]] }
        }
    }
    # A sliver under the narrowest filler may stay open at the north end
    set narrowest [[[ord::get_db] findMaster [lindex $::io_fillers end]] getWidth]
    lappend spans [list [dbu $row_end] [dbu $row_end]]
    set position [dbu $row_start]
    set count 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low == [dbu $row_end] && $low - $position < $narrowest} { break }
        while {$position < $low} {
            foreach name $::io_fillers {
                set master [[ord::get_db] findMaster $name]
                if {[$master getWidth] <= $low - $position} { break }
            }
            if {[$master getWidth] > $low - $position} {
                flow_error "a gap of [microns [expr {$low - $position}]] um on the $side side takes no filler"
            }
            set inst [odb::dbInst_create $block $master "u_io_fill_${side}_$count"]
            incr count
            if {$side eq "south"} {
                $inst setOrient R0
                $inst setLocation $position [dbu $::io_offset]
            } else {
                $inst setOrient [expr {$side eq "west" ? "R270" : "R90"}]
                set x [expr {$side eq "west" ? $::io_offset : $::die_width - $::io_offset - $::pad_depth}]
                $inst setLocation [dbu $x] $position
            }
            $inst setPlacementStatus FIRM
            set position [expr {$position + [$master getWidth]}]
        }
        set position [expr {max($position, $high)}]
    }
}

set south_end [expr {$die_width - $io_offset - $corner_size}]
set side_start [expr {$io_offset + $corner_size}]
fill_side south $side_start $south_end
fill_side west $side_start [expr {$die_height - $io_offset}]
fill_side east $side_start [expr {$die_height - $io_offset}]

# Top ports take their pins on the outer pad pins
set pad_pins {}
foreach bterm [$block getBTerms] {
    lappend pad_pins "[[pad_of_port [$bterm getName]] getName]/pad"
}
place_io_terminals $pad_pins

# The pad pins reach every metal, and the terminals land on the highest.
# Signals stop at TopMetal1, which carries the same pin shape, so each
# signal terminal is moved down to it and TopMetal2 keeps to the supplies.
set signal_top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
        }
        foreach shape $shapes {
            odb::dbBox_create $bpin $signal_top_layer {*}$shape
        }
    }
}

# ------------------------------------------------------------------------------
# Power grid and checks
# ------------------------------------------------------------------------------
source flow/$level/pdn.tcl
check_macros
check_supplies
design_figures
