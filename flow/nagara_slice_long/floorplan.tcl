# ==============================================================================
# floorplan.tcl : long-ring slice outline, rings, pins and power grid
# ==============================================================================

source flow/nagara_slice/floorplan.tcl
