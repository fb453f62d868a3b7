# ==============================================================================
# pdn.tcl : long-ring slice power grid on Metal5 and TopMetal1
# ==============================================================================

source flow/nagara_slice/pdn.tcl
