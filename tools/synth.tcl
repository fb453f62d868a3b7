# ==============================================================================
# synth.tcl : gate-level synthesis of one level
# ==============================================================================

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The standard cells come first because the first Liberty sets the units.
read_liberty {*}[env_list SYNTH_LIBS]
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use [env_list SYNTH_DONT_USE]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set read_options {}
foreach dir [env_list SYNTH_INCLUDES] { lappend read_options -include $dir }
foreach define [env_list SYNTH_DEFINES] { lappend read_options -define $define }
foreach box [env_list SYNTH_BLACKBOXES] { lappend read_options -blackbox $box }
foreach file [env_list SYNTH_LIBRARY_FILES] { lappend read_options -library_file $file }
read_rtl -top $top {*}$read_options {*}[env_list SYNTH_FILES]

# Registers stay one for one with the RTL, so the RTL equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
foreach sdc [env_list SYNTH_SDC] {
    set sdc_options {}
    foreach dir [env_list SYNTH_SDC_DIRS] { lappend sdc_options -read_dir $dir }
    read_sdc {*}$sdc_options $sdc
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $netlist

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/timing.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
