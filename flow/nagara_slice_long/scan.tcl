# ==============================================================================
# scan.tcl : long-ring slice scan flop swap and chain stitching
# ==============================================================================

source flow/nagara_slice/scan.tcl
