# ==============================================================================
# nagara_top_command_eco.toml : sign-off of the top's command change
# ==============================================================================
include = "signoff/nagara_top.limits.toml"

# The patched copy of release 1.5's RTL, model, testbench and cases, which
# make writes from eco/nagara_top_command.patch
design  = "designs/nagara_top_command.json"

# bclk is a third of cclk from the same source, with aligned rising edges.
# spi_csn moves only while spi_sck is low.
related_clocks = [["cclk", "bclk"], ["spi_sck", "spi_csn"]]

[vars]
build = "build"

# The change makes fast command 011 a BCR and an ECR in one, so the routed
# netlist is proved equal to the top's own synthesis of the patched RTL.
[files]
synth = "$build/nagara_top_command/1_synth.v"
def   = "$build/nagara_top_command_eco/final.def"
gds   = "$build/nagara_top_command_eco/final.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
# The kit's extra rules (latch-up, density and recommended rules) run in the
# released level's whole run, where they take most of its time. A test that
# moves no cell and reroutes a few nets is judged by the main deck alone.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Held to release 1.5's routed top, fill included, as the stage reads it,
# after make has compared the rebuild with release 1.5's fingerprint. The
# change routes on Metal1 to Metal3 and clears and draws fill there alone, so
# every layer above is a mask of release 1.5 and is listed. Base layers match
# cells by master and place alone, so placement is kept as well, which also
# holds every start cell to its name.
[frozen]
start  = "$build/nagara_top_command_eco/start.def"
keep   = ["base_layers", "outline", "pins", "pin_order", "ports", "placement"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change touches seven nets: the tie that a decode input moves to and
# the net it leaves, the group's other two ties, the two decode nets that the
# mux takes and the mux's new output. The stage and a comparison of the two
# DEFs find exactly those seven with new wiring, and fill changed on Metal1 to
# Metal3 beside them; sign-off counts the change as 8. No neighbour may be
# moved to make way.
[[goal]]
figure = "nets_rerouted"
max    = 8

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The kit's cell views, with the pad ring's added.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The kit's corners, with the pad ring's Liberty added to each.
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
sdc  = ["constraints/nagara_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nagara_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The released slice, judged by its own whole run
[[macro]]
name   = "nagara_slice"
lef    = "$build/nagara_top/views/nagara_slice.lef"
gds    = "$build/nagara_slice/final.gds"
report = "$build/signoff/nagara_slice/report.json"

# Each corner reads the slice's view extracted at its own end of the fill's range
[macro.lib]
slow_1p08V_125C       = "$build/nagara_slice/views/nagara_slice_slow.lib"
typ_1p20V_25C         = "$build/nagara_slice/views/nagara_slice_typ.lib"
fast_1p32V_m40C       = "$build/nagara_slice/views/nagara_slice_fast.lib"
slow_1p08V_125C_rcmax = "$build/nagara_slice/views/nagara_slice_slow_lower.lib"
fast_1p32V_m40C_rcmin = "$build/nagara_slice/views/nagara_slice_fast_lower.lib"

[[macro]]
name  = "nagara_afe"
lef   = "views/afe/nagara_afe.lef"
lib   = { slow = "views/afe/nagara_afe_slow.lib", typical = "views/afe/nagara_afe_typ.lib", fast = "views/afe/nagara_afe_fast.lib" }
model = ["views/afe/nagara_afe_model.sv"]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# cclk gated into each front end by its slice.
[[timing.clock]]
name           = ["afe_clk_*"]
modes          = ["func"]
period_ns      = 8.316
uncertainty_ns = [0.05, 0.25]

# spi_csn clocks the frame guard on its falling edge, with the waveform of
# spi_sck.
[[timing.clock]]
name           = ["spi_csn"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_west_out_*/pad", "u_pad_east_out_*/pad", "u_pad_ro_data_*/pad", "u_pad_ro_clk/pad"]
reason = "the board's 10 pF lies above the 2.6 pF limit of the 30 mA pad, whose delay and slew tables reach 30 pF"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------
[[timing.port]]
name     = ["spi_csn"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]
load_ff    = 2000.0

[[timing.port]]
name    = ["spi_miso"]
load_ff = 2000.0

# Shift mode keeps the functional budgets of every interface.
[[timing.port]]
name      = ["west_in*", "east_in*"]
modes     = ["shift"]
input_pct = [0.0, 65.0]

[[timing.port]]
name       = ["west_out*", "east_out*"]
modes      = ["shift"]
output_pct = [0.0, 65.0]
load_ff    = 10000.0

[[timing.port]]
name     = ["trig_*"]
modes    = ["shift"]
input_ns = [2.0, 11.0]

[[timing.port]]
name      = ["ro_*"]
modes     = ["shift"]
output_ns = [-1.5, 4.5]
load_ff   = 10000.0

[[timing.port]]
name     = ["spi_mosi"]
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_8"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_spi_port.request", "u_config_registers.acknowledge",
          "u_event_buffer.write_request", "u_event_buffer.write_acknowledge",
          "u_event_buffer.read_request", "u_event_buffer.read_acknowledge",
          "u_clock_reset.rclk_request_cclk", "spi_csn"]
reason = "request and acknowledge toggles, the rclk reset request and spi_csn each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_port.request_word", "u_spi_port.request_overrun"]
reason = "the SPI frame is held from its request toggle until the acknowledge, and cclk takes it only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_registers.read_data", "u_config_registers.read_valid"]
reason = "cclk holds the read data while a request waits, and MISO shows it only in frames that the acknowledge synchronizer marks as not busy"

[[crossing]]
scheme = "qualified"
from   = ["u_event_buffer.write_pointer_held", "u_event_buffer.read_pointer_held"]
reason = "each published pointer is a held binary word that the receiver loads only after its request synchronizer"

# ------------------------------------------------------------------------------
# Pad reset
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode takes the pad reset past the synchronizers to every flop, and the tester holds it still while shifting"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi_port.*", "spare_*_flop_*"]
reason = "spi_sck runs only in frames, so the pad reset releases the SPI flops directly, while spi_csn holds the frame logic and frame_clean refuses a frame cut by the reset; the spare flops on SCK take the reset of the SPI flops beside them"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the pad reset releases each of cclk, bclk and rclk through its own synchronizer"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# The analog supply pads carry no logic. Their kit model's two assignments
# between pad and padres become a net assigned to itself in the flattened
# layout netlist, which the simulator refuses.
[sim]
models = ["tb/models/sg13g2_IOPadAnalog.sv"]

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# The review's faults are planted in the RTL and caught by the bench, which
# this change leaves as they are, so they stay with the top's own
# configuration. The change's own fault is its decode with the ECR half of
# 011 one bclk late (Nagara-SRC Design Review, M3): an accept in the crossing
# after the last bit takes the old L0ID plus one instead of 0. Sign-off names
# the run by the last part of its cases path.
[[fault]]
name  = "command_event_reset_late"
build = '''perl -0pi -e 's/assign event_reset  = command_done && !command\[2\] && command\[1\];/logic late_event_reset;\n    always_ff \@(posedge bclk or negedge core_rst_n) if (!core_rst_n) late_event_reset <= 1\x27b0; else late_event_reset <= command_done && (command == 3\x27b011);\n    assign event_reset  = (command_done && (command == 3\x27b010)) || late_event_reset;/ or die "event reset decode not found\n"' build/nagara_top_command/src/rtl/top/trigger_decoder.sv'''
fails = "bench:run/test=commands,cases=cases"

# ------------------------------------------------------------------------------
# Rebuilt views
# ------------------------------------------------------------------------------
# The front end's views are committed. They are compared with the copies that
# views/afe/make_afe_views.py --out build/nagara_afe/views writes.
[[rebuilt]]
committed = "views/afe/nagara_afe.lef"
built     = "$build/nagara_afe/views/nagara_afe.lef"

[[rebuilt]]
committed = "views/afe/nagara_afe_slow.lib"
built     = "$build/nagara_afe/views/nagara_afe_slow.lib"

[[rebuilt]]
committed = "views/afe/nagara_afe_typ.lib"
built     = "$build/nagara_afe/views/nagara_afe_typ.lib"

[[rebuilt]]
committed = "views/afe/nagara_afe_fast.lib"
built     = "$build/nagara_afe/views/nagara_afe_fast.lib"
