# ==============================================================================
# route.tcl : long-ring slice routing with repair at global route
# ==============================================================================

source flow/nagara_slice/route.tcl
