# Nagara-SRC-L slice: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Outline at 52% utilization with 1,024-row rings (1,600 x 1,043.28 um)
[[goal]]
figure = "die_area_um2"
max = 1669248
