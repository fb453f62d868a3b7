# ==============================================================================
# route.tcl : routing, hold repair and fill cells, long-latency chip
# ==============================================================================

source flow/nagara_top/route.tcl
