# ==============================================================================
# handoff_abstract.tcl : abstract and netlists of a routed level
# ==============================================================================

set_thread_count $::env(LAYOUT_THREADS)
read_db $::env(DATABASE)

# Each layer that the block uses is closed over all of it, as in the slice
# view that the flow writes for the top.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

write_verilog $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(PG_NETLIST_OUT)
