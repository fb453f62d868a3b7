# ==============================================================================
# nagara_top_refused_layers.eco : change that reroutes a net reaching Metal4
# ==============================================================================
# The language is described in nagara_top_spare_test.eco.

# Tying the nor3's last-bit input low takes it off
# u_trigger_decoder.command_pad, whose released wiring reaches Metal4. The
# net would be routed again, so in a change held to Metal1 to Metal3 the
# stage must refuse it before any wire is removed.
move _04346_/C spare_27_low_1
