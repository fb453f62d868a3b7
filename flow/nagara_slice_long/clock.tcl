# ==============================================================================
# clock.tcl : long-ring slice clock tree and timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Sink clusters hold at most eight pins because the kit's Liberty limits every
# fanout to 8, clock nets included.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# The builder hangs each clock gate in the tree in place of a buffer and
# builds the gate's own tree below it, but leaves gated and free branches
# up to 0.15 ns apart. Early branches are delayed up to the latest register
# by buffer stages, and early leaves by smaller buffers. A stage measures
# 0.12 to 0.19 ns in this tree (median 0.13), and counted at 0.1 ns the
# stages overshot on 200 registers, which then came out latest at sign-off.
set clock_leaf_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
balance_clock_tree [[[ord::get_db_block] findBTerm cclk] getNet] sg13g2_buf_2 0.13 0.03 $clock_leaf_sizes
detailed_placement

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------
# The balanced tree comes in earlier than the chip's trunk and top tree
# need. Delay cells go in front of the root buffer, beside it, until the
# registers' mean arrival reaches clock_insertion_target. Each new cell is
# the longest of clock_delay_cells that does not overshoot by more than the
# tolerance.
proc register_mean_arrival {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm cclk] getNet]
estimate_parasitics -placement
set insertion_before [register_mean_arrival]
set insertion_cells 0
while {$clock_insertion_target - [register_mean_arrival] > $clock_insertion_tolerance} {
    set root [lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lassign [[$root getInst] getLocation] x y
    set name clock_insertion_[incr insertion_cells]
    set cell [insert_buffer -buffer_cell [lindex $clock_delay_cells 0] \
        -load_pins [list [[$root getInst] getName]/[[$root getMTerm] getName]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name ${name}_net]
    set cell [$block findInst [get_full_name $cell]]
    estimate_parasitics -placement
    foreach master [lrange $clock_delay_cells 1 end] {
        if {[register_mean_arrival] - $clock_insertion_target <= $clock_insertion_tolerance} { break }
        $cell swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
    }
    if {$insertion_cells > 8} { flow_error "clock insertion stays below $clock_insertion_target ns" }
}
detailed_placement
estimate_parasitics -placement
puts [format "Clock insertion: register mean from %.3f ns to %.3f ns, %d delay cells" \
    $insertion_before [register_mean_arrival] $insertion_cells]
record_figure clock_insertion_cells $insertion_cells
record_figure clock_insertion_mean_ns [format %.3f [register_mean_arrival]]

# ------------------------------------------------------------------------------
# Ring clocks
# ------------------------------------------------------------------------------
# The 1,024-row macro's read data arrives 7.27 to 7.41 ns after its clock
# pin at the slow corner. Of the 8.066 ns left by the uncertainty, 7.414 x
# 1.05 leaves 0.28 ns for the wire, the capture register's setup and skew,
# about 0.1 to 0.3 ns short. Each ring's clock pin is therefore driven by a
# branch of its own, hung higher in the tree, so that it arrives
# ring_clock_lead_min to ring_clock_lead_max ahead of its capture registers.
# The advance comes out of the write path into the macro, which starts at
# registers and keeps several ns of slack. Hold at the capture registers
# stays safe, since the macro's clock-to-output is at least 2.64 ns at the
# fast corner.
proc tree_parent {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return "" }
    set input [[$inst findITerm A] getNet]
    return [expr {$input eq "NULL" ? "" : $input}]
}

proc ring_capture_pins {ring} {
    set captures {}
    foreach iterm [$ring getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} { continue }
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend captures [[$load getInst] getName]/CLK }
        }
    }
    return $captures
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach ring [block_instances] {
    set side [expr {[string match *west* [$ring getName]] ? "west" : "east"}]
    set ring_pin [$ring getName]/A_CLK
    set captures [ring_capture_pins $ring]
    set capture_arrival [tcl::mathfunc::min {*}[lmap pin $captures {clock_arrival $pin}]]
    set leaf [[$ring findITerm A_CLK] getNet]

    # Branch buffer beside the clock pin, first on the pin's own net
    set pin_box [[$ring findITerm A_CLK] getBBox]
    set location [list [expr {double([$pin_box xCenter]) / $units}] \
        [expr {double([$pin_box yMax]) / $units + $ring_halo_y}]]
    set name ring_clock_$side
    set branch [insert_buffer -buffer_cell $ring_clock_buffer -load_pins [list $ring_pin] -location $location \
        -buffer_name $name -net_name ${name}_net]
    set branch [$block findInst [get_full_name $branch]]
    set branch_input [$branch findITerm A]

    # Up the tree until the pin leads by the least advance
    set net $leaf
    estimate_parasitics -placement
    set lead [expr {$capture_arrival - [clock_arrival $ring_pin]}]
    while {$lead < $ring_clock_lead_min} {
        set parent [tree_parent $net]
        if {$parent eq "" || [llength [$parent getITerms]] > $cts_cluster_size} {
            flow_error [format "ring %s clock leads its capture registers by %.3f ns at most" [$ring getName] $lead]
        }
        $branch_input disconnect
        $branch_input connect $parent
        if {[llength [$net getITerms]] == 1} { remove_clock_stage [[net_driver $net] getInst] }
        set net $parent
        estimate_parasitics -placement
        set lead [expr {$capture_arrival - [clock_arrival $ring_pin]}]
    }

    # Delay stages in front of the branch while it leads by too much
    set stages 0
    while {$lead > $ring_clock_lead_max} {
        set stage_name ring_clock_${side}_stage_[incr stages]
        set stage [insert_buffer -buffer_cell $ring_clock_stage -load_pins [list [$branch getName]/A] \
            -location $location -buffer_name $stage_name -net_name ${stage_name}_net]
        set branch [$block findInst [get_full_name $stage]]
        estimate_parasitics -placement
        set lead [expr {$capture_arrival - [clock_arrival $ring_pin]}]
        if {$stages > 10} { flow_error "ring [$ring getName] clock lead stays above $ring_clock_lead_max ns" }
    }
    if {$lead < $ring_clock_lead_min} {
        flow_error [format "ring %s clock lead %.3f ns falls between the tree's levels" [$ring getName] $lead]
    }
    puts [format "Ring clock: %s %.3f ns ahead of its capture registers, %d delay stages" [$ring getName] $lead $stages]
    record_figure ring_clock_lead_${side}_ns [format %.3f $lead]
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# ------------------------------------------------------------------------------
# Area recovery
# ------------------------------------------------------------------------------
recover_area
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
repair_macro_hold $macro_hold_margin $macro_hold_cell placement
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
report_clock_skew -digits 3 > $report_dir/cts.skew.rpt
design_figures
timing_figures
clock_figures
gated_clock_figures
