# ==============================================================================
# wire_rc.tcl : slice wire estimates fitted to sign-off extraction
# ==============================================================================

# ------------------------------------------------------------------------------
# Global-route wires
# ------------------------------------------------------------------------------
# Resistance is the extraction rules' own at minimum width. Capacitance is
# the slow extraction per um of global route on each layer, raised by 3% so
# that the 20 worst setup paths read on average as sign-off reads them
# (Nagara-SRC Path Correlation, section 2). Both corners take these values,
# because the router's global-route estimate of those paths reads about
# 0.5 ns slower whenever the two corners differ (section 6).
set_layer_rc -layer Metal1 -resistance 6.88E-04 -capacitance 2.34E-04
set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.82E-04
set_layer_rc -layer Metal3 -resistance 4.40E-04 -capacitance 1.89E-04
set_layer_rc -layer Metal4 -resistance 4.40E-04 -capacitance 1.53E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.57E-04

# Sign-off's cut resistance
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02

# ------------------------------------------------------------------------------
# Placement wires
# ------------------------------------------------------------------------------
set_wire_rc -signal -resistance 1.12E-03 -capacitance 1.77E-04
set_wire_rc -clock  -resistance 0.61E-03 -capacitance 1.87E-04
