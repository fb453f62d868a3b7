# ==============================================================================
# nagara_top.toml : sign-off of the chip
# ==============================================================================
include = "signoff/nagara_top.limits.toml"
design  = "design.json"

# bclk is a third of cclk from the same source, with aligned rising edges.
# spi_csn moves only while spi_sck is low.
related_clocks = [["cclk", "bclk"], ["spi_sck", "spi_csn"]]

[files]
synth = "build/nagara_top/1_synth.v"
def   = "build/nagara_top/final.def"
gds   = "build/nagara_top/final.gds"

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

[[macro]]
name = "nagara_slice"
lef  = "build/nagara_top/views/nagara_slice.lef"
gds  = "build/nagara_slice/final.gds"

# Each corner reads the slice's view extracted at its own end of the fill's range
[macro.lib]
slow_1p08V_125C       = "build/nagara_slice/views/nagara_slice_slow.lib"
typ_1p20V_25C         = "build/nagara_slice/views/nagara_slice_typ.lib"
fast_1p32V_m40C       = "build/nagara_slice/views/nagara_slice_fast.lib"
slow_1p08V_125C_rcmax = "build/nagara_slice/views/nagara_slice_slow_lower.lib"
fast_1p32V_m40C_rcmin = "build/nagara_slice/views/nagara_slice_fast_lower.lib"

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
# Each fault undoes in the RTL one fix of the Nagara-SRC Design Review, named
# by its finding, and must fail the testbench run that the review gives for it.
# perl stops the build when the text to change is missing, so that a later edit
# of the RTL cannot leave a fault unplanted.

# R7: a restart zone that begins at s-5 again sends a window whose oldest row
# lies in s-6 without the restart flag.
[[fault]]
name  = "restart_zone_narrowed"
build = '''perl -0pi -e 's/\(zone_distance <= 9\x27d8\)/(zone_distance <= 9\x27d7)/ or die "restart zone term not found\n"' rtl/top/ring_sequencer.sv'''
fails = "bench:run/test=clock_stop"

# R4: without the rule at strip 255, a run over the east chip edge gets no
# word start at 256 or 257 and is split into the wrong words.
[[fault]]
name  = "split_at_255_removed"
build = '''perl -0pi -e 's/\n *word_start\[63\] = split_start\[63\] \| split_start\[64\] \| split_start\[65\];// or die "split rule not found\n"' rtl/slice/cluster_finder.sv'''
fails = "bench:run/test=edges"

# R6: without the written count, accepts soon after a core reset read ring
# rows from before it and report their old hits.
[[fault]]
name  = "unwritten_rows_read"
build = '''perl -0pi -e 's/\(written_count <= \{1\x27b0, oldest_age\}\) \|\| // or die "written count term not found\n"' rtl/top/ring_sequencer.sv'''
fails = "bench:run/test=resets"

# R2: with the received copy of the write pointer on the rclk core tree, an
# rclk reset alone clears it while the published read pointer keeps its place.
[[fault]]
name  = "write_pointer_copy_on_core_reset"
build = '''perl -0pi -e 's/negedge rclk_pad_rst_n\) begin\n( *)if \(!rclk_pad_rst_n\) begin\n( *)write_pointer_rclk/negedge rclk_core_rst_n) begin\n$1if (!rclk_core_rst_n) begin\n$2write_pointer_rclk/ or die "received write pointer not found\n"' rtl/top/event_buffer.sv'''
fails = "bench:run/test=resets"

# D6: a published read pointer on the rclk core tree jumps to 0 on an rclk
# reset alone, and the writer takes the unread words as free.
[[fault]]
name  = "read_pointer_on_core_reset"
build = '''perl -0pi -e 's/negedge rclk_pad_rst_n\) begin\n( *)if \(!rclk_pad_rst_n\) begin\n( *)read_pointer <=/negedge rclk_core_rst_n) begin\n$1if (!rclk_core_rst_n) begin\n$2read_pointer <=/ or die "read pointer not found\n"' rtl/top/event_buffer.sv'''
fails = "bench:run/test=reset_sweep"

# D4: with no expiry, a window that starts too late reads rows that the next
# pass of the ring has already overwritten.
[[fault]]
name  = "window_expiry_removed"
build = '''perl -0pi -e 's/head_expired <= head_age > expiry_limit;/head_expired <= 1\x27b0;/ or die "expiry test not found\n"' rtl/top/ring_sequencer.sv'''
fails = "bench:run/test=bursts"

# D5: a lost count that wraps at 8 instead of holding at 7 reports the eleven
# accepts lost behind a long record as three.
[[fault]]
name  = "lost_count_wraps"
build = '''perl -0pi -e 's/else if \(lose && \(lost_count != 3\x27d7\)\) begin/else if (lose) begin/ or die "lost count saturation not found\n"' rtl/top/ring_sequencer.sv'''
fails = "bench:run/test=queue_full"

# R1: with the received write pointer loaded on the raw request toggle, rclk can
# copy the held word while it changes. No zero-delay run shows that, so the
# build synthesizes the top again and writes the linked netlist, unplaced, as
# the DEF that the crossing check reads. make must not remake the slice's
# timing view, whose rule would rebuild the slice layout that the copy lacks.
[[fault]]
name  = "write_pointer_before_synchronizer"
build = '''
perl -0pi -e 's/\(!rclk_freeze && \(write_request_rclk != write_acknowledge\)\)/(!rclk_freeze && (write_request != write_acknowledge))/ or die "received write pointer enable not found\n"' rtl/top/event_buffer.sv
make -o build/nagara_slice/views/nagara_slice_slow.lib build/nagara_top/1_synth.v
openroad -no_splash -exit /dev/stdin <<'LINK'
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef $platform/sg13g2_io.lef \
                 $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                 views/afe/nagara_afe.lef build/nagara_top/views/nagara_slice.lef] {
    read_lef $lef
}
read_verilog build/nagara_top/1_synth.v
link_design nagara_top
write_def build/nagara_top/final.def
LINK
'''
fails = "crossings:synchroniser/u_spi_port.request"

# E2: a limit two crossings loose starts windows that must expire. No row is
# overwritten yet, so only the expiry run's record check fails.
[[fault]]
name  = "expiry_loosened_two"
build = '''perl -0pi -e 's/EXPIRY_BASE - latency;/EXPIRY_BASE + 2\x27d2 - latency;/ or die "expiry limit not found\n"' rtl/top/ring_sequencer.sv'''
fails = "bench:run/test=expiry"

# E2: a limit four crossings loose reads rows that the next pass of the ring
# has written, which the overwritten-row assertion of the expiry run catches.
[[fault]]
name  = "expiry_loosened_four"
build = '''perl -0pi -e 's/EXPIRY_BASE - latency;/EXPIRY_BASE - latency + 3\x27d4;/ or die "expiry limit not found\n"' rtl/top/ring_sequencer.sv'''
fails = "bench:run/test=expiry"

# The restart zone placed once with the latency in force at the restart: a
# latency written after the restart moves the flagged rows off s-6 to s+2.
[[fault]]
name  = "restart_zone_latency_at_restart"
build = '''perl -0pi -e 's/zone_reference <= sampled_crossing \+ `NAGARA_ROW_BITS\x27d3;/zone_reference <= sampled_crossing + latency + `NAGARA_ROW_BITS\x27d3;/ and s/assign zone_distance  = zone_reference \+ latency - sampled_accept_crossing;/assign zone_distance  = zone_reference - sampled_accept_crossing;/ or die "restart zone reference not found\n"' rtl/top/ring_sequencer.sv'''
fails = "bench:run/test=clock_stop"

# The accept output on the BCLK core tree behind the freeze, which drops the
# accept that the pad register holds one cycle ahead of it: a BCLK reset
# hides 7 or 8 accepts.
[[fault]]
name  = "accept_output_frozen"
build = '''perl -0pi -e 'if ($ARGV =~ /clock_reset\.sv$/) { s/(    output logic bclk_core_rst_n, *\/\/[^\n]*\n)/$1    output logic bclk_freeze,\n/ and s/(            bclk_freeze_early <= 1\x27b0;\n)/$1            bclk_freeze       <= 1\x27b0;\n/ and s/(            bclk_freeze_early <= bclk_request;\n)/$1            bclk_freeze       <= bclk_request | bclk_freeze_early;\n/ or die "bclk freeze register not found\n" } elsif ($ARGV =~ /nagara_top\.sv$/) { s/(    logic bclk_core_rst_n;\n)/$1    logic bclk_freeze;\n/ and s/(        \.bclk_core_rst_n \(bclk_core_rst_n\),\n)/$1        .bclk_freeze     (bclk_freeze),\n/ and s/(        \.core_rst_n      \(bclk_core_rst_n\),\n)/$1        .freeze          (bclk_freeze),\n/ or die "bclk core reset net not found\n" } else { s/(    input  logic        scan_en,\n)/$1    input  logic        freeze,\n/ and s/always_ff \@\(posedge bclk or negedge rst_n\) begin\n        if \(!rst_n\) begin\n            accept          <= 1\x27b0;/always_ff \@(posedge bclk or negedge core_rst_n) begin\n        if (!core_rst_n) begin\n            accept          <= 1\x27b0;/ and s/accept          <= l0a_pad;/accept          <= l0a_pad & ~freeze;/ or die "accept output not found\n" }' rtl/top/clock_reset.sv rtl/top/nagara_top.sv rtl/top/trigger_decoder.sv'''
fails = "bench:run/test=resets"

# MISO bits 15:0 gated by the frame alone keep the last read data after a
# write has cleared read-valid.
[[fault]]
name  = "miso_data_without_read_valid"
build = '''perl -0pi -e 's/miso_next = ~frame_busy & read_valid & read_data\[data_index\];/miso_next = ~frame_busy & read_data[data_index];/ or die "MISO read data gate not found\n"' rtl/top/spi_port.sv'''
fails = "bench:run/test=spi"

# ------------------------------------------------------------------------------
# Rebuilt views
# ------------------------------------------------------------------------------
# The front end's views are committed. They are compared with the copies that
# views/afe/make_afe_views.py --out build/nagara_afe/views writes.
[[rebuilt]]
committed = "views/afe/nagara_afe.lef"
built     = "build/nagara_afe/views/nagara_afe.lef"

[[rebuilt]]
committed = "views/afe/nagara_afe_slow.lib"
built     = "build/nagara_afe/views/nagara_afe_slow.lib"

[[rebuilt]]
committed = "views/afe/nagara_afe_typ.lib"
built     = "build/nagara_afe/views/nagara_afe_typ.lib"

[[rebuilt]]
committed = "views/afe/nagara_afe_fast.lib"
built     = "build/nagara_afe/views/nagara_afe_fast.lib"
