# ==============================================================================
# wire_rc.tcl : long-ring slice wire estimates at the fill's upper end
# ==============================================================================

# ------------------------------------------------------------------------------
# Global-route wires
# ------------------------------------------------------------------------------
# The released slice's values were fitted to an extraction without metal
# fill (Nagara-SRC Path Correlation, section 2). Against sign-off's upper end
# of the fill's range at the slow corner, on release 1.6's slice, they read
# optimistic by 0.143 ns at global route and 0.412 ns at placement on the 20
# worst setup paths. Every layer's capacitance and the clock's are raised by
# 8%, and the placement signal wire's by 18%, which leaves mean errors of
# +0.032 ns at global route and -0.012 ns at placement on the same paths.
# Resistance is the rules' own, as released, and both corners take these
# values for the reason given in section 6 of the same document.
set_layer_rc -layer Metal1 -resistance 6.88E-04 -capacitance 2.53E-04
set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.97E-04
set_layer_rc -layer Metal3 -resistance 4.40E-04 -capacitance 2.04E-04
set_layer_rc -layer Metal4 -resistance 4.40E-04 -capacitance 1.65E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.70E-04

# Sign-off's cut resistance
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02

# ------------------------------------------------------------------------------
# Placement wires
# ------------------------------------------------------------------------------
set_wire_rc -signal -resistance 1.12E-03 -capacitance 2.09E-04
set_wire_rc -clock  -resistance 0.61E-03 -capacitance 2.02E-04
