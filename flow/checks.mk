# ==============================================================================
# checks.mk : the project's own sign-off checks
# ==============================================================================

CHECKS_DIR     = $(BUILD)/checks
CHECKS_MAKE    = $(MAKE) --no-print-directory
CHECK_CASES   := tests/cases/checks
CHECK_TARGETS := check-flat-timing check-clock-tree check-utilization check-exchange-latency \
                 check-tm2-spacing check-clock-slew check-scan-shift check-four-state check-ir-split \
                 check-expiry-sweep check-scan-enable check-spares check-frozen-floorplan

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# Netlists and DEFs come from each level's build folder, parasitics and IR
# figures from its last sign-off run. The top's folder and run are those of
# its level unless set otherwise. The levels name the modules, views and
# macros, those of Nagara-SRC-L in checks-long.
CHECK_SLICE_LEVEL   = nagara_slice
CHECK_TOP_LEVEL     = nagara_top
CHECK_TOP_BUILD     = $(CHECK_TOP_LEVEL)
CHECK_TOP_SIGNOFF   = $(CHECK_TOP_LEVEL)
CHECK_SLICE_NETLIST = $(BUILD)/$(CHECK_SLICE_LEVEL)/6_final.v
CHECK_TOP_NETLIST   = $(BUILD)/$(CHECK_TOP_BUILD)/6_final.v
CHECK_SLICE_DEF     = $(BUILD)/$(CHECK_SLICE_LEVEL)/final.def
CHECK_TOP_DEF       = $(BUILD)/$(CHECK_TOP_BUILD)/final.def
CHECK_TOP_GDS       = $(BUILD)/$(CHECK_TOP_BUILD)/final.gds
CHECK_SLICE_REPORT  = $(BUILD)/signoff/$(CHECK_SLICE_LEVEL)/report.json
CHECK_TOP_REPORT    = $(BUILD)/signoff/$(CHECK_TOP_SIGNOFF)/report.json

# Sign-off extracts its three corners with the fill's raised rules, the upper
# end of the fill's range. The _rcmax and _rcmin corners take the kit's rules
# without fill, the lower end (Nagara-SRC Fill Parasitics, section 2.4).
CHECK_CORNER_slow       := slow_1p08V_125C
CHECK_CORNER_typ        := typ_1p20V_25C
CHECK_CORNER_fast       := fast_1p32V_m40C
CHECK_CORNER_slow_lower := slow_1p08V_125C_rcmax
CHECK_CORNER_fast_lower := fast_1p32V_m40C_rcmin

check_spef                  = $(BUILD)/signoff/$(1)/parasitics/$(CHECK_CORNER_$(2)).spef
CHECK_TOP_SPEF_slow         = $(call check_spef,$(CHECK_TOP_SIGNOFF),slow)
CHECK_TOP_SPEF_typ          = $(call check_spef,$(CHECK_TOP_SIGNOFF),typ)
CHECK_TOP_SPEF_fast         = $(call check_spef,$(CHECK_TOP_SIGNOFF),fast)
CHECK_TOP_SPEF_slow_lower   = $(call check_spef,$(CHECK_TOP_SIGNOFF),slow_lower)
CHECK_TOP_SPEF_fast_lower   = $(call check_spef,$(CHECK_TOP_SIGNOFF),fast_lower)
CHECK_SLICE_SPEF_slow       = $(call check_spef,$(CHECK_SLICE_LEVEL),slow)
CHECK_SLICE_SPEF_typ        = $(call check_spef,$(CHECK_SLICE_LEVEL),typ)
CHECK_SLICE_SPEF_fast       = $(call check_spef,$(CHECK_SLICE_LEVEL),fast)
CHECK_SLICE_SPEF_slow_lower = $(call check_spef,$(CHECK_SLICE_LEVEL),slow_lower)
CHECK_SLICE_SPEF_fast_lower = $(call check_spef,$(CHECK_SLICE_LEVEL),fast_lower)

CHECK_SDC_func  = constraints/nagara_top_func.sdc
CHECK_SDC_shift = constraints/nagara_top_shift.sdc

# ------------------------------------------------------------------------------
# Liberty of the flat chip
# ------------------------------------------------------------------------------
# Every cell, pad, SRAM and front end at one corner. The slice has no Liberty
# here, because its netlist is linked in.
CHECK_MACROS = $(sort $($(CHECK_SLICE_LEVEL)_MACROS) $($(CHECK_TOP_LEVEL)_MACROS))
IO_LIB_DIR   = $(KIT)/sg13g2_io/lib

CHECK_LIBS_slow = $(CELL_LIB_SLOW) $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(foreach macro,$(CHECK_MACROS),$(call sram_lib_slow,$(macro))) views/afe/nagara_afe_slow.lib
CHECK_LIBS_typ  = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(foreach macro,$(CHECK_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
                  views/afe/nagara_afe_typ.lib
CHECK_LIBS_fast = $(CELL_LIB_FAST) $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                  $(foreach macro,$(CHECK_MACROS),$(call sram_lib_fast,$(macro))) views/afe/nagara_afe_fast.lib

# ------------------------------------------------------------------------------
# Flat sessions
# ------------------------------------------------------------------------------
CHECK_FLAT_TOP    = $(CHECK_TOP_LEVEL)
CHECK_FLAT_BLOCKS = u_slice_0 u_slice_1 u_slice_2 u_slice_3

# The top DEF tells which port nets sit on their pad pin without wire, and
# which nets are supplies. The session exempts those from parasitics.
IO_LEF         = $(call view,lef,sg13g2_io.lef,sg13g2_io)
CHECK_TOP_LEFS = $(call level_lefs,$(CHECK_TOP_LEVEL))

# ------------------------------------------------------------------------------
# Readings
# ------------------------------------------------------------------------------
# A reading is one library corner with a late (max) and an early (min) set of
# parasitics. The slices' fill and the top's are drawn in separate databases,
# so a launch branch and a capture branch can lie at opposite ends of the
# fill's range. The mixed readings take the lower end early and the upper end
# late, the worst case for hold and for setup alike.
#                          library  late set    early set   end
CHECK_READING_slow       = slow     slow        slow        upper
CHECK_READING_slow_lower = slow     slow_lower  slow_lower  lower
CHECK_READING_slow_mixed = slow     slow        slow_lower  mixed
CHECK_READING_typ        = typ      typ         typ         upper
CHECK_READING_fast       = fast     fast        fast        upper
CHECK_READING_fast_lower = fast     fast_lower  fast_lower  lower
CHECK_READING_fast_mixed = fast     fast        fast_lower  mixed

reading_library = $(word 1,$(CHECK_READING_$(1)))
reading_late    = $(word 2,$(CHECK_READING_$(1)))
reading_early   = $(word 3,$(CHECK_READING_$(1)))
reading_end     = $(word 4,$(CHECK_READING_$(1)))

# $(call flat_session,SCRIPT,READING,MODE,CHECK,SHOWN) times the linked chip
# in one reading and one mode, in a session of its own.
define flat_session
	mkdir -p $(CHECKS_DIR)/$(1)/$(3)_$(2) && rm -f $(CHECKS_DIR)/$(1)/$(3)_$(2)/*.row && { \
	$(PYTHON) scripts/checks/unwired_nets.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	    --output $(CHECKS_DIR)/$(1)/$(3)_$(2)/unwired_nets.txt && \
	FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_CHECK="$(4)" FLAT_SHOWN="$(5)" FLAT_TOP="$(CHECK_FLAT_TOP)" \
	FLAT_READING=$(call reading_end,$(2)) FLAT_LIBRARY=$(CHECK_CORNER_$(call reading_library,$(2))) \
	FLAT_LIBS="$(CHECK_LIBS_$(call reading_library,$(2)))" FLAT_NETLISTS="$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)" \
	FLAT_SDC="$(CHECK_SDC_$(3))" FLAT_BLOCKS="$(CHECK_FLAT_BLOCKS)" \
	FLAT_TOP_SPEF="$(CHECK_TOP_SPEF_$(call reading_late,$(2)))" \
	FLAT_TOP_SPEF_EARLY="$(CHECK_TOP_SPEF_$(call reading_early,$(2)))" \
	FLAT_BLOCK_SPEF="$(CHECK_SLICE_SPEF_$(call reading_late,$(2)))" \
	FLAT_BLOCK_SPEF_EARLY="$(CHECK_SLICE_SPEF_$(call reading_early,$(2)))" \
	FLAT_UNWIRED=$(CHECKS_DIR)/$(1)/$(3)_$(2)/unwired_nets.txt \
	FLAT_REPORTS=$(CHECKS_DIR)/$(1)/$(3)_$(2) $(CHECK_FLAT_LIMITS) \
	$(CHECK_TIMER) scripts/checks/$(1).tcl; } 2>&1 | tee $(CHECKS_DIR)/$(1)/$(3)_$(2).log
endef

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# Setup and recovery are judged at the slow corner's upper end and shown for
# the slow mixed reading. Hold and removal are judged in every reading.
CHECK_FLAT_MODES    = func shift
CHECK_FLAT_READINGS = slow slow_lower slow_mixed fast fast_lower fast_mixed

CHECK_FLAT_JUDGED_slow       = setup hold
CHECK_FLAT_JUDGED_slow_lower = hold
CHECK_FLAT_JUDGED_slow_mixed = hold
CHECK_FLAT_JUDGED_fast       = hold
CHECK_FLAT_JUDGED_fast_lower = hold
CHECK_FLAT_JUDGED_fast_mixed = hold
CHECK_FLAT_SHOWN_slow_mixed  = setup

# $(call flat_summary,CHECK) gathers the rows of every session into one table.
# A session that wrote no row fails the table.
define flat_summary
	{ printf "%-7s %-16s %-6s %-7s %9s  %-44s %9s  %s\n" Reading Corner Mode Verdict \
	      "SRAM" "SRAM input" "Other" "Other endpoint"; \
	  $(foreach mode,$(CHECK_FLAT_MODES),$(foreach reading,$(CHECK_FLAT_READINGS),\
	      $(if $(filter $(1),$(CHECK_FLAT_JUDGED_$(reading)) $(CHECK_FLAT_SHOWN_$(reading))),\
	          cat $(CHECKS_DIR)/flat_timing/$(mode)_$(reading)/$(1).row 2>/dev/null || \
	          { printf "%-7s %-16s %-6s no result\n" $(call reading_end,$(reading)) \
	                $(CHECK_CORNER_$(call reading_library,$(reading))) $(mode); status=1; };))) \
	} > $(CHECKS_DIR)/flat_timing/$(1)_summary.txt; \
	echo "=== $(1) per reading, slack in ns"; cat $(CHECKS_DIR)/flat_timing/$(1)_summary.txt
endef

check-flat-timing:
	status=0; \
	$(foreach mode,$(CHECK_FLAT_MODES),$(foreach reading,$(CHECK_FLAT_READINGS),\
	    { $(call flat_session,flat_timing,$(reading),$(mode),$(CHECK_FLAT_JUDGED_$(reading)),\
	        $(CHECK_FLAT_SHOWN_$(reading))); } || status=1;)) \
	$(call flat_summary,hold); \
	$(call flat_summary,setup); \
	exit $$status

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Insertion and skew per domain, from the clock ports, against the
# specification's limits
CHECK_SKEW_LIMIT_NS         = 0.6
CHECK_TOP_INSERTION_NS      = 3.5
CHECK_BLOCK_INSERTION_NS    = 5.9
CHECK_EXCHANGE_INSERTION_NS = 2.75
CHECK_EXCHANGE_PORTS        = west_out[*] east_out[*]

check-clock-tree: CHECK_FLAT_LIMITS = CLOCK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT_NS) \
    CLOCK_TOP_LIMIT=$(CHECK_TOP_INSERTION_NS) CLOCK_BLOCK_LIMIT=$(CHECK_BLOCK_INSERTION_NS) \
    CLOCK_EXCHANGE_LIMIT=$(CHECK_EXCHANGE_INSERTION_NS) CLOCK_EXCHANGE_PORTS="$(CHECK_EXCHANGE_PORTS)"
# Judged at the slow corner at both ends of the fill's range, each alone
CHECK_CLOCK_READINGS = slow slow_lower

check-clock-tree:
	status=0; \
	$(foreach reading,$(CHECK_CLOCK_READINGS),\
	    { $(call flat_session,clock_tree,$(reading),func,insertion); } || status=1;) \
	exit $$status

# Clock tree slew in every mode at every corner and at both ends of the
# fill's range, against the limit where an SDC sets one
CHECK_SLEW_MODES    = func shift
CHECK_SLEW_READINGS = slow typ fast slow_lower fast_lower

check-clock-slew:
	status=0; \
	$(foreach mode,$(CHECK_SLEW_MODES),$(foreach reading,$(CHECK_SLEW_READINGS),\
	    { $(call flat_session,clock_slew,$(reading),$(mode),slew); } || status=1;)) \
	exit $$status

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------
# Slice utilization and the channels between the slices
CHECK_UTILIZATION_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$($(CHECK_SLICE_LEVEL)_MACROS),$(call sram_lef,$(macro)))

# The slice with its spare groups stays at or below the 52.45% of its
# release 1.1 layout, in the same outline.
CHECK_UTILIZATION_MAX = 52.45

check-utilization:
	$(PYTHON) scripts/checks/slice_utilization.py --slice-def $(CHECK_SLICE_DEF) --chip-def $(CHECK_TOP_DEF) \
	    $(addprefix --lef ,$(CHECK_UTILIZATION_LEFS)) --slice-master $(CHECK_SLICE_LEVEL) \
	    --utilization-max $(CHECK_UTILIZATION_MAX)

# Wide TopMetal2 lines, pads and grid included
CHECK_TM2_SOURCE = --gds $(CHECK_TOP_GDS) --top $(CHECK_FLAT_TOP)

check-tm2-spacing:
	$(PYTHON) scripts/checks/tm2_spacing.py $(CHECK_TM2_SOURCE)

# Static drop of the top and the slice against their shares. The report
# carries the name of its configuration.
CHECK_TOP_NAME = $(CHECK_TOP_SIGNOFF)

check-ir-split:
	$(PYTHON) scripts/checks/ir_split.py --top $(CHECK_TOP_REPORT) --slice $(CHECK_SLICE_REPORT) \
	    --top-name $(CHECK_TOP_NAME) --slice-name $(CHECK_SLICE_LEVEL)

# Spare cell groups of each level: reach, ties, unloaded outputs, and each
# flop on the chain of its own clock. Spares that an ECO has taken are listed
# as used.
CHECK_SPARE_REACH        = 260
CHECK_SPARE_SLICE_LEFS   = $(call level_lefs,$(CHECK_SLICE_LEVEL))
CHECK_SPARE_TOP_LEFS     = $(CHECK_TOP_LEFS)
CHECK_SPARE_SLICE_CHAINS = scan_in=cclk
CHECK_SPARE_TOP_CHAINS   = scan_in[4]=cclk scan_in[5]=bclk scan_in[6]=rclk scan_in[7]=spi_sck
CHECK_SPARE_TOP_FLOPS    = bclk=2 rclk=2 spi_sck=2
CHECK_SPARE_SLICE_USED   =
CHECK_SPARE_TOP_USED     =
CHECK_SPARE_SLICE_FLAGS  =
CHECK_SPARE_TOP_FLAGS    =
spare_cells              = $(PYTHON) scripts/checks/spare_cells.py --reach $(CHECK_SPARE_REACH)

check-spares:
	status=0; \
	$(spare_cells) --def $(CHECK_SLICE_DEF) $(addprefix --lef ,$(CHECK_SPARE_SLICE_LEFS)) \
	    $(foreach chain,$(CHECK_SPARE_SLICE_CHAINS),--chain "$(chain)") \
	    $(addprefix --used ,$(CHECK_SPARE_SLICE_USED)) $(CHECK_SPARE_SLICE_FLAGS) || status=1; \
	$(spare_cells) --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_SPARE_TOP_LEFS)) \
	    $(foreach chain,$(CHECK_SPARE_TOP_CHAINS),--chain "$(chain)") \
	    $(addprefix --expect-flops ,$(CHECK_SPARE_TOP_FLOPS)) $(addprefix --used ,$(CHECK_SPARE_TOP_USED)) \
	    $(CHECK_SPARE_TOP_FLAGS) || status=1; \
	exit $$status

# Outlines, pads, slice pins and macro placement of release 1.1, which the
# table holds. The LEFs give the site and pad sizes.
CHECK_FROZEN_TABLE = scripts/checks/frozen_floorplan.json
CHECK_FROZEN_LEFS  = $(CELL_LEF) $(IO_LEF)

check-frozen-floorplan:
	$(PYTHON) scripts/checks/frozen_floorplan.py --table $(CHECK_FROZEN_TABLE) --slice-def $(CHECK_SLICE_DEF) \
	    --top-def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_FROZEN_LEFS))

# The table is written again when the slice's outline changes: the slice's
# entries and the slice instances' places come from the new DEFs, and the
# top's die, core, pads and other macros stay those of the table before.
FROZEN_TABLE_SOURCE ?= the layouts built from commit $(shell git rev-parse --short HEAD)

frozen-floorplan-table:
	$(PYTHON) scripts/checks/frozen_floorplan.py --write $(CHECK_FROZEN_TABLE).new --keep-top $(CHECK_FROZEN_TABLE) \
	    --source "$(FROZEN_TABLE_SOURCE)" --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
	    $(addprefix --lef ,$(CHECK_FROZEN_LEFS))
	mv $(CHECK_FROZEN_TABLE).new $(CHECK_FROZEN_TABLE)

# ------------------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------------------
# A crossing's hits and neighbor nibbles into the rings, in the RTL
CHECK_LATENCY_REPLACE =

CHECK_DESIGN = design.json

check-exchange-latency:
	$(PYTHON) scripts/checks/exchange_latency.py --design $(CHECK_DESIGN) --build $(CHECKS_DIR)/exchange_latency \
	    --liberty $(CELL_LIB_SLOW) --threads $(THREADS) $(addprefix --replace ,$(CHECK_LATENCY_REPLACE))

# The testbench's expiry sweep at L = 8 and L = 200, in the RTL, through a
# wrapper that holds the window queue from inside the chip
CHECK_SWEEP_LATENCIES = 8 200
CHECK_SWEEP_REPLACE   =

check-expiry-sweep:
	$(PYTHON) scripts/checks/expiry_sweep.py --design $(CHECK_DESIGN) --bench tb/expiry_sweep_tb.sv \
	    --build $(CHECKS_DIR)/expiry_sweep --liberty $(CELL_LIB_SLOW) --threads $(THREADS) \
	    $(addprefix --latency ,$(CHECK_SWEEP_LATENCIES)) $(addprefix --replace ,$(CHECK_SWEEP_REPLACE))

# Every clock gate on scan_en passes each edge of its clock while scan_en is
# high and the gate's own enable is low, in the chip RTL. The netlists are
# left out, because there scan_en also selects each scan flop's scan input.
SCAN_ENABLE_SRAM_MODELS = RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                          $(addsuffix .v,$(CHECK_MACROS))
CHECK_SCAN_ENABLE_FILES = $(addprefix $(KIT)/sg13g2_sram/verilog/,$(SCAN_ENABLE_SRAM_MODELS)) \
                          scripts/power/bank_models.sv tb/nagara_tb_pkg.sv views/afe/nagara_afe_model.sv \
                          $(filter-out rtl/top/nagara_afe.sv,$(call design_field,$(CHECK_TOP_LEVEL),files)) tb/scan_enable_tb.sv
CHECK_SCAN_ENABLE_OPTIONS =
CHECK_RTL_DEFINES         = $(addprefix -D,$(call design_field,$(CHECK_TOP_LEVEL),defines))

check-scan-enable:
	mkdir -p $(CHECKS_DIR)/scan_enable
	$(call scan_enable_run,$(CHECK_SCAN_ENABLE_FILES),$(CHECK_RTL_DEFINES) $(CHECK_SCAN_ENABLE_OPTIONS),$(CHECKS_DIR)/scan_enable/run.log) \
	    || { tail -20 $(CHECKS_DIR)/scan_enable/run.log; exit 1; }
	grep -E "^(gate fault|gates watched|BENCH)" $(CHECKS_DIR)/scan_enable/run.log || true
	grep -q "^BENCH PASS" $(CHECKS_DIR)/scan_enable/run.log

# Scan shift through every chain of both final netlists
CHECK_SCAN_HOLDS = test_mode=1 scan_en=1 rst_n=1
CHECK_TOP_CHAINS = $(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)]:scan_out[$(chain)])
scan_shift       = $(PYTHON) scripts/checks/scan_shift.py --liberty $(CELL_LIB_SLOW) --threads $(THREADS) \
                   $(addprefix --hold ,$(CHECK_SCAN_HOLDS))

check-scan-shift:
	status=0; \
	$(scan_shift) --top $(CHECK_SLICE_LEVEL) --netlist $(CHECK_SLICE_NETLIST) --chain scan_in:scan_out \
	    --clock cclk --hold cfg_rst_n=1 --build $(CHECKS_DIR)/scan_shift/$(CHECK_SLICE_LEVEL) || status=1; \
	$(scan_shift) --top $(CHECK_FLAT_TOP) --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	    --model rtl/top/nagara_afe.sv $(addprefix --chain ,$(CHECK_TOP_CHAINS)) \
	    --clock cclk --clock bclk --clock rclk --clock spi_sck --hold spi_csn=0 \
	    --build $(CHECKS_DIR)/scan_shift/$(CHECK_FLAT_TOP) || status=1; \
	exit $$status

# Four-state run of the final chip netlist from unknown, in both modes
SRAM_MODEL_DIR            = $(KIT)/sg13g2_sram/verilog
CHECK_FOUR_STATE_NETLISTS = $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
CHECK_FOUR_STATE_DEFINES  = -DFUNCTIONAL
CHECK_FOUR_STATE_FILES    = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                            $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                            $(foreach macro,$(CHECK_MACROS),$(SRAM_MODEL_DIR)/$(macro).v) \
                            $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                            $(KIT)/sg13g2_io/verilog/sg13g2_io.v scripts/checks/bond_pad.v scripts/checks/four_state_afe.sv \
                            $(CHECK_FOUR_STATE_NETLISTS) scripts/checks/four_state_tb.sv

check-four-state:
	@mkdir -p $(CHECKS_DIR)/four_state
	@for file in $(CHECK_FOUR_STATE_FILES); do \
	    [ -f $$file ] || { echo "FAIL: missing input $$file"; exit 1; }; \
	done
	status=0; \
	for mode in func shift; do \
	    log=$(CHECKS_DIR)/four_state/$$mode.log; \
	    { $(call four_state_run,$(CHECK_FOUR_STATE_FILES),$(CHECK_FOUR_STATE_DEFINES) +$$mode,$$log); } || status=1; \
	    grep -E "^(MODE|UNKNOWN)|FOUR STATE" $$log || true; \
	    grep -q "FOUR STATE PASS" $$log || { echo "FAIL: $$mode run, see $$log"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Clock trees before routing
# ------------------------------------------------------------------------------
# Each level's trees on its CTS database, at the slow corner with the wire
# estimates of its own flow, once in each mode. A clock mux in the tree passes
# a different clock in each mode (the SPI frame guard takes spi_csn in
# functional mode and spi_sck in shift), so every clock is judged at the pins
# that it reaches in that mode. The slice goes first and writes its insertion,
# which the top adds at every slice instance. The check runs once both CTS
# stages are done, long before sign-off, so it is not one of CHECK_TARGETS.
CHECK_CTS_DIR    = $(CHECKS_DIR)/clock_tree_cts
CHECK_CTS_MODES  = func shift
CHECK_CTS_BLOCKS = u_slice_0 u_slice_1 u_slice_2 u_slice_3

CHECK_CTS_DATABASE_nagara_slice  = $(BUILD)/nagara_slice/4_cts.odb
CHECK_CTS_DATABASE_nagara_top    = $(BUILD)/nagara_top/4_cts.odb
CHECK_CTS_LIBS_nagara_slice      = $(call level_libs_slow,nagara_slice)
CHECK_CTS_LIBS_nagara_top        = $(call level_libs_slow,nagara_top)
CHECK_CTS_SDC_nagara_slice_func  = $(nagara_slice_SDC)
CHECK_CTS_SDC_nagara_slice_shift = constraints/nagara_slice_shift.sdc constraints/nagara_slice_drivers.sdc
CHECK_CTS_SDC_nagara_top_func    = $(nagara_top_SDC)
CHECK_CTS_SDC_nagara_top_shift   = constraints/nagara_top_shift.sdc
CHECK_CTS_RC_nagara_slice        = $(nagara_slice_RC_FILE)
CHECK_CTS_RC_nagara_top          = $(nagara_top_RC_FILE)
CHECK_CTS_SCALE_nagara_slice     = $(call level_wire_scale,nagara_slice)
CHECK_CTS_SCALE_nagara_top       = $(call level_wire_scale,nagara_top)
# A DEF in place of the database needs its LEFs, a database none.
CHECK_CTS_LEFS_nagara_slice      =
CHECK_CTS_LEFS_nagara_top        =

# The factor on wire capacitance that a level's setup.tcl sets for its slow
# estimates (wire_capacitance_scale), or that of a level whose settings it
# sources, or 1
setup_wire_scale = $(shell awk '$$1 == "set" && $$2 == "wire_capacitance_scale" { print $$3 }' flow/$(1)/setup.tcl)
level_wire_scale = $(or $(call setup_wire_scale,$(1)),$(firstword $(foreach share,$($(1)_SHARES),$(call setup_wire_scale,$(share)))),1)

CHECK_CTS_SLEW_LIMIT_NS = 0.5
CHECK_CTS_FANOUT_LIMIT  = 8
CHECK_CTS_LIMITS        = CLOCK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT_NS) CLOCK_TOP_LIMIT=$(CHECK_TOP_INSERTION_NS) \
                          CLOCK_BLOCK_LIMIT=$(CHECK_BLOCK_INSERTION_NS) CLOCK_SLEW_LIMIT=$(CHECK_CTS_SLEW_LIMIT_NS) \
                          CLOCK_FANOUT_LIMIT=$(CHECK_CTS_FANOUT_LIMIT)

# $(call cts_session,LEVEL,MODE,BLOCKS) checks one level in one mode, in a
# session of its own.
define cts_session
	{ CTS_DATABASE=$(CHECK_CTS_DATABASE_$(1)) CTS_LEFS="$(CHECK_CTS_LEFS_$(1))" CTS_LIBS="$(CHECK_CTS_LIBS_$(1))" \
	  CTS_MODE=$(2) CTS_SDC="$(CHECK_CTS_SDC_$(1)_$(2))" CTS_RC_FILE=$(CHECK_CTS_RC_$(1)) CTS_WIRE_SCALE=$(CHECK_CTS_SCALE_$(1)) \
	  CTS_INSERTION=$(CHECK_CTS_DIR)/$(1)_$(2).insertion CTS_BLOCKS="$(3)" $(CHECK_CTS_LIMITS) \
	  $(ROUTER_RUN) scripts/checks/clock_tree_cts.tcl; } 2>&1 | tee $(CHECK_CTS_DIR)/$(1)_$(2).log
endef

# The slice's insertion of an earlier run is removed first, so that the top
# never reads a stale one after the slice's session has failed early.
check-clock-tree-cts:
	mkdir -p $(CHECK_CTS_DIR)
	rm -f $(CHECK_CTS_DIR)/$(CHECK_SLICE_LEVEL)_*.insertion
	status=0; \
	$(foreach mode,$(CHECK_CTS_MODES),\
	{ $(call cts_session,$(CHECK_SLICE_LEVEL),$(mode),); } || status=1; \
	{ $(call cts_session,$(CHECK_TOP_LEVEL),$(mode),$(foreach block,$(CHECK_CTS_BLOCKS),$(block)=$(CHECK_CTS_DIR)/$(CHECK_SLICE_LEVEL)_$(mode).insertion)); } \
	    || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------
# Every check runs, so that one failure hides no other.
# $(call check_all,TARGETS,SETTINGS,NAME)
define check_all
	@failed=""; \
	for check in $(1); do \
	    echo "=== $$check"; \
	    $(CHECKS_MAKE) $$check $(2) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(3) FAILED:$$failed"; exit 1; fi; \
	echo "$(3) PASSED"
endef

checks:
	$(call check_all,$(CHECK_TARGETS),,CHECKS)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each check runs on its bad input and must fail with every line of the case's
# expected.txt in its output.
SELFTEST_DIR = $(CHECKS_DIR)/selftest
FLAT_CASE    = $(SELFTEST_DIR)/flat_case
SPARE_CASE   = $(SELFTEST_DIR)/spare_case
FROZEN_CASE  = $(SELFTEST_DIR)/frozen_case
CTS_CASE     = $(SELFTEST_DIR)/cts_case

# $(call expect_failure,NAME,EXPECTED,MAKE ARGUMENTS)
define expect_failure
	@mkdir -p $(SELFTEST_DIR)
	@if $(CHECKS_MAKE) $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	    echo "selftest $(1): the check passed its bad input"; exit 1; \
	fi
	@while read -r line; do \
	    grep -qF -- "$$line" $(SELFTEST_DIR)/$(1).log || { echo "selftest $(1): not reported: $$line"; exit 1; }; \
	done < $(2)
	@echo "selftest $(1): failed as expected"
endef

FOUR_STATE_CASE_FILES = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                        $(CHECK_CASES)/four_state/nagara_top.v scripts/checks/four_state_tb.sv

flat_case_arguments = CHECK_FLAT_TOP=probe_top CHECK_FLAT_BLOCKS="u_block_0 u_block_1" \
    CHECK_SLICE_NETLIST=$(FLAT_CASE)/probe_block.v CHECK_TOP_NETLIST=$(FLAT_CASE)/probe_top.v \
    $(foreach end,slow typ fast,CHECK_TOP_SPEF_$(end)=$(FLAT_CASE)/probe_top.spef \
                                CHECK_SLICE_SPEF_$(end)=$(FLAT_CASE)/probe_block.spef) \
    $(foreach end,slow_lower fast_lower,CHECK_TOP_SPEF_$(end)=$(FLAT_CASE)/probe_top_lower.spef \
                                        CHECK_SLICE_SPEF_$(end)=$(FLAT_CASE)/probe_block_lower.spef) \
    CHECK_TOP_DEF=$(FLAT_CASE)/probe_top.def CHECK_TOP_LEFS="$(CELL_LEF) $(IO_LEF)" \
    CHECK_EXCHANGE_PORTS=data_out CHECKS_DIR=$(SELFTEST_DIR)/run

# The faulty top is given the slice's insertion at u_slice_0 alone.
# The cases take the platform's wire values unscaled, so that their figures
# do not move with a level's fitted estimates.
cts_case_arguments = CHECKS_DIR=$(SELFTEST_DIR)/run \
    $(foreach level,nagara_slice nagara_top,CHECK_CTS_RC_$(level)=$(RC_FILE) CHECK_CTS_SCALE_$(level)=1) \
    CHECK_CTS_LEFS_nagara_slice="$(TECH_LEF) $(CELL_LEF)" \
    CHECK_CTS_LEFS_nagara_top="$(TECH_LEF) $(CELL_LEF) $(CTS_CASE)/probe_slice.lef" \
    CHECK_CTS_LIBS_nagara_slice=$(CELL_LIB_SLOW) CHECK_CTS_LIBS_nagara_top="$(CELL_LIB_SLOW) $(CTS_CASE)/probe_slice_slow.lib" \
    $(foreach level,nagara_slice nagara_top,CHECK_CTS_SDC_$(level)_func=$(CTS_CASE)/probe.sdc \
                                            CHECK_CTS_SDC_$(level)_shift=$(CTS_CASE)/probe_shift.sdc)
cts_case_top = CHECK_CTS_BLOCKS="u_slice_0 u_slice_1" CHECK_CTS_DATABASE_nagara_top=$(CTS_CASE)/probe_top.def
cts_case_kept = $(cts_case_top) CHECK_CTS_DATABASE_nagara_slice=$(CTS_CASE)/probe_slice.def

checks-selftest:
	$(PYTHON) $(CHECK_CASES)/flat_timing/make_cases.py $(FLAT_CASE)
	$(PYTHON) $(CHECK_CASES)/tm2_spacing/make_cases.py $(SELFTEST_DIR)/tm2_case
	$(call expect_failure,flat_timing,$(CHECK_CASES)/flat_timing/expected_timing.txt,\
	    check-flat-timing $(flat_case_arguments) CHECK_SDC_func=$(FLAT_CASE)/probe_top.sdc CHECK_FLAT_MODES=func)
	$(call expect_failure,flat_timing_mixed,$(CHECK_CASES)/flat_timing/expected_mixed.txt,\
	    check-flat-timing $(flat_case_arguments) CHECK_SDC_func=$(FLAT_CASE)/probe_top_hold.sdc CHECK_FLAT_MODES=func \
	    CHECK_FLAT_READINGS="fast fast_lower fast_mixed")
	$(call expect_failure,flat_timing_sets,$(CHECK_CASES)/flat_timing/expected_sets.txt,\
	    check-flat-timing $(flat_case_arguments) CHECK_SDC_func=$(FLAT_CASE)/probe_top_hold.sdc CHECK_FLAT_MODES=func \
	    CHECK_FLAT_READINGS=fast_mixed CHECK_TOP_SPEF_fast_lower=$(FLAT_CASE)/probe_top_copy.spef \
	    CHECK_SLICE_SPEF_fast_lower=$(FLAT_CASE)/probe_block_copy.spef)
	$(call expect_failure,clock_tree,$(CHECK_CASES)/flat_timing/expected_clock.txt,\
	    check-clock-tree $(flat_case_arguments) CHECK_SDC_func=$(FLAT_CASE)/probe_top.sdc)
	$(call expect_failure,clock_slew,$(CHECK_CASES)/flat_timing/expected_slew.txt,\
	    check-clock-slew $(flat_case_arguments) CHECK_SDC_func=$(FLAT_CASE)/probe_top_slew.sdc \
	    CHECK_SLEW_MODES=func)
	$(call expect_failure,utilization,$(CHECK_CASES)/slice_utilization/expected.txt,\
	    check-utilization CHECK_SLICE_DEF=$(CHECK_CASES)/slice_utilization/slice_bad.def \
	    CHECK_TOP_DEF=$(CHECK_CASES)/slice_utilization/chip_bad.def \
	    CHECK_UTILIZATION_LEFS=$(CHECK_CASES)/slice_utilization/cells.lef)
	$(call expect_failure,utilization_low,$(CHECK_CASES)/slice_utilization/expected_low.txt,\
	    check-utilization CHECK_SLICE_DEF=$(CHECK_CASES)/slice_utilization/slice_low.def \
	    CHECK_TOP_DEF=$(CHECK_CASES)/slice_utilization/chip_bad.def \
	    CHECK_UTILIZATION_LEFS=$(CHECK_CASES)/slice_utilization/cells.lef)
	$(call expect_failure,exchange_latency,$(CHECK_CASES)/exchange_latency/expected.txt,\
	    check-exchange-latency CHECK_LATENCY_REPLACE=$(CHECK_CASES)/exchange_latency/edge_ram.sv \
	    CHECKS_DIR=$(SELFTEST_DIR)/run)
	$(call expect_failure,tm2_spacing_gds,$(CHECK_CASES)/tm2_spacing/expected.txt,\
	    check-tm2-spacing CHECK_TM2_SOURCE="--gds $(SELFTEST_DIR)/tm2_case/tm2_bad.gds")
	$(call expect_failure,tm2_spacing_def,$(CHECK_CASES)/tm2_spacing/expected.txt,\
	    check-tm2-spacing CHECK_TM2_SOURCE="--def $(SELFTEST_DIR)/tm2_case/tm2_bad.def")
	$(call expect_failure,scan_shift,$(CHECK_CASES)/scan_shift/expected.txt,\
	    check-scan-shift-case)
	$(call expect_failure,four_state,$(CHECK_CASES)/four_state/expected.txt,\
	    check-four-state CHECK_FOUR_STATE_FILES="$(FOUR_STATE_CASE_FILES)" \
	    CHECK_FOUR_STATE_DEFINES=-DCHECK_PORTS_ONLY CHECKS_DIR=$(SELFTEST_DIR)/run)
	mkdir -p $(SELFTEST_DIR)/expiry_case
	perl -0pe 's/EXPIRY_BASE - latency;/EXPIRY_BASE + 2\x27d2 - latency;/ or die "expiry limit not found\n"' \
	    rtl/top/ring_sequencer.sv > $(SELFTEST_DIR)/expiry_case/ring_sequencer.sv
	$(call expect_failure,expiry_sweep,$(CHECK_CASES)/expiry_sweep/expected.txt,\
	    check-expiry-sweep CHECK_SWEEP_REPLACE=$(SELFTEST_DIR)/expiry_case/ring_sequencer.sv CHECKS_DIR=$(SELFTEST_DIR)/run)
	$(call expect_failure,scan_enable,$(CHECK_CASES)/scan_enable/expected.txt,\
	    check-scan-enable CHECK_SCAN_ENABLE_OPTIONS=+scan_en_low CHECKS_DIR=$(SELFTEST_DIR)/run)
	$(call expect_failure,ir_split,$(CHECK_CASES)/ir_split/expected.txt,\
	    check-ir-split CHECK_TOP_REPORT=$(CHECK_CASES)/ir_split/top_report.json \
	    CHECK_SLICE_REPORT=$(CHECK_CASES)/ir_split/slice_report.json)
	$(PYTHON) $(CHECK_CASES)/spare_cells/make_cases.py $(SPARE_CASE)
	$(call expect_failure,spare_cells,$(CHECK_CASES)/spare_cells/expected.txt,\
	    check-spares CHECK_SLICE_DEF=$(SPARE_CASE)/probe_slice.def CHECK_TOP_DEF=$(SPARE_CASE)/probe_top.def \
	    CHECK_SPARE_SLICE_LEFS="$(TECH_LEF) $(CELL_LEF)" CHECK_SPARE_TOP_LEFS="$(TECH_LEF) $(CELL_LEF) $(IO_LEF)")
	$(call expect_failure,spare_cells_changed,$(CHECK_CASES)/spare_cells/expected_changed.txt,\
	    check-spares CHECK_SLICE_DEF=$(SPARE_CASE)/probe_slice.def CHECK_TOP_DEF=$(SPARE_CASE)/probe_top.def \
	    CHECK_SPARE_SLICE_LEFS="$(TECH_LEF) $(CELL_LEF)" CHECK_SPARE_TOP_LEFS="$(TECH_LEF) $(CELL_LEF) $(IO_LEF)" \
	    CHECK_SPARE_SLICE_USED="spare_00_mux2 spare_01_mux2" CHECK_SPARE_SLICE_FLAGS=--changed)
	$(PYTHON) $(CHECK_CASES)/frozen_floorplan/make_cases.py $(FROZEN_CASE)
	$(PYTHON) scripts/checks/frozen_floorplan.py --write $(FROZEN_CASE)/frozen.json --source "the self-test case" \
	    --slice-def $(FROZEN_CASE)/probe_slice.def --top-def $(FROZEN_CASE)/probe_top.def \
	    $(addprefix --lef ,$(CHECK_FROZEN_LEFS))
	$(CHECKS_MAKE) check-frozen-floorplan CHECK_FROZEN_TABLE=$(FROZEN_CASE)/frozen.json \
	    CHECK_SLICE_DEF=$(FROZEN_CASE)/probe_slice.def CHECK_TOP_DEF=$(FROZEN_CASE)/probe_top.def
	$(call expect_failure,frozen_floorplan,$(CHECK_CASES)/frozen_floorplan/expected.txt,\
	    check-frozen-floorplan CHECK_FROZEN_TABLE=$(FROZEN_CASE)/frozen.json \
	    CHECK_SLICE_DEF=$(FROZEN_CASE)/probe_slice_bad.def CHECK_TOP_DEF=$(FROZEN_CASE)/probe_top_bad.def)
	$(PYTHON) $(CHECK_CASES)/clock_tree_cts/make_cases.py $(CTS_CASE)
	$(CHECKS_MAKE) check-clock-tree-cts $(cts_case_arguments) $(cts_case_kept)
	$(call expect_failure,clock_tree_cts,$(CHECK_CASES)/clock_tree_cts/expected.txt,\
	    check-clock-tree-cts $(cts_case_arguments) CHECK_CTS_BLOCKS=u_slice_0 \
	    CHECK_CTS_DATABASE_nagara_slice=$(CTS_CASE)/probe_slice_bad.def \
	    CHECK_CTS_DATABASE_nagara_top=$(CTS_CASE)/probe_top_bad.def)
	$(call expect_failure,clock_tree_cts_unset,$(CHECK_CASES)/clock_tree_cts/expected_unset.txt,\
	    check-clock-tree-cts $(cts_case_arguments) $(cts_case_kept) CHECK_CTS_FANOUT_LIMIT=)
	$(call expect_failure,clock_tree_cts_missing,$(CHECK_CASES)/clock_tree_cts/expected_missing.txt,\
	    check-clock-tree-cts $(cts_case_arguments) $(cts_case_top) \
	    CHECK_CTS_DATABASE_nagara_slice=$(CHECK_CASES)/clock_tree_cts/probe_slice.odb)
	$(call expect_failure,clock_tree_cts_mux,$(CHECK_CASES)/clock_tree_cts/expected_mux.txt,\
	    check-clock-tree-cts $(cts_case_arguments) CHECK_CTS_BLOCKS="u_slice_0 u_slice_1" \
	    CHECK_CTS_DATABASE_nagara_slice=$(CTS_CASE)/probe_slice.def \
	    CHECK_CTS_DATABASE_nagara_top=$(CTS_CASE)/probe_top_mux.def)
	@! grep -E "^FAIL: clk \((func|shift)\)" $(SELFTEST_DIR)/clock_tree_cts_mux.log \
	    || { echo "selftest clock_tree_cts_mux: clk judged on clk_b's arrival"; exit 1; }
	@echo "checks selftest: every check failed its bad input"

# The scan case has two chains, one through a block, on a netlist of its own.
check-scan-shift-case:
	$(scan_shift) --top probe_chip --netlist $(CHECK_CASES)/scan_shift/probe_chip.v \
	    --chain "scan_in[0]:scan_out[0]" --chain "scan_in[1]:scan_out[1]" --clock clk --unscanned "guard_*" \
	    --build $(SELFTEST_DIR)/run/scan_shift

.PHONY: checks checks-selftest check-scan-shift-case check-clock-tree-cts frozen-floorplan-table $(CHECK_TARGETS)
