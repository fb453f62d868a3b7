# ==============================================================================
# nagara_chip_command.toml : density of the chip with the command change
# ==============================================================================
include = "signoff/nagara_top_command_eco.toml"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
# The changed top's own configuration with the kit's density rules added, as
# the released chip's run adds them to the top's. Run with --only drc.
[decks]
density = true
