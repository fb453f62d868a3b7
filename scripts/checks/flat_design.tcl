# ==============================================================================
# flat_design.tcl : top and slice netlists linked with their parasitics
# ==============================================================================
# Sourced by the flat checks. Make sets each variable below for one corner and
# one mode; a session holds exactly one corner.

proc check_fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc env_value {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        check_fail "$name is not set"
    }
    return $::env($name)
}

proc require_files {files} {
    foreach file $files {
        if {![file isfile $file]} { check_fail "missing input $file" }
    }
}

set flat_corner     [env_value FLAT_CORNER]
set flat_mode       [env_value FLAT_MODE]
set flat_top        [env_value FLAT_TOP]
set flat_libs       [env_value FLAT_LIBS]
set flat_netlists   [env_value FLAT_NETLISTS]
set flat_sdc        [env_value FLAT_SDC]
set flat_top_spef   [env_value FLAT_TOP_SPEF]
set flat_blocks     [env_value FLAT_BLOCKS]
set flat_block_spef [env_value FLAT_BLOCK_SPEF]
set flat_reports    [env_value FLAT_REPORTS]

require_files [concat $flat_libs $flat_netlists $flat_sdc $flat_top_spef $flat_block_spef]
file mkdir $flat_reports
if {[info commands set_thread_count] ne ""} {
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
foreach lib $flat_libs { read_liberty $lib }
foreach netlist $flat_netlists { read_verilog $netlist }
link_design $flat_top

foreach block $flat_blocks {
    if {[llength [get_cells -quiet $block]] != 1} { check_fail "no block instance $block in $flat_top" }
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The SDC is read before the parasitics, because a load set after them is
# timed wrongly until the SPEF is read again.
foreach sdc $flat_sdc { read_sdc $sdc }
set_propagated_clock [all_clocks]

read_spef $flat_top_spef
foreach block $flat_blocks {
    read_spef -path $block $flat_block_spef
}

# Every net that carries a load must have parasitics, or the corner is not
# what it claims to be.
report_parasitic_annotation -report_unannotated > $flat_reports/annotation.rpt
set annotation_handle [open $flat_reports/annotation.rpt]
set unannotated ""
foreach line [split [read $annotation_handle] "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
        set unannotated [expr {($unannotated eq "" ? 0 : $unannotated) + $count}]
    }
}
close $annotation_handle
if {$unannotated eq ""} { check_fail "no annotation count in $flat_reports/annotation.rpt" }
