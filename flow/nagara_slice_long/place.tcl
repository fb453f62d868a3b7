# ==============================================================================
# place.tcl : long-ring slice placement with spares and scan stitching
# ==============================================================================

source flow/nagara_slice/place.tcl
