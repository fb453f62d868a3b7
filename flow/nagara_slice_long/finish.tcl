# ==============================================================================
# finish.tcl : long-ring slice metal fill and extracted timing
# ==============================================================================

source flow/nagara_slice/finish.tcl
