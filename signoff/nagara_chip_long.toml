# ==============================================================================
# nagara_chip_long.toml : the long-latency chip finished, with density
# ==============================================================================
include = "signoff/nagara_top_long.toml"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
# The top's own configuration with the kit's density rules added. The extra
# rules stay with the top's own runs. The density deck alone takes about half
# an hour on the chip, so this file is usually run with --only drc.
[decks]
density     = true
extra_rules = false
