# ==============================================================================
# wire_rc.tcl : top wire estimates fitted to sign-off extraction
# ==============================================================================

# ------------------------------------------------------------------------------
# Global-route wires
# ------------------------------------------------------------------------------
# Resistance is the extraction rules' own at minimum width. Capacitance is
# the upper end's extraction per um of global route on each layer, fitted
# over every net of the top and divided by the upper end's capacitance over
# the lower end's (1.65), so that the fast corner reads about the lower end
# and the slow corner, at wire_capacitance_scale, the upper end (Nagara-SRC
# Path Correlation, section 8).
set_layer_rc -layer Metal1    -resistance 6.88E-04 -capacitance 1.240E-04
set_layer_rc -layer Metal2    -resistance 4.40E-04 -capacitance 1.541E-04
set_layer_rc -layer Metal3    -resistance 4.40E-04 -capacitance 1.184E-04
set_layer_rc -layer Metal4    -resistance 4.40E-04 -capacitance 1.502E-04
set_layer_rc -layer Metal5    -resistance 4.40E-04 -capacitance 1.215E-04
set_layer_rc -layer TopMetal1 -resistance 1.10E-05 -capacitance 1.632E-04

# Sign-off's cut resistance
set_layer_rc -via Via1    -resistance 2.0E-02
set_layer_rc -via Via2    -resistance 2.0E-02
set_layer_rc -via Via3    -resistance 2.0E-02
set_layer_rc -via Via4    -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# ------------------------------------------------------------------------------
# Placement wires
# ------------------------------------------------------------------------------
set_wire_rc -signal -resistance 4.65E-04 -capacitance 1.365E-04
set_wire_rc -clock  -resistance 4.30E-04 -capacitance 1.232E-04
