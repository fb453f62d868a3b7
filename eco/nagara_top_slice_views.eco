# ==============================================================================
# nagara_top_slice_views.eco : no change of the top's own
# ==============================================================================
# The released top is run with the views and GDS of the changed slice and
# no edit, so that it is extracted and timed again on them. The language is
# described in nagara_top_spare_test.eco.
