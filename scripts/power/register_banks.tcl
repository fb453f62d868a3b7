# ==============================================================================
# register_banks.tcl : flat RTL netlist for the register bank census
# ==============================================================================
# Run by Yosys (yosys -c). Every register stays a plain flop whose D input
# holds the RTL's multiplexers, so that the census can read each load
# condition from them.

proc env_value {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

package require json

set output [env_value BANKS_OUTPUT]
set root   [env_value BANKS_ROOT]
set boxes  [env_value BANKS_BOXES]

# Sources of the level from its design file, relative to the root
set design_file [file join $root [env_value BANKS_DESIGN]]
if {![file isfile $design_file]} {
    puts "FAIL: missing input $design_file"
    exit 1
}
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set sources {}
foreach path [dict get $design files] {
    if {$path ni $boxes} { lappend sources [file join $root $path] }
}

# ------------------------------------------------------------------------------
# Cells, macros and black boxes
# ------------------------------------------------------------------------------
foreach lib [env_value BANKS_LIBS] { yosys read_liberty -lib $lib }
foreach box $boxes { yosys read_verilog -sv -lib [file join $root $box] }

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
yosys read_slang --top $top {*}$sources
yosys hierarchy -top $top
yosys proc
yosys flatten

# Array writes leave one select bit per data bit. Mapping the demultiplexers
# and merging equal logic gives every word a single select. Flops are kept
# out of the merge and kept when unloaded, so that every level counts the
# flops of its own RTL, the edge slices' unused neighbor registers included.
yosys demuxmap
yosys opt_expr
yosys select -set flops t:\$*dff* t:\$dlatch*
yosys setattr -set keep 1 @flops
yosys opt_merge @flops %n
yosys opt_clean
yosys stat

# The simulation netlist keeps the internal names of the JSON. Verilog has
# no bitwise multiplexer, so those become gates after the JSON is written.
yosys write_json $output/flat.json
yosys bwmuxmap
yosys write_verilog -norename -noattr $output/flat.v
