# ==============================================================================
# place.tcl : placement, repair and spare groups, long-latency chip
# ==============================================================================

source flow/nagara_top/place.tcl
