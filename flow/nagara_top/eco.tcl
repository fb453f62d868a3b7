# ==============================================================================
# eco.tcl : release 1.1, SPI frame guard onto scan chain 7
# ==============================================================================
# Run on the signed-off routed top. The SPI frame guard gets a scan flop, a
# test mux ahead of a clock inverter of its own, and a place among the
# falling-edge flops at the head of chain 7. Every other cell keeps its place.

set level      $::env(LEVEL)
set stage      eco
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
file delete -force $report_dir/$stage.figures $report_dir/eco.changes

source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/$level/scan.tcl

set start_time [clock seconds]
set_thread_count $::env(THREADS)
read_views 0
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set guard_net_name   u_spi_port.frame_clean
set mux_master       sg13g2_mux2_1
set mux_name         u_spi_port.u_frame_clock_mux.u_mux
set mux_net_name     u_spi_port.frame_clock
set inverter_master  sg13g2_inv_2
set inverter_name    u_spi_port.frame_clock_inverter
set inverter_net_name u_spi_port.frame_clock_fall
set guard_chain      7
# Fill is taken out only in this window round each changed cell, so the rest
# of the fill stays as it was.
set fill_window      12.0

# ------------------------------------------------------------------------------
# Change log
# ------------------------------------------------------------------------------
set changes {}
set touched_nets {}
set new_insts {}

proc log_change {text} {
    lappend ::changes $text
    puts "ECO: $text"
}

proc touch {net} {
    if {$net ne "NULL" && $net ni $::touched_nets} { lappend ::touched_nets $net }
}

# A port buffer's net is dont_touch, which a new connection passes by.
proc connect_pin {inst pin net} {
    set iterm [iterm_of $inst $pin]
    touch [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
    log_change "[$inst getName]/$pin to [$net getName]"
}

proc micron {value} { return [format %.2f [expr {double($value) / $::units}]] }

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The single-input cell between two nets: its output pin, or "" for none.
proc repeater_output {inst} {
    if {[[$inst getMaster] getType] ne "CORE"} { return "" }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [list [iterm_of $inst X] 0]
    }
    if {[string match sg13g2_inv_* $master]} { return [list [iterm_of $inst Y] 1] }
    return ""
}

# ------------------------------------------------------------------------------
# The guard and its clock
# ------------------------------------------------------------------------------
set guard_net [$block findNet $guard_net_name]
if {$guard_net eq "NULL"} { flow_error "net $guard_net_name is missing" }
set guard [[driver_of $guard_net] getInst]
set guard_name [$guard getName]
set plain_master [[$guard getMaster] getName]
if {![dict exists $scan_swap $plain_master]} {
    flow_error "$guard_name is a $plain_master, not a plain flop: the change is applied already"
}
set guard_location [$guard getLocation]
set guard_orient [$guard getOrient]

# Back from the clock pin through buffers to the one inverter, whose input
# is spi_csn.
set net [[iterm_of $guard CLK] getNet]
set old_clock_net $net
set inversions 0
while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} { flow_error "the clock of $guard_name has no driver" }
    lassign [repeater_output [$driver getInst]] output inverted
    if {$output eq ""} { flow_error "the clock of $guard_name passes [[$driver getInst] getName]" }
    set net [[iterm_of [$driver getInst] A] getNet]
    if {$inverted} { incr inversions; break }
}
set csn_net $net
set csn_source [lindex [clock_source_of $guard] 0]
if {$inversions != 1 || $csn_source ne "spi_csn"} {
    flow_error "the clock of $guard_name is not the inverted spi_csn"
}
set sck_net [core_net spi_sck]

# The test_mode net, of those that buffers repeat from the pad, that has a pin
# nearest the guard
set test_mode_nets [list [core_net test_mode]]
set test_mode_net ""
set nearest ""
for {set index 0} {$index < [llength $test_mode_nets]} {incr index} {
    set net [lindex $test_mode_nets $index]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} { continue }
        set reach [distance [pin_location $iterm] $guard_location]
        if {$nearest eq "" || $reach < $nearest} {
            set nearest $reach
            set test_mode_net $net
        }
        lassign [repeater_output $inst] output inverted
        if {$output ne "" && !$inverted && [$output getNet] ne "NULL"} {
            lappend test_mode_nets [$output getNet]
        }
    }
}
if {$test_mode_net eq ""} { flow_error "test_mode reaches no cell" }

# ------------------------------------------------------------------------------
# Place in chain 7
# ------------------------------------------------------------------------------
# The chain runs from its scan_in pad through repeaters to the falling-edge
# flops and on to the rising-edge ones. The guard goes ahead of the flop,
# among the falling ones and the first rising one, where it adds the least
# wire.
proc next_scan_pin {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            lassign [repeater_output [$iterm getInst]] output inverted
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return ""
}

set candidates {}
set net [core_net scan_in\[$guard_chain\]]
while 1 {
    set scan_pin [next_scan_pin $net]
    if {$scan_pin eq ""} { flow_error "chain $guard_chain ends before its rising-edge flops" }
    set flop [$scan_pin getInst]
    lappend candidates $scan_pin
    if {[flop_edge $flop] ne "fall"} { break }
    set net [[iterm_of $flop Q] getNet]
}
if {[llength $candidates] < 2} { flow_error "chain $guard_chain has no falling-edge flops" }

set best ""
foreach scan_pin $candidates {
    set from [pin_location [driver_of [$scan_pin getNet]]]
    set to [pin_location $scan_pin]
    set added [expr {[distance $from $guard_location] + [distance $guard_location $to] - [distance $from $to]}]
    if {$best eq "" || $added < $best} {
        set best $added
        set successor_pin $scan_pin
    }
}
set successor [$successor_pin getInst]
set chain_in_net [$successor_pin getNet]
set scan_enable_net [[iterm_of $successor SCE] getNet]
log_change "chain $guard_chain: $guard_name goes ahead of [$successor getName], [micron $best] um of added wire"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Fill round the guard goes first, and the global router starts its
# incremental mode ahead of the edits, so that it sees every changed net.
proc remove_fill_near {location} {
    lassign $location x y
    set reach [expr {round($::fill_window * $::units)}]
    set removed 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isFiller]} { continue }
        set box [$inst getBBox]
        if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach
                || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} { continue }
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

set fill_removed [remove_fill_near $guard_location]
log_change "$fill_removed fill cells taken out within $fill_window um of the guard"

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The guard is rebuilt under its own name on the scan master, as the scan
# insertion did for every other flop.
set connections {}
foreach iterm [$guard getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
        touch $net
    }
}
set scan_master_name [dict get $scan_swap $plain_master]
odb::dbInst_destroy $guard
set guard [odb::dbInst_create $block [$db findMaster $scan_master_name] $guard_name]
foreach {pin net} $connections {
    if {$pin ne "CLK"} { [iterm_of $guard $pin] connect $net }
}
$guard setOrient $guard_orient
$guard setLocation {*}$guard_location
$guard setPlacementStatus PLACED
lappend new_insts $guard
log_change "$guard_name from $plain_master to $scan_master_name"

# Test mux ahead of a clock inverter of the guard's own. The old inverter and
# its buffer keep their other load, the spi_csn synchronizer.
set mux [odb::dbInst_create $block [$db findMaster $mux_master] $mux_name]
set mux_net [odb::dbNet_create $block $mux_net_name]
set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] $inverter_name]
set inverter_net [odb::dbNet_create $block $inverter_net_name]
foreach inst [list $mux $inverter] {
    $inst setLocation {*}$guard_location
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    log_change "added [$inst getName] ([[$inst getMaster] getName])"
}
connect_pin $mux A0 $csn_net
connect_pin $mux A1 $sck_net
connect_pin $mux S $test_mode_net
connect_pin $mux X $mux_net
connect_pin $inverter A $mux_net
connect_pin $inverter Y $inverter_net
connect_pin $guard CLK $inverter_net
touch $old_clock_net

# Chain 7
connect_pin $guard SCD $chain_in_net
connect_pin $guard SCE $scan_enable_net
connect_pin $successor SCD [[iterm_of $guard Q] getNet]
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Every start cell is locked, so that only the new cells move into free sites.
set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts} { continue }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    log_change "[$inst getName] placed at ([micron $x], [micron $y])"
}
filler_placement $fill_cells
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
log_change "[llength $touched_nets] nets rerouted: [lsort [lmap net $touched_nets {$net getName}]]"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 0

check_antennas -report_file $report_dir/eco.antenna.rpt
for {set round 0} {$round < $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas -jumper_only -ratio_margin 0
    detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 0
    check_antennas -report_file $report_dir/eco.antenna.rpt
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so the database is saved first.
proc save_eco {} {
    write_db      $::build_dir/6_final.odb
    write_def     $::build_dir/6_final.def
    write_verilog $::build_dir/6_final.v
}

save_eco
extract_to_spef $build_dir/6_final.spef

# ------------------------------------------------------------------------------
# Repair on the extracted wires
# ------------------------------------------------------------------------------
# A setup or hold miss that the extracted wires still show is repaired in one
# round, with the start cells locked, and the database is saved again. The
# round is left out when nothing misses.
set setup_slack [worst_slack -max -corner slow]
set hold_slack  [worst_slack -min -corner fast]
log_change "extracted slack: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
set repaired 0
if {$setup_slack < 0 || $hold_slack < 0 || [env_or ECO_FORCE_REPAIR 0]} {
    set repaired 1
    set before [lmap inst [$block getInsts] {$inst getName}]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin $extracted_hold_margin
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $before || $inst in $new_insts} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 0
    check_antennas -report_file $report_dir/eco.antenna.rpt
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller] || [$inst getName] in $before} { continue }
        lappend new_insts $inst
        log_change "repair added [$inst getName] ([[$inst getMaster] getName])"
    }
    save_eco
    extract_to_spef $build_dir/6_final.spef
}

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supplies
check_constraints

stage_report
design_figures
timing_figures
clock_domain_figures $tree_clocks
record_figure antenna_violations [ant::antenna_violation_count]
record_figure router_violations [detailed_route_num_drvs]
record_figure eco_cells_added [llength $new_insts]
record_figure eco_fill_removed $fill_removed
record_figure eco_nets_rerouted [llength $touched_nets]
record_figure eco_repair_round $repaired
record_figure runtime_s [expr {[clock seconds] - $start_time}]

set handle [open $report_dir/eco.changes w]
puts $handle [join $changes "\n"]
close $handle
