# ==============================================================================
# floorplan.tcl : chip outline, blocks, SRAMs and pad ring, long-latency chip
# ==============================================================================

source flow/nagara_top/floorplan.tcl
