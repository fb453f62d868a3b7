# ==============================================================================
# finish.tcl : metal fill, bond pads and final views, long-latency chip
# ==============================================================================

source flow/nagara_top/finish.tcl
