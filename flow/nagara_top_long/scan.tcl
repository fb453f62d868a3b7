# ==============================================================================
# scan.tcl : scan swap and chains of the chip, long-latency chip
# ==============================================================================

source flow/nagara_top/scan.tcl
