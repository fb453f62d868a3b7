# ==============================================================================
# nagara_top_refused_fanout.eco : pin onto a tie net at its fanout limit
# ==============================================================================
# The language is described in nagara_top_spare_test.eco.

# spare_27_low_0 drives eight spare inputs, the tie cell's limit, so a ninth
# load must stop the stage.
move _04311_/A spare_27_low_0
