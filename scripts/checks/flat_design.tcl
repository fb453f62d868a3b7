# ==============================================================================
# flat_design.tcl : top and slice netlists linked with their parasitics
# ==============================================================================
# Sourced by the flat checks. Make sets each variable below for one reading
# and one mode; a session holds exactly one library corner. A reading may give
# the early (min) timing its own parasitics, FLAT_*_SPEF_EARLY, beside the
# late (max) set of FLAT_*_SPEF.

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

proc env_or {name fallback} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
    return $fallback
}
set flat_top_spef_early   [env_or FLAT_TOP_SPEF_EARLY $flat_top_spef]
set flat_block_spef_early [env_or FLAT_BLOCK_SPEF_EARLY $flat_block_spef]
set flat_mixed [expr {$flat_top_spef_early ne $flat_top_spef || $flat_block_spef_early ne $flat_block_spef}]

require_files [concat $flat_libs $flat_netlists $flat_sdc $flat_top_spef $flat_block_spef \
    $flat_top_spef_early $flat_block_spef_early]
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

# A plain read sets both the early and the late parasitics, so a mixed
# reading reads each set with its own flag and never a plain one.
if {$flat_mixed} {
    read_spef -max $flat_top_spef
    read_spef -min $flat_top_spef_early
    foreach block $flat_blocks {
        read_spef -max -path $block $flat_block_spef
        read_spef -min -path $block $flat_block_spef_early
    }
} else {
    read_spef $flat_top_spef
    foreach block $flat_blocks {
        read_spef -path $block $flat_block_spef
    }
}

# ------------------------------------------------------------------------------
# Nets without parasitics
# ------------------------------------------------------------------------------
# Every driven net must have parasitics, or the corner is not what it claims
# to be. Three kinds are exempt, each named in parasitics.rpt. A port net that
# the DEF shows without wire, its port lying on the pad's bond pin, has no
# wire to extract. A driver without load (unused SRAM read ports, an open pad
# pin) times nothing. A supply net of the DEF (the front-end supply pads) is
# not a signal net and is never extracted.
set unwired_file [env_value FLAT_UNWIRED]
require_files $unwired_file
set on_pad_nets [dict create]
set supply_nets [dict create]
set unwired_handle [open $unwired_file]
foreach line [split [read $unwired_handle] "\n"] {
    if {[string trim $line] eq ""} { continue }
    switch -- [lindex $line 0] {
        on_pad  { dict set on_pad_nets [lindex $line 1] [lrange $line 2 end] }
        supply  { dict set supply_nets [lindex $line 1] 1 }
        default { check_fail "unparsed line in $unwired_file: $line" }
    }
}
close $unwired_handle

report_parasitic_annotation -report_unannotated > $flat_reports/annotation.rpt
set annotation_handle [open $flat_reports/annotation.rpt]
set drivers {}
set listed 0
set section ""
foreach line [split [read $annotation_handle] "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        incr listed $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        lappend drivers [list $name $section]
    } elseif {[string trim $line] ne ""} {
        check_fail "unparsed line in $flat_reports/annotation.rpt: $line"
    }
}
close $annotation_handle
if {$section eq ""} { check_fail "no annotation count in $flat_reports/annotation.rpt" }
if {$listed != [llength $drivers]} {
    check_fail "$flat_reports/annotation.rpt counts $listed drivers but lists [llength $drivers]"
}

proc terminal_names {net} {
    set names {}
    foreach pin [get_pins -quiet -of_objects $net] { lappend names [get_full_name $pin] }
    foreach port [get_ports -quiet -of_objects $net] { lappend names [get_full_name $port] }
    return [lsort $names]
}

# The timer may not list a bond pad's pin, which has no timing view, but it
# must list the port and the pad's pin, and nothing that the DEF does not.
proc on_pad_terminals {listed terminals} {
    foreach name $terminals {
        if {$name ni $listed} { return 0 }
    }
    foreach name [lrange $listed 0 1] {
        if {$name ni $terminals} { return 0 }
    }
    return 1
}

set exempt [dict create]
set unannotated_nets {}
set parasitics_report [open $flat_reports/parasitics.rpt w]
puts $parasitics_report [format "%-16s %-48s %s" Kind Driver Net]
foreach entry $drivers {
    lassign $entry name section
    set driver [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {$driver eq ""} { check_fail "unannotated driver $name is not in the design" }
    set net [get_nets -quiet -of_objects $driver]
    set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
    set kind missing
    if {$section eq "none"} {
        if {$net eq "" || [llength [terminal_names $net]] == 1} {
            set kind "no load"
        } elseif {[dict exists $supply_nets $net_name]} {
            set kind "supply net"
        } elseif {[dict exists $on_pad_nets $net_name]
                  && [on_pad_terminals [dict get $on_pad_nets $net_name] [terminal_names $net]]} {
            set kind "port on pad pin"
        }
    }
    puts $parasitics_report [format "%-16s %-48s %s" $kind $name $net_name]
    if {$kind eq "missing"} {
        lappend unannotated_nets $net_name
    } else {
        dict lappend exempt $kind $name
    }
}
close $parasitics_report

puts [format "%-28s %10d" "drivers without parasitics" [llength $drivers]]
foreach kind {"port on pad pin" "no load" "supply net"} {
    set count [expr {[dict exists $exempt $kind] ? [llength [dict get $exempt $kind]] : 0}]
    puts [format "%-28s %10d" "  exempt, $kind" $count]
}
puts [format "%-28s %10d" "  missing" [llength $unannotated_nets]]

set parasitic_faults {}
if {[llength $unannotated_nets] > 0} {
    set unannotated_nets [lsort -unique $unannotated_nets]
    set shown [join [lrange $unannotated_nets 0 9] ", "]
    if {[llength $unannotated_nets] > 10} { append shown ", ..." }
    lappend parasitic_faults "[llength $unannotated_nets] nets without parasitics ($shown), see $flat_reports/parasitics.rpt"
}

# ------------------------------------------------------------------------------
# Early and late sets
# ------------------------------------------------------------------------------
# The annotation count above covers one set only, and each file is counted in
# the readings of its own end. A mixed reading must also show another wire
# capacitance early than late on some clock net, or the early set was never
# taken.
if {$flat_mixed} {
    set clock_pins [all_registers -edge_triggered -clock_pins]
    set step [expr {max(1, [llength $clock_pins] / 20)}]
    set sampled 0
    set differ 0
    for {set index 0} {$index < [llength $clock_pins]} {incr index $step} {
        set net [get_nets -quiet -of_objects [lindex $clock_pins $index]]
        if {$net eq ""} { continue }
        report_net -digits 6 [get_full_name $net] > $flat_reports/sample_net.rpt
        set sample_handle [open $flat_reports/sample_net.rpt]
        set text [read $sample_handle]
        close $sample_handle
        if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> early late]} {
            check_fail "no wire capacitance in the report of [get_full_name $net]"
        }
        incr sampled
        if {$late ne "" && $late != $early} { incr differ }
    }
    file delete $flat_reports/sample_net.rpt
    puts [format "%-28s %10d of %d" "clock nets, early != late" $differ $sampled]
    if {$differ == 0} {
        lappend parasitic_faults "the early and late parasitics agree on all $sampled sampled clock nets"
    }
}
