# ==============================================================================
# floorplan.tcl : slice outline, latency rings, pins and power grid
# ==============================================================================

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set row_site   [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set row_height [expr {double([$row_site getHeight]) / $units}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The height is chosen for 52% utilization of cells and SRAMs over the slice:
#
#   height = ((logic + flops x 14.5 um2) x 1.14 + rings) / 0.52 / 1600 um
#
# Each flop grows by 14.5 um2 into a scan flop, the clock tree, port buffers
# and repair add up to 14%, the two rings count 300,205 um2, and the result is
# rounded up to whole rows. With 264,000 um2 of logic and 2,700 flops that is
# about 779 um. The kit needs no well taps, so none take room.
set rings {}
set ring_area 0.0
set logic_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match $ring_master [$master getName]]} {
        lappend rings $inst
        set ring_area [expr {$ring_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
        if {[dict exists $scan_swap [$master getName]]} { incr flops }
    }
}
if {[llength $rings] != 2} {
    flow_error "expected two latency rings of $ring_master, found [llength $rings]"
}

set placed_logic [expr {($logic_area + $flops * $scan_flop_growth) * (1.0 + $tree_repair_margin)}]
set needed_area  [expr {($placed_logic + $ring_area) / $target_utilization}]
set rows         [expr {int(ceil($needed_area / $core_width / $row_height))}]
set core_height  [expr {$rows * $row_height}]

puts [format "Slice outline: logic %.0f um2 (%d flops), placed logic %.0f um2, rings %.0f um2" \
    $logic_area $flops $placed_logic $ring_area]
puts [format "Slice outline: %.2f x %.2f um, %d rows" $core_width $core_height $rows]
record_figure synth_logic_area_um2 [format %.0f $logic_area]
record_figure slice_height_um [format %.2f $core_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site CoreSite

# ------------------------------------------------------------------------------
# Tracks and layers
# ------------------------------------------------------------------------------
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Latency rings
# ------------------------------------------------------------------------------
# Both rings sit flush with the south edge, mirrored so that their pins face
# north into the logic. The west ring holds strips 0 to 31. They are placed
# through the database because the east ring ends on the die edge, 0.16 um
# past the last whole site of the core.
proc ring_side {inst} {
    set name [string tolower [$inst getName]]
    if {[string match *west* $name]} { return west }
    if {[string match *east* $name]} { return east }
    return ""
}

foreach inst $rings {
    set side [ring_side $inst]
    if {$side eq ""} { flow_error "cannot tell the side of ring [$inst getName]" }
    set x [expr {$side eq "west" ? $west_ring_x : $east_ring_x}]
    $inst setOrient $ring_orientation
    $inst setLocation [expr {round($x * $units)}] 0
    $inst setPlacementStatus FIRM
    set halo_x [expr {round($ring_halo_x * $units)}]
    set halo_y [expr {round($ring_halo_y * $units)}]
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}
if {[lsort [lmap inst $rings {ring_side $inst}]] ne {east west}} {
    flow_error "the rings must be one west and one east"
}

cut_rows -halo_width_x $ring_halo_x -halo_width_y $ring_halo_y

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# AFE: each strip's two hit pins on neighbouring tracks above the strip centre,
# the clock and threshold codes in the gap between strips 31 and 32.
for {set strip 0} {$strip < $strip_count} {incr strip} {
    set x [expr {$strip_first_x + $strip * $strip_pitch}]
    pin hit_high\[$strip\] $north_pin_layer [snap [expr {$x - $track_pitch_x}] $track_pitch_x] $core_height
    pin hit_low\[$strip\]  $north_pin_layer [snap [expr {$x + $track_pitch_x}] $track_pitch_x] $core_height
}
set afe_pins [list afe_clk]
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend afe_pins afe_threshold_high\[$bit\] }
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend afe_pins afe_threshold_low\[$bit\] }
set x [expr {$core_width / 2 - ([llength $afe_pins] - 1) * $track_pitch_x}]
foreach name $afe_pins {
    pin $name $north_pin_layer [snap $x $track_pitch_x] $core_height
    set x [expr {$x + 2 * $track_pitch_x}]
}

# Neighbours: each east pin faces the west pin of the next slice that it
# connects to, so the channel wires run straight.
set west_pins {}
set east_pins {}
for {set bit 0} {$bit < 13} {incr bit} {
    lappend west_pins nbr_west_in\[$bit\]
    lappend east_pins nbr_east_out\[$bit\]
}
for {set bit 0} {$bit < 13} {incr bit} {
    lappend west_pins nbr_west_out\[$bit\]
    lappend east_pins nbr_east_in\[$bit\]
}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend west_pins edge_west_out\[$bit\]
    lappend east_pins edge_east_out\[$bit\]
}
set logic_bottom [expr {[[[lindex $rings 0] getBBox] yMax] / double($units) + $ring_halo_y}]
set y [expr {($logic_bottom + $core_height - [llength $west_pins] * $side_pin_pitch) / 2}]
foreach west $west_pins east $east_pins {
    set y_track [snap $y $track_pitch_y]
    pin $west $side_pin_layer 0 $y_track
    pin $east $side_pin_layer $core_width $y_track
    set y [expr {$y + $side_pin_pitch}]
}

# South ports share the gap between the rings, on two vertical layers at every
# track, with the clock and resets in the middle.
set south_pins {}
foreach pattern {ring_* win_free slice_id* cfg_rst_n rst_n cclk test_mode scan_* cfg_* clu_*} {
    foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
        if {[string match $pattern $bterm] && $bterm ni $south_pins} { lappend south_pins $bterm }
    }
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match hit_* $name]} { continue }
    if {$name in [concat $afe_pins $west_pins $east_pins $south_pins]} { continue }
    flow_error "port $name has no place in the floorplan"
}
set slots [expr {int(ceil([llength $south_pins] / double([llength $south_pin_layers])))}]
set x [snap [expr {$core_width / 2 - ($slots - 1) * $south_pin_pitch / 2}] $track_pitch_x]
set index 0
foreach name $south_pins {
    set layer [lindex $south_pin_layers [expr {$index % [llength $south_pin_layers]}]]
    pin $name $layer [expr {$x + ($index / [llength $south_pin_layers]) * $south_pin_pitch}] 0
    incr index
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
source flow/$level/scan.tcl
swap_scan_flops

# ------------------------------------------------------------------------------
# Read capture registers
# ------------------------------------------------------------------------------
# The SRAM read leaves about 1.2 ns of the cycle, so each A_DOUT pin's capture
# register is fixed in the first two rows above its ring, right over the pin,
# even bits in the lower row and odd bits in the upper one.
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y == $y} { return $row }
    }
    flow_error "no row at y = $y"
}

set site_width [$row_site getWidth]
set first_row_y [expr {int(ceil(($logic_bottom * $units) / ($row_height * $units))) * round($row_height * $units)}]
set captures 0
foreach ring $rings {
    foreach iterm [$ring getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_DOUT\[(\d+)\]$} $pin -> bit]} { continue }
        set net [$iterm getNet]
        set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            flow_error "[$ring getName]/$pin does not drive exactly one register D pin"
        }
        set flop [[lindex $loads 0] getInst]
        set pin_x [[$iterm getBBox] xCenter]
        set width [[$flop getMaster] getWidth]
        set x [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
        set y [expr {$first_row_y + ($bit % 2) * round($row_height * $units)}]
        $flop setOrient [[row_at $y] getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr captures
    }
}
puts "Capture: $captures read registers fixed over the ring outputs"
record_figure ring_capture_registers $captures

# ------------------------------------------------------------------------------
# Power grid and checks
# ------------------------------------------------------------------------------
source flow/$level/pdn.tcl
check_macros
check_supplies
design_figures
