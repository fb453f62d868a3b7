# ==============================================================================
# nagara_top_refused_same_cell.eco : two pins of one cell on a tie net
# ==============================================================================
# The language is described in nagara_top_spare_test.eco.

# Both inputs of the nor2 go to spare_27_high, which stays within its
# fanout limit at seven loads. A tie net that held several pins of one cell
# was extracted only in part, so the second move must stop the stage.
move _04311_/A spare_27_high
move _04311_/B spare_27_high
