# ==============================================================================
# nagara_slice_long.toml : sign-off of the long-ring slice
# ==============================================================================
include = "signoff/nagara_slice_long.limits.toml"
design  = "designs/nagara_slice_long.json"

[files]
synth = "build/nagara_slice_long/1_synth.v"
def   = "build/nagara_slice_long/final.def"
gds   = "build/nagara_slice_long/final.gds"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------
# The chip's testbench reads the west window high bits of no slice in a way
# that reaches a pad, so this bench checks the slice's neighbor outputs at its
# own ports.
[[extra_bench]]
top      = "slice_neighbor_tb"
files    = ["tb/slice_neighbor_tb.sv"]
plusargs = ["+seed=1"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The kit's corners. The pad ring's Liberty is added because the slice is
# tested where it stands, in the chip's testbench, which simulates the pads.
# Metal fill puts the wire capacitance between two ends (Nagara-SRC Fill
# Parasitics, section 2). The upper end is the fill bound: the kit's rules
# raised for metal fill, each corner at its own RC, with typical at the
# bound's nominal. The lower end is the kit's max and min RC without fill,
# which sign-off makes from the kit's rules.

# Upper end, slow
[[corner]]
name      = "slow_1p08V_125C"
rcx       = "build/rcx/fill_rcx_max.rules"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

# Upper end, nominal
[[corner]]
name      = "typ_1p20V_25C"
rcx       = "build/rcx/fill_rcx_nom.rules"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

# Upper end, fast
[[corner]]
name      = "fast_1p32V_m40C"
rcx       = "build/rcx/fill_rcx_min.rules"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Lower end, slow
[[corner]]
name      = "slow_1p08V_125C_rcmax"
rc        = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

# Lower end, fast
[[corner]]
name      = "fast_1p32V_m40C_rcmin"
rc        = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nagara_slice_func.sdc", "constraints/nagara_slice_drivers.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nagara_slice_shift.sdc", "constraints/nagara_slice_drivers.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The top's memories and front end, for the top's testbench that tests the slice
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name  = "nagara_afe"
lef   = "views/afe/nagara_afe.lef"
lib   = { slow = "views/afe/nagara_afe_slow.lib", typical = "views/afe/nagara_afe_typ.lib", fast = "views/afe/nagara_afe_fast.lib" }
model = ["views/afe/nagara_afe_model.sv"]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["afe_clk"]
modes          = ["func"]
period_ns      = 8.316
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Port budgets against the top
# ------------------------------------------------------------------------------
# Registered at both ends. The top keeps 60% of the cycle for its long wires
# and the flat skew.
[[timing.port]]
name      = ["ring_*", "cfg_address*", "cfg_write_data*", "cfg_write", "cfg_read", "clu_ready", "scan_in"]
input_pct = [0.0, 60.0]

[[timing.port]]
name       = ["win_free", "cfg_read_data*", "cfg_ack", "clu_data*", "clu_valid", "clu_last",
              "edge_west_out*", "edge_east_out*", "scan_out"]
output_pct = [0.0, 60.0]

# Both reset trees start at a register of the top and reach every slice flop
# within the cycle.
[[timing.port]]
name      = ["rst_n", "cfg_rst_n"]
input_pct = [0.0, 50.0]

# Tied at the top.
[[timing.port]]
name      = ["slice_id*"]
input_pct = [0.0, 10.0]

# Half the cycle on each side of the channel between slices.
[[timing.port]]
name      = ["nbr_west_in*", "nbr_east_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["nbr_west_out*", "nbr_east_out*"]
output_pct = [0.0, 50.0]

# ------------------------------------------------------------------------------
# Port budgets against the front end (afe_clk)
# ------------------------------------------------------------------------------
[[timing.port]]
name     = ["hit_high*", "hit_low*"]
input_ns = [0.7, 3.0]

[[timing.port]]
name      = ["afe_threshold_high*", "afe_threshold_low*"]
output_ns = [-0.3, 1.0]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Release 1.3 gates the register clocks: 85% of release 1.2's 22.89 mW on
# the workload.
[[goal]]
figure = "power_mw"
max    = 19.45

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
[[timing.port]]
name   = ["cclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 30.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["nbr_west_in[3]", "nbr_west_in[7]", "nbr_west_in[11]"]
reason = "the high bit of the second strip west of the slice never decides a report, because a run that reaches that strip is reported for reaching it or by the seed carry"
