# ==============================================================================
# clock.tcl : slice clock tree and timing repair behind it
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
# by buffer stages of about 0.1 ns, and early leaves by smaller buffers.
set clock_leaf_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
balance_clock_tree [[[ord::get_db_block] findBTerm cclk] getNet] sg13g2_buf_2 0.1 0.03 $clock_leaf_sizes
detailed_placement

# ------------------------------------------------------------------------------
# Ring clocks
# ------------------------------------------------------------------------------
# A ring's read data leaves about 1.2 ns of the cycle, so its clock pin must
# not arrive after its capture registers. A late ring moves up one level of
# the tree while the net there has room under the fanout limit.
estimate_parasitics -placement
foreach ring [block_instances] {
    set clock_pin [$ring findITerm A_CLK]
    set captures {}
    foreach iterm [$ring getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} { continue }
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend captures [[$load getInst] getName]/CLK }
        }
    }
    set ring_pin [$ring getName]/A_CLK
    set capture_arrival [tcl::mathfunc::min {*}[lmap pin $captures {clock_arrival $pin}]]
    while {[clock_arrival $ring_pin] > $capture_arrival} {
        set net [$clock_pin getNet]
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set parent [[$driver findITerm A] getNet]
        if {[llength [$parent getITerms]] > $cts_cluster_size} {
            flow_error "ring [$ring getName] clock arrives after its capture registers"
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        estimate_parasitics -placement
    }
    set lead [expr {$capture_arrival - [clock_arrival $ring_pin]}]
    puts [format "Ring clock: %s %.3f ns ahead of its capture registers" [$ring getName] $lead]
    set side [expr {[string match *west* [$ring getName]] ? "west" : "east"}]
    record_figure ring_clock_lead_${side}_ns [format %.3f $lead]
}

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
