# ==============================================================================
# fill_extract.tcl : extraction of one layout with given rules
# ==============================================================================

if {[info exists ::env(EXTRACT_DATABASE)]} {
    read_db $::env(EXTRACT_DATABASE)
} else {
    foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
    read_def $::env(EXTRACT_DEF)
}

# As sign-off extracts, but the SPEF serves for capacitance only, so the cut
# resistances that sign-off sets are left at the technology's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
