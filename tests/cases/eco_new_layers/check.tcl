# ==============================================================================
# check.tcl : rerouted wiring above a change's layer range
# ==============================================================================

source flow/lib/common.tcl
set level nagara_top
source flow/$level/setup.tcl
source flow/lib/eco.tcl

read_db $::env(DATABASE)
set ::env(ECO_SIGNAL_LAYERS) Metal1-Metal3
eco_signal_layers
set eco_start_outside [eco_outside_snapshot]

# A net wired in Metal1 to Metal3 alone may lose its wire.
odb::dbWire_destroy [[[ord::get_db_block] findNet _01424_] getWire]
set eco_rerouted_nets {_01424_}
eco_check_new_layers

# The last-bit net reaches Metal4, so losing its wire must stop the run.
odb::dbWire_destroy [[[ord::get_db_block] findNet u_trigger_decoder.command_pad] getWire]
lappend eco_rerouted_nets u_trigger_decoder.command_pad
eco_check_new_layers
