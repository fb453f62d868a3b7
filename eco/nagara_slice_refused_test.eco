# ==============================================================================
# nagara_slice_refused_test.eco : change beyond the reach of every spare
# ==============================================================================
# The language is described in nagara_slice_spare_test.eco.

# Mask bit 36 of the low threshold was release 1.2's test net. In the gated
# slice it spans 334 um from the nearest free spare buffer, so the stage must
# refuse it as a base-layer change.
splice buf u_registers.mask_low_word[36]
