# ==============================================================================
# clock.tcl : top clock trees and timing repair behind them
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {int(round($microns * $::units))}]
}

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_error "[$inst getName] has no pin $pin" }
    return $iterm
}

proc pad_net {port} {
    set pad [$::block findInst u_pad_$port]
    if {$pad eq "NULL"} { flow_error "clock pad of $port is missing" }
    return [[iterm_of $pad p2c] getNet]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { flow_error "no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [list $x $y]
}

proc place_clock_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [iterm_of $inst A] connect $input
    [iterm_of $inst X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc top_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} { lappend pins $pin }
    }
    return $pins
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A tree buffer whose last load moved elsewhere goes with its net.
proc remove_empty_leaf {net} {
    if {[llength [$net getITerms]] != 1} { return }
    set buffer [[driver_of $net] getInst]
    [iterm_of $buffer A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# CCLK trunk to the slices
# ------------------------------------------------------------------------------
# The slices' clock pins leave the pad's net for an H-tree of their own. A
# root beside the pad feeds the centre between slices 1 and 2, from which a
# branch runs to the point between slices 0 and 1 and another to the point
# between 2 and 3, each with one buffer half way. Every branch point drives
# a buffer under each of its two slice pins, so the four pins see equal wire
# and equal cells. The trunk lies in the logic band just below the slices.
set cclk_pad [pad_net cclk]
set slices [lsort -dictionary [lmap inst [block_instances] {
    expr {[string match u_slice_* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {[llength $slices] != 4} { flow_error "expected four slices, found [llength $slices]" }
set slice_pins [lmap name $slices {iterm_of [$block findInst $name] cclk}]

set pin_x {}
foreach iterm $slice_pins {
    lappend pin_x [lindex [pin_xy $iterm] 0]
    $iterm disconnect
}
lassign $pin_x x0 x1 x2 x3
set slice_bottom [[[$block findInst [lindex $slices 0]] getBBox] yMin]
set trunk_y [expr {$slice_bottom - [dbu [expr {$block_halo + $trunk_clearance}]]}]
set centre_x [expr {($x1 + $x2) / 2}]
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]

lassign [pin_xy [iterm_of [$block findInst u_pad_cclk] p2c]] pad_x
set root_y [expr {[[$block getCoreArea] yMin] + [dbu $trunk_clearance]}]
set trunk_cells {}
proc trunk_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}
proc trunk_buffer {name x y input output} {
    lappend ::trunk_cells [place_clock_buffer ${name}_buffer $::trunk_buffer $x $y $input $output]
}

set root_net [trunk_net cclk_trunk_root]
trunk_buffer cclk_trunk_root $pad_x $root_y $cclk_pad $root_net
set centre_net [trunk_net cclk_trunk_centre]
trunk_buffer cclk_trunk_centre $centre_x $trunk_y $root_net $centre_net
foreach side {west east} branch_x [list $west_x $east_x] leaves [list {0 1} {2 3}] {
    set half_net [trunk_net cclk_trunk_${side}_half]
    trunk_buffer cclk_trunk_${side}_half [expr {($centre_x + $branch_x) / 2}] $trunk_y $centre_net $half_net
    set branch_net [trunk_net cclk_trunk_$side]
    trunk_buffer cclk_trunk_$side $branch_x $trunk_y $half_net $branch_net
    foreach index $leaves {
        set leaf_net [trunk_net cclk_slice_$index]
        trunk_buffer cclk_slice_$index [lindex $pin_x $index] $trunk_y $branch_net $leaf_net
        [lindex $slice_pins $index] connect $leaf_net
    }
}
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
# The top's CCLK registers and SRAM clock pins hang on a net of their own
# behind one buffer, so that their tree can be delayed to the slices below.
# Only the listed nets get trees: the slices' front-end clocks run straight
# from each slice to its front end and stay unbuffered.
set cclk_top [odb::dbNet_create $block cclk_top]
$cclk_top setSigType CLOCK
foreach iterm [$cclk_pad getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $trunk_cells} {
        $iterm disconnect
        $iterm connect $cclk_top
    }
}
set cclk_top_root [place_clock_buffer cclk_top_root $trunk_buffer $pad_x $root_y $cclk_pad $cclk_top]

# A gate whose registers lie at both ends of the die, placed beside its
# enable flop at one end, carries its own tree across the die after the gate,
# and the builder then holds every other register of cclk_top back to that
# branch. The gates in root_clock_gates therefore stand beside the root
# buffer, so that their trees start where the clock enters the top.
foreach pattern $root_clock_gates {
    set gates [lmap inst [$block getInsts] {
        expr {[string match $pattern [$inst getName]] && [is_clock_gate $inst] ? $inst : [continue]}}]
    if {[llength $gates] == 0} { flow_error "no clock gate matches $pattern" }
    foreach gate $gates {
        if {[[iterm_of $gate CLK] getNet] ne $cclk_top} {
            flow_error "[$gate getName] does not hang on cclk_top"
        }
        $gate setLocation {*}[$cclk_top_root getLocation]
        puts "Clock: [$gate getName] beside the root of cclk_top"
    }
}

# ------------------------------------------------------------------------------
# BCLK trunk
# ------------------------------------------------------------------------------
# The exchange registers lie 3 to 3.6 mm either side of the BCLK pad, and a
# tree that the builder runs out that far comes in too late for them. BCLK
# registers farther than bclk_branch_reach from the pad hang on a tap at the
# end of a trunk of their own, with a buffer at least every
# cts_buffer_distance, and the rest on a tap beside their centroid. The
# builder grows a tree below each tap, and the taps are balanced later.
set bclk_pad [pad_net bclk]
lassign [pin_xy [driver_of $bclk_pad]] bclk_x
set bclk_groups [dict create west {} centre {} east {}]
foreach iterm [$bclk_pad getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [pin_xy $iterm] x
    set offset [expr {double($x - $bclk_x) / $units}]
    set side [expr {$offset < -$bclk_branch_reach ? "west" : $offset > $bclk_branch_reach ? "east" : "centre"}]
    dict lappend bclk_groups $side $iterm
}

set bclk_root [trunk_net bclk_trunk_root]
place_clock_buffer bclk_trunk_root_buffer $trunk_buffer $bclk_x $root_y $bclk_pad $bclk_root
set bclk_cells {}
set bclk_taps {}
dict for {side iterms} $bclk_groups {
    if {[llength $iterms] == 0} { continue }
    set centroid [mean [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]]
    set stages [expr {max(1, int(ceil(abs($centroid - $bclk_x) / double([dbu $cts_buffer_distance]))))}]
    set input $bclk_root
    for {set step 1} {$step <= $stages} {incr step} {
        set x [expr {int($bclk_x + ($centroid - $bclk_x) * $step / double($stages))}]
        set output [trunk_net bclk_trunk_${side}_$step]
        lappend bclk_cells [place_clock_buffer bclk_trunk_${side}_${step}_buffer $trunk_buffer $x $root_y $input $output]
        set input $output
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $input
    }
    lappend bclk_taps $input
    puts [format "Clock: BCLK %s tap %.0f um from the pad, %d registers and gates, %d trunk buffers" \
        $side [expr {abs($centroid - $bclk_x) / double($units)}] [llength $iterms] $stages]
}
detailed_placement
foreach inst [concat [$block findInst bclk_trunk_root_buffer] $bclk_cells] { $inst setPlacementStatus FIRM }

# A clock inverter that feeds registers (the SPI flops on falling edges)
# starts a tree of its own.
proc feeds_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

set tree_nets [list $cclk_top]
set clock_inverters {}
foreach port {bclk rclk spi_sck spi_csn} {
    set net [pad_net $port]
    if {[feeds_registers $net]} { lappend tree_nets $net }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set inverted [[iterm_of $inst Y] getNet]
            if {[feeds_registers $inverted]} {
                lappend tree_nets $inverted
                lappend clock_inverters $iterm $net
            }
        }
    }
}

# The builder gives a net behind a clock gate a tree only if it is named.
# The gates' own trees are built first, so that the trees above them allow
# for their delay and reach each gate early enough. The builder would also
# hold BCLK's trees back towards the later CCLK tree to spare hold cells on
# the crossings, which the exchange output registers cannot afford, so the
# BCLK taps get their trees last and without that wait. The tree delays
# below set BCLK's arrival, and hold repair mends the crossings.
set gated_nets [gated_clock_nets]

estimate_parasitics -placement
foreach {nets options} [list $gated_nets {} $tree_nets {} $bclk_taps -no_tree_balance] {
    clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] \
        -buf_list $cts_buffers -root_buf $cts_root_buffer \
        -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew {*}$options
    estimate_parasitics -placement
}
lappend tree_nets {*}$bclk_taps {*}$gated_nets
set_propagated_clock [all_clocks]

# The pad passes a falling edge about 0.5 ns later than a rising one, so the
# inverter of the falling-edge registers goes back to the pad's own net ahead
# of the tree that the builder hung it on.
foreach {iterm net} $clock_inverters {
    set leaf [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$leaf ne $net} { remove_empty_leaf $leaf }
}

# The pad's core output cannot drive the wire out to an inverter placed by
# its registers within the clock slew limit. Every load of such a pad's net
# goes in the rows beside the pad, and the inverter is sized up to drive the
# wire to its own tree.
set core_bottom [[$block getCoreArea] yMin]
foreach {iterm net} $clock_inverters {
    lassign [pin_xy [driver_of $net]] pad_x
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $trunk_cells} {
            [$load getInst] setLocation $pad_x $core_bottom
        }
    }
    [$iterm getInst] swapMaster [[ord::get_db] findMaster $pad_clock_inverter]
    puts "Clock: [[$iterm getInst] getName] beside the pad of [$net getName], as $pad_clock_inverter"
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again now that the trees exist.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Small trees
# ------------------------------------------------------------------------------
# The tree builder may leave a clock of a few registers on its pad or
# inverter, with no tree. Each such net gets one buffer.
set small_trees 0
foreach net $tree_nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![feeds_registers $net]} { continue }
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { continue }
    set name [string map {[ _ ] _} [$net getName]]
    insert_buffer -net [$net getName] -buffer_cell [lindex $cts_buffers 0] \
        -buffer_name clkbuf_${name} -net_name clknet_${name}
    incr small_trees
}
puts "Clock: $small_trees small trees given a buffer"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gates and balance
# ------------------------------------------------------------------------------
# The builder balances the gated branches against the rest only coarsely. A
# gate whose registers still come in late moves up its tree in place of a
# buffer, and early branches are then delayed up to the latest register of
# their tree by buffer stages of about 0.1 ns, and early leaves by smaller
# buffers.
set clock_leaf_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
foreach net $tree_nets {
    if {$net in $gated_nets} { continue }
    raise_clock_gates $net $cts_cluster_size 0.03
    balance_clock_tree $net sg13g2_buf_2 0.1 0.03 $clock_leaf_sizes
}
balance_clock_tree $bclk_pad sg13g2_buf_2 0.1 0.03 $clock_leaf_sizes
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Test clock taps
# ------------------------------------------------------------------------------
# A test mux that takes a clock in shift mode sees it at the tree net that
# the builder gave it. Each listed mux input moves up the given number of
# tree buffers, because the flop behind it is otherwise the latest of its
# clock in shift mode.
foreach {pin levels} $test_clock_taps {
    lassign [split $pin /] inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { flow_error "test clock tap: no instance $inst_name" }
    set iterm [iterm_of $inst $term_name]
    set net [$iterm getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            flow_error "test clock tap: $pin has no tree buffer $levels levels up"
        }
        set net [[iterm_of [$driver getInst] A] getNet]
    }
    $iterm disconnect
    $iterm connect $net
    puts "Clock: $pin moved $levels tree levels up, to [$net getName]"
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Tree delays
# ------------------------------------------------------------------------------
# Delay cells go in between a clock pad and its tree, the largest that does
# not overshoot, until the tree's measure reaches the target. The trunk to
# the slices stays ahead of them.
proc top_mean {clock} {
    return [mean [lmap pin [top_registers $clock] {get_property $pin arrival_max_rise}]]
}

proc exchange_latest {clock} {
    set arrivals {}
    foreach cell [get_fanin -to [get_ports $::exchange_output_ports] -flat -startpoints_only -only_cells] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} { flow_error "no register drives $::exchange_output_ports" }
    return [tcl::mathfunc::max {*}$arrivals]
}

proc settle {} {
    detailed_placement
    estimate_parasitics -placement
}

proc delay_tree {clock target measure} {
    set pad [pad_net $clock]
    lassign [pin_xy [driver_of $pad]] x y
    set cells 0
    while {$target - [$measure $clock] > $::delay_tolerance} {
        set loads [lmap iterm [$pad getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getInst] ni $::trunk_cells ?
                  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
        set inst [insert_buffer -buffer_cell [lindex $::clock_delay_cells 0] -load_pins $loads \
            -location [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]] \
            -buffer_name ${clock}_delay -net_name ${clock}_delayed]
        settle
        foreach cell [lrange $::clock_delay_cells 1 end] {
            if {[$measure $clock] - $target <= $::delay_tolerance} { break }
            $inst swapMaster [[ord::get_db] findMaster $cell]
            settle
        }
        incr cells
        if {[$measure $clock] > $target} { break }
    }
    puts [format "Clock: %d delay cells, %s %s at %.3f ns for a target of %.3f ns" \
        $cells $clock $measure [$measure $clock] $target]
    record_figure ${clock}_delay_cells $cells
}

# A slice's flops see its clock pin's arrival plus the slice's own tree, and
# the top's CCLK flops lie cclk_top_lead ahead of them.
set slice_arrival [mean [lmap name $slices {clock_arrival $name/cclk}]]
puts [format "Clock: slice clock pins at %.3f ns" $slice_arrival]
delay_tree cclk [expr {$slice_arrival + $slice_clock_insertion - $cclk_top_lead}] top_mean

# BCLK is timed against CCLK, and every nanosecond that it runs ahead of the
# top's CCLK flops comes back as hold delay on the crossings. It is held back
# until its latest exchange output register reaches the target, which the
# specification's exchange insertion limit judges without derates, so the
# loop reads arrivals without them too.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
delay_tree bclk $bclk_exchange_target exchange_latest
record_figure bclk_exchange_latest_ns [format %.3f [exchange_latest bclk]]
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------
# Read data leaves little of the cycle, so an SRAM's clock pin must not arrive
# after the registers that capture its read data, found through any repair
# buffers on the way, and keeps ram_clock_lead ahead of them for the extracted
# wires. A late pin moves up one level of the tree while the net there has
# room under the fanout limit.
proc capture_clocks {net} {
    set pins {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend pins [$inst getName]/CLK
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            if {[$output getNet] ne "NULL"} { lappend pins {*}[capture_clocks [$output getNet]] }
        }
    }
    return $pins
}

estimate_parasitics -placement
foreach ram [block_instances] {
    foreach {clock_pin data_pattern} {A_CLK A_DOUT* B_CLK B_DOUT*} {
        set clock_iterm [$ram findITerm $clock_pin]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} { continue }
        set captures {}
        foreach iterm [$ram getITerms] {
            if {![string match $data_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
            lappend captures {*}[capture_clocks [$iterm getNet]]
        }
        if {[llength $captures] == 0} { continue }
        set ram_pin [$ram getName]/$clock_pin
        set capture_arrival [tcl::mathfunc::min {*}[lmap pin $captures {clock_arrival $pin}]]
        while {[clock_arrival $ram_pin] > $capture_arrival - $ram_clock_lead} {
            set leaf [$clock_iterm getNet]
            set driver [driver_of $leaf]
            # On the pad's own net the pin can move no earlier, and it must
            # then at least not arrive after its capture registers.
            if {[[$driver getInst] findITerm A] eq "NULL"} {
                if {[clock_arrival $ram_pin] > $capture_arrival} {
                    flow_error "$ram_pin arrives after its capture registers"
                }
                break
            }
            set parent [[iterm_of [$driver getInst] A] getNet]
            if {[llength [$parent getITerms]] > $cts_cluster_size} {
                flow_error "$ram_pin arrives after its capture registers"
            }
            $clock_iterm disconnect
            $clock_iterm connect $parent
            remove_empty_leaf $leaf
            estimate_parasitics -placement
        }
        set lead [expr {$capture_arrival - [clock_arrival $ram_pin]}]
        puts [format "SRAM clock: %s %.3f ns ahead of its capture registers" $ram_pin $lead]
    }
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------
# A pin that moved up the tree hangs on a longer branch. A tree buffer whose
# net's slew on the estimates comes within clock_slew_margin of the limit
# takes the next larger size, which only makes its pins earlier.
set slew_resized 0
foreach net [lsort -unique [lmap inst [$block getInsts] {
        expr {[string match clkbuf_* [$inst getName]] ? [[iterm_of $inst X] getNet] : [continue]}}]] {
    if {$net eq "NULL"} { continue }
    set driver [driver_of $net]
    while {1} {
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input"} { continue }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set master [[$driver getInst] getMaster]
        set index [lsearch -exact $clock_slew_sizes [$master getName]]
        if {$worst <= $max_clock_slew - $clock_slew_margin || $index < 0 || $index == [llength $clock_slew_sizes] - 1} {
            break
        }
        [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $clock_slew_sizes [incr index]]]
        incr slew_resized
        estimate_parasitics -placement
    }
}
puts "Clock: $slew_resized tree buffers sized up for slew"
record_figure clock_slew_buffers_resized $slew_resized

# A forwarded clock leaves through one inverter and its pad, which repair
# leaves at the size that synthesis gave it. A level whose pad lies under an
# SRAM has the inverter beyond the SRAM's halo, driving the wire as well as
# the pad, so it lists sizes in forwarded_clock_sizes and the inverter takes
# the next of them while the pad pin's slew is within clock_slew_margin of
# the limit.
if {[llength $forwarded_clock_sizes] > 0} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} { continue }
            set pad_pin ""
            foreach iterm [[$bterm getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isPad]} { set pad_pin [iterm_of [$iterm getInst] c2p] }
            }
            if {$pad_pin eq ""} { flow_error "forwarded clock [$bterm getName] has no pad" }
            set inverter [[driver_of [$pad_pin getNet]] getInst]
            if {[lsearch -exact $forwarded_clock_sizes [[$inverter getMaster] getName]] < 0} {
                flow_error "[$inverter getName] before the pad of [$bterm getName] is no size of forwarded_clock_sizes"
            }
            set pin "[[$pad_pin getInst] getName]/c2p"
            while {[get_property [get_pins $pin] slew_max] > $max_clock_slew - $clock_slew_margin} {
                set index [lsearch -exact $forwarded_clock_sizes [[$inverter getMaster] getName]]
                if {$index == [llength $forwarded_clock_sizes] - 1} { break }
                $inverter swapMaster [[ord::get_db] findMaster [lindex $forwarded_clock_sizes [incr index]]]
                estimate_parasitics -placement
            }
            puts [format "Clock: %s drives the pad of %s as %s, slew %.3f ns at the pad" [$inverter getName] \
                [$bterm getName] [[$inverter getMaster] getName] [get_property [get_pins $pin] slew_max]]
        }
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
global_connect
foreach inst $trunk_cells { set_dont_touch [$inst getName] }
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_macros
check_supplies
check_constraints
check_gated_trees $cts_cluster_size
source flow/lib/spares.tcl
check_spare_clocks

estimate_parasitics -placement
stage_report
design_figures
timing_figures
clock_domain_figures $tree_clocks
gated_clock_figures
