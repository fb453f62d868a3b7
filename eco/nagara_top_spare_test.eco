# ==============================================================================
# nagara_top_spare_test.eco : spare buffer spliced into a chip latency bit
# ==============================================================================
# One change a line, '#' to the end of a line is a comment. Names are those of
# the routed netlist, bus brackets with or without their backslashes.
#
#   splice KIND NET [SPARE]   the nearest free spare of KIND whose group lies
#                             within 260 um of every pin of NET takes NET as
#                             its input, and NET's cell loads move to a new net
#                             on its output (KIND: buf, delay, inv_pair)
#   connect SPARE/PIN NET     a spare's input leaves its tie for NET, or its
#                             open output drives NET, which is made if new
#   move INSTANCE/PIN NET     a pin of a working cell leaves its net for NET
#
# A spare that is used loses its dont_touch. A change that no group within
# reach can serve stops the run as a base-layer change.

# The top bit of the latency setting is written over SPI before a run and
# then held, so its paths keep over 6 ns of setup slack and about 0.18 ns of
# hold, and its loads lie within 60 um of group 16.
splice buf u_config_registers.latency[8]
