# Nagara-SRC-L top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks, functional mode
[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["bclk"]
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["rclk", "ro_clk"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Edge exchange
[[timing.port]]
name = ["west_in*", "east_in*"]
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["west_out*", "east_out*"]
modes = ["func"]
output_pct = [0.0, 65.0]
load_ff = 10000.0

# Trigger
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [2.0, 11.0]

# Readout
[[timing.port]]
name = ["ro_*"]
modes = ["func"]
output_ns = [-1.5, 4.5]
load_ff = 10000.0

# SPI
[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Sustained throughput at one accept per 40 crossings and 16 clusters per event
[[goal]]
figure = "bench_events_lost"
max = 0

[[goal]]
figure = "bench_events_delivered"
min = 200

# Pad frame that follows from the slice at 52% utilization (6,974 x 2,010.28 um)
[[goal]]
figure = "die_area_um2"
max = 14020000
