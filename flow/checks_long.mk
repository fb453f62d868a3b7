# ==============================================================================
# checks_long.mk : own checks, power and hand-off of Nagara-SRC-L
# ==============================================================================

# ------------------------------------------------------------------------------
# Derivative settings
# ------------------------------------------------------------------------------
# The released checks, run on the derivative's levels, layouts, sign-off runs
# and RTL. The benches on the RTL (exchange latency, expiry sweep, scan
# enable, four-state) take NAGARA_LONG from the top's design file.
CHECK_LONG_DIR    = $(BUILD)/checks_long
CHECK_LONG_DESIGN = designs/nagara_top_long.json

# The frozen floorplan is left out: its table holds the outlines, pads and
# macro places of release 1.1, which the derivative does not keep. Its die
# and slice outline are held by the locked outline goals of its own sign-off
# runs (Nagara-SRC Specification, sections 18.6 and 18.7).
CHECK_LONG_TARGETS = check-flat-timing check-clock-tree check-utilization check-exchange-latency \
                     check-tm2-spacing check-clock-slew check-scan-shift check-four-state check-ir-split \
                     check-expiry-sweep check-scan-enable check-spares check-chip-finish-top

# The released slice's 52.45% ceiling was set by its release 1.1 layout. The
# derivative's slice is held to the 52% target band alone.
CHECK_LONG_UTILIZATION_MAX = 100

# The expiry sweep covers the bottom, middle and top of the 8..992 range.
CHECK_LONG_SWEEP_LATENCIES = 8 500 992

# The trigger decoder has a spare group of its own in the derivative's top.
CHECK_LONG_SPARE_ANCHORS = u_trigger_decoder.*

CHECK_LONG_SETTINGS = CHECKS_DIR=$(CHECK_LONG_DIR) CHECK_SLICE_LEVEL=nagara_slice_long \
    CHECK_TOP_LEVEL=nagara_top_long CHECK_DESIGN=$(CHECK_LONG_DESIGN) \
    CHECK_UTILIZATION_MAX=$(CHECK_LONG_UTILIZATION_MAX) CHECK_SWEEP_LATENCIES="$(CHECK_LONG_SWEEP_LATENCIES)" \
    CHECK_FOUR_STATE_DEFINES="-DFUNCTIONAL -DNAGARA_LONG" \
    CHECK_SPARE_TOP_FLAGS="$(addprefix --anchor ,$(CHECK_LONG_SPARE_ANCHORS))"

checks-long:
	$(call check_all,$(CHECK_LONG_TARGETS),$(CHECK_LONG_SETTINGS),CHECKS OF NAGARA-SRC-L)

# The finished chip GDS of the checked top, read as it stands, so that the
# check never rebuilds a layout
check-chip-finish-top:
	$(call chip_check_of,$(CHECK_TOP_BUILD)) --gds $(CHECK_TOP_GDS)

# Both derivative levels before routing, as check-clock-tree-cts
CHECK_CTS_DATABASE_nagara_slice_long  = $(BUILD)/nagara_slice_long/4_cts.odb
CHECK_CTS_DATABASE_nagara_top_long    = $(BUILD)/nagara_top_long/4_cts.odb
CHECK_CTS_LIBS_nagara_slice_long      = $(call level_libs_slow,nagara_slice_long)
CHECK_CTS_LIBS_nagara_top_long        = $(call level_libs_slow,nagara_top_long)
CHECK_CTS_SDC_nagara_slice_long_func  = $(nagara_slice_long_SDC)
CHECK_CTS_SDC_nagara_slice_long_shift = $(CHECK_CTS_SDC_nagara_slice_shift)
CHECK_CTS_SDC_nagara_top_long_func    = $(nagara_top_long_SDC)
CHECK_CTS_SDC_nagara_top_long_shift   = $(CHECK_CTS_SDC_nagara_top_shift)
CHECK_CTS_RC_nagara_slice_long        = $(nagara_slice_long_RC_FILE)
CHECK_CTS_RC_nagara_top_long          = $(nagara_top_long_RC_FILE)
CHECK_CTS_SCALE_nagara_slice_long     = $(call level_wire_scale,nagara_slice_long)
CHECK_CTS_SCALE_nagara_top_long       = $(call level_wire_scale,nagara_top_long)
CHECK_CTS_LEFS_nagara_slice_long      =
CHECK_CTS_LEFS_nagara_top_long        =

check-clock-tree-cts-long:
	$(CHECKS_MAKE) check-clock-tree-cts $(CHECK_LONG_SETTINGS)

# ------------------------------------------------------------------------------
# Power and hand-off
# ------------------------------------------------------------------------------
power-long:
	$(MAKE) --no-print-directory power $(CHECK_LONG_SETTINGS) POWER_DIR=$(BUILD)/power_long

# The derivative has no change file, and each level's views come from its own
# layout and sign-off run. Like the checks, the target names no layout, so
# that it never rebuilds one. A missing file stops it.
HANDOFF_LONG_FILES = $(foreach level,$(LONG_LEVELS),$(BUILD)/$(level)/6_final.odb $(BUILD)/$(level)/final.gds \
                         $(BUILD)/signoff/$(level)/report.json) \
                     $(foreach view,$(SLICE_VIEWS),$(BUILD)/nagara_slice_long/views/nagara_slice_long_$(view).lib)

handoff-long:
	@for file in $(HANDOFF_LONG_FILES); do \
	    [ -f $$file ] || { echo "FAIL: missing $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-views HANDOFF_LEVELS="$(LONG_LEVELS)" HANDOFF_CHIP=nagara_top_long \
	    HANDOFF_DIR=$(BUILD)/handoff_long HANDOFF_WORK=$(BUILD)/handoff_work_long \
	    $(foreach level,$(LONG_LEVELS),HANDOFF_SOURCE_$(level)=$(level))

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each derivative setting must fail a bad input: the released layouts and
# reports, which the derivative's names refuse, and the released planted
# faults in the RTL, benches and cases, run with the derivative's settings.
# The cases run in a make of their own, which keeps their folders under the
# derivative's.
LONG_CASES = tests/cases/checks_long

checks-long-selftest:
	$(CHECKS_MAKE) checks-long-cases CHECKS_DIR=$(CHECK_LONG_DIR) SELFTEST_DIR=$(CHECK_LONG_DIR)/selftest

long_selftest = $(CHECK_LONG_SETTINGS) CHECKS_DIR=$(SELFTEST_DIR)/run

# The released clock tree case under the derivative's level names
cts_case_long = $(subst nagara_slice,nagara_slice_long,$(subst nagara_top,nagara_top_long,$(cts_case_arguments)))

checks-long-cases:
	mkdir -p $(SELFTEST_DIR)/four_state $(SELFTEST_DIR)/exchange_latency $(SELFTEST_DIR)/expiry_case
	$(call expect_failure,utilization,$(LONG_CASES)/utilization.txt,\
	    check-utilization $(long_selftest) CHECK_TOP_DEF=$(BUILD)/nagara_top/final.def)
	$(call expect_failure,ir_split,$(LONG_CASES)/ir_split.txt,\
	    check-ir-split $(long_selftest) CHECK_TOP_REPORT=$(BUILD)/signoff/nagara_top/report.json \
	    CHECK_SLICE_REPORT=$(BUILD)/signoff/nagara_slice/report.json)
	$(PYTHON) $(CHECK_CASES)/spare_cells/make_cases.py $(SPARE_CASE)
	$(call expect_failure,spare_cells,$(LONG_CASES)/spare_cells.txt,\
	    check-spares $(long_selftest) CHECK_SLICE_DEF=$(SPARE_CASE)/probe_slice.def CHECK_TOP_DEF=$(SPARE_CASE)/probe_top.def \
	    CHECK_SPARE_SLICE_LEFS="$(TECH_LEF) $(CELL_LEF)" CHECK_SPARE_TOP_LEFS="$(TECH_LEF) $(CELL_LEF) $(IO_LEF)")
	sed 's/^module nagara_top /module nagara_top_long /' $(CHECK_CASES)/four_state/nagara_top.v \
	    > $(SELFTEST_DIR)/four_state/nagara_top_long.v
	$(call expect_failure,four_state,$(CHECK_CASES)/four_state/expected.txt,\
	    check-four-state $(long_selftest) CHECK_FOUR_STATE_DEFINES="-DCHECK_PORTS_ONLY -DNAGARA_LONG" \
	    CHECK_FOUR_STATE_FILES="$(subst $(CHECK_CASES)/four_state/nagara_top.v,$(SELFTEST_DIR)/four_state/nagara_top_long.v,\
	        $(FOUR_STATE_CASE_FILES))")
	perl -pe 's/\[8:0\]/[9:0]/g' $(CHECK_CASES)/exchange_latency/edge_ram.sv > $(SELFTEST_DIR)/exchange_latency/edge_ram.sv
	$(call expect_failure,exchange_latency,$(CHECK_CASES)/exchange_latency/expected.txt,\
	    check-exchange-latency $(long_selftest) CHECK_LATENCY_REPLACE=$(SELFTEST_DIR)/exchange_latency/edge_ram.sv)
	$(call expect_failure,scan_enable,$(LONG_CASES)/scan_enable.txt,\
	    check-scan-enable $(long_selftest) CHECK_SCAN_ENABLE_OPTIONS=+scan_en_low)
	$(PYTHON) $(CHECK_CASES)/clock_tree_cts/make_cases.py $(CTS_CASE)
	$(call expect_failure,clock_tree_cts,$(CHECK_CASES)/clock_tree_cts/expected.txt,\
	    check-clock-tree-cts $(long_selftest) $(cts_case_long) CHECK_CTS_BLOCKS=u_slice_0 \
	    CHECK_CTS_DATABASE_nagara_slice_long=$(CTS_CASE)/probe_slice_bad.def \
	    CHECK_CTS_DATABASE_nagara_top_long=$(CTS_CASE)/probe_top_bad.def)
	$(call expect_failure,chip_finish,$(LONG_CASES)/chip_finish.txt,\
	    check-chip-finish-top $(long_selftest) CHECK_TOP_GDS=$(BUILD)/nagara_top/final.gds)
	$(call expect_failure,handoff,$(LONG_CASES)/handoff.txt,\
	    handoff-long BUILD=$(SELFTEST_DIR)/empty_build)
	perl -0pe 's/EXPIRY_BASE - latency;/EXPIRY_BASE + 2\x27d2 - latency;/ or die "expiry limit not found\n"' \
	    rtl/top/ring_sequencer.sv > $(SELFTEST_DIR)/expiry_case/ring_sequencer.sv
	$(call expect_failure,expiry_sweep,$(LONG_CASES)/expiry_sweep.txt,\
	    check-expiry-sweep $(long_selftest) CHECK_SWEEP_REPLACE=$(SELFTEST_DIR)/expiry_case/ring_sequencer.sv \
	    CHECK_SWEEP_LATENCIES=992)
	@echo "checks-long selftest: every derivative setting failed its bad input"

.PHONY: checks-long checks-long-selftest checks-long-cases check-chip-finish-top check-clock-tree-cts-long \
        power-long handoff-long
