# ==============================================================================
# nagara_slice_spare_test.eco : spare buffer spliced into a slice mask bit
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

# Mask bit 62 of the high threshold is written once over the configuration
# bus and then held, so its paths have several ns of setup slack. In the
# gated slice its four pins lie within about 85 um of group 01; mask bit 36,
# the release 1.2 test's net, now spans 334 um from the nearest spare buffer.
splice buf u_registers.mask_high_word[62]
