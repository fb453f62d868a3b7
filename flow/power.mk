# ==============================================================================
# power.mk : chip power of the workload and the pad tables
# ==============================================================================

POWER_DIR     = $(BUILD)/power
POWER_CORNERS = typ slow fast

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------
# The last sign-off run of each level simulated the workload on its final
# netlist. The top's file covers the top's cells, the slice's file one slice,
# which stands for all four.
POWER_TOP_ACTIVITY   = $(BUILD)/signoff/$(CHECK_TOP_SIGNOFF)/activity/activity.tcl
POWER_BLOCK_ACTIVITY = $(BUILD)/signoff/$(CHECK_SLICE_LEVEL)/activity/activity.tcl
POWER_RUN_LOGS       = $(BUILD)/signoff/$(CHECK_TOP_SIGNOFF)/activity/run.log \
                       $(BUILD)/signoff/$(CHECK_SLICE_LEVEL)/activity/run.log

# Clock patterns and the domain each counts for. The AFE clocks are cclk
# gated in the slices, and count as a domain of their own with their gates.
POWER_DOMAINS = cclk cclk bclk bclk rclk rclk ro_clk rclk spi_sck spi_sck spi_csn spi_csn afe_clk_* afe_clk

# Cells that gate a clock
POWER_CLOCK_GATES = sg13g2_*lgcp*

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# Each corner is run twice, in sessions of their own: with the pads' full
# Liberty, and with a copy reduced to their core supply. Like the checks, the
# run names no layout file as a prerequisite, so that it never rebuilds one.
power_io_lib         = $(filter $(IO_LIB_DIR)/%,$(CHECK_LIBS_$(1)))
power_libs_full      = $(CHECK_LIBS_$(1))
power_libs_core_side = $(filter-out $(call power_io_lib,$(1)),$(CHECK_LIBS_$(1))) $(POWER_DIR)/lib/io_core_side_$(1).lib

# $(call power_session,CORNER,PART) writes the power of one corner to
# $(POWER_DIR)/CORNER/PART.
define power_session
	rm -rf $(POWER_DIR)/$(1)/$(2) && mkdir -p $(POWER_DIR)/$(1)/$(2) && \
	$(PYTHON) scripts/checks/unwired_nets.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	    --output $(POWER_DIR)/$(1)/$(2)/unwired_nets.txt > /dev/null && \
	FLAT_CORNER=$(1) FLAT_MODE=func FLAT_CHECK=power FLAT_TOP="$(CHECK_FLAT_TOP)" \
	FLAT_LIBS="$(call power_libs_$(2),$(1))" FLAT_NETLISTS="$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)" \
	FLAT_SDC="$(CHECK_SDC_func)" FLAT_TOP_SPEF="$(CHECK_TOP_SPEF_$(1))" \
	FLAT_BLOCKS="$(CHECK_FLAT_BLOCKS)" FLAT_BLOCK_SPEF="$(CHECK_SLICE_SPEF_$(1))" \
	FLAT_UNWIRED=$(POWER_DIR)/$(1)/$(2)/unwired_nets.txt FLAT_REPORTS=$(POWER_DIR)/$(1)/$(2) \
	POWER_TOP_ACTIVITY=$(POWER_TOP_ACTIVITY) POWER_BLOCK_ACTIVITY=$(POWER_BLOCK_ACTIVITY) \
	POWER_DOMAINS="$(POWER_DOMAINS)" POWER_GATING_DOMAIN=afe_clk POWER_CLOCK_GATES="$(POWER_CLOCK_GATES)" \
	POWER_PADS="sg13g2_IOPad*" POWER_ANALOG_PADS=sg13g2_IOPadAnalog POWER_MIN_ANNOTATED=95 \
	$(ROUTER_RUN) scripts/power/power_report.tcl > $(POWER_DIR)/$(1)/$(2).log 2>&1 || \
	    { tail -20 $(POWER_DIR)/$(1)/$(2).log; exit 1; }; \
	grep -E "^(pins|connected|hit input|clock|PASS)" $(POWER_DIR)/$(1)/$(2).log
endef

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
power_corner = $(1):$(POWER_DIR)/$(1)/full:$(POWER_DIR)/$(1)/core_side:$(POWER_DIR)/lib/voltages_$(1).json

power:
	mkdir -p $(POWER_DIR)/lib
	$(foreach corner,$(POWER_CORNERS),\
	    $(PYTHON) scripts/power/core_side_lib.py --liberty $(call power_io_lib,$(corner)) \
	        --io-supply iovdd --core-supply vdd --output $(POWER_DIR)/lib/io_core_side_$(corner).lib \
	        --voltages $(POWER_DIR)/lib/voltages_$(corner).json;)
	$(foreach corner,$(POWER_CORNERS),$(foreach part,full core_side,\
	    $(call power_session,$(corner),$(part));))
	$(PYTHON) scripts/power/power_table.py $(foreach corner,$(POWER_CORNERS),--corner $(call power_corner,$(corner))) \
	    $(addprefix --run-log ,$(POWER_RUN_LOGS)) --top-netlist $(CHECK_TOP_NETLIST) \
	    --block-netlist $(CHECK_SLICE_NETLIST) --block-module $(CHECK_SLICE_LEVEL) $(addprefix --block ,$(CHECK_FLAT_BLOCKS)) \
	    $(addprefix --liberty ,$(CHECK_LIBS_typ)) --json $(POWER_DIR)/power.json --rst $(POWER_DIR)/power.rst

# ------------------------------------------------------------------------------
# Register banks
# ------------------------------------------------------------------------------
# Every register bank of the RTL of both levels, its load condition and the
# share of its clock's edges at which it loads in the workload case. The RTL,
# bench and case come from the work tree, or from git at POWER_BANKS_COMMIT.
# The slice's banks come from its own RTL and are counted in each of the four
# slices of the chip.
POWER_YOSYS        ?= yosys
POWER_BANKS_COMMIT ?=
POWER_BANKS_DIR     = $(POWER_DIR)/banks
POWER_BANKS_SOURCE  = $(if $(POWER_BANKS_COMMIT),$(POWER_BANKS_DIR)/source,.)
POWER_BANKS_GIT     = rtl designs design.json tb tests views
POWER_BANKS_TEST    = workload
POWER_BANKS_BOXES   = rtl/top/nagara_afe.sv
POWER_BANKS_BENCH   = tb/nagara_tb_pkg.sv tb/nagara_tb.sv views/afe/nagara_afe_model.sv
POWER_BANKS_LIBS    = $(filter-out views/%,$(CHECK_LIBS_typ))
POWER_BANKS_MODELS  = scripts/power/bank_models.sv $(addprefix $(KIT)/sg13g2_sram/verilog/,\
                      $(addsuffix .v,$(CHECK_MACROS)) RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# $(call banks_netlist,TOP,DESIGN) flattens one level's RTL into $(POWER_BANKS_DIR)/TOP.
define banks_netlist
	mkdir -p $(POWER_BANKS_DIR)/$(1)
	BANKS_OUTPUT=$(POWER_BANKS_DIR)/$(1) BANKS_ROOT=$(POWER_BANKS_SOURCE) BANKS_DESIGN=$(2) \
	BANKS_LIBS="$(POWER_BANKS_LIBS)" BANKS_BOXES="$(POWER_BANKS_BOXES)" \
	$(POWER_YOSYS) -q -l $(POWER_BANKS_DIR)/$(1)/yosys.log -c scripts/power/register_banks.tcl > /dev/null
	grep -q "^module $(1)(" $(POWER_BANKS_DIR)/$(1)/flat.v
endef

power-banks:
	rm -rf $(POWER_BANKS_DIR)
	mkdir -p $(POWER_BANKS_DIR)
	$(if $(POWER_BANKS_COMMIT),mkdir -p $(POWER_BANKS_SOURCE) && \
	    git archive $(POWER_BANKS_COMMIT) $(POWER_BANKS_GIT) | tar -x -C $(POWER_BANKS_SOURCE))
	$(call banks_netlist,nagara_top,design.json)
	$(call banks_netlist,nagara_slice,designs/nagara_slice.json)
	$(PYTHON) scripts/power/register_banks.py census --top nagara_top --block-module nagara_slice \
	    --netlist $(POWER_BANKS_DIR)/nagara_top/flat.json --verilog $(POWER_BANKS_DIR)/nagara_top/flat.v \
	    --block-netlist $(POWER_BANKS_DIR)/nagara_slice/flat.json $(addprefix --block ,$(CHECK_FLAT_BLOCKS)) \
	    --clock-gates "$(POWER_CLOCK_GATES)" --banks $(POWER_BANKS_DIR)/census.json --counted $(POWER_BANKS_DIR)/counted.v
	$(call bank_census_run,nagara_tb,$(addprefix $(POWER_BANKS_SOURCE)/,$(POWER_BANKS_BENCH)) \
	    $(POWER_BANKS_DIR)/counted.v $(POWER_BANKS_MODELS),+test=$(POWER_BANKS_TEST) \
	    +cases=$(POWER_BANKS_SOURCE)/tests/cases +bank_census=$(POWER_BANKS_DIR)/counts.txt,$(POWER_BANKS_DIR)/bench.log)
	grep -q "^BENCH PASS" $(POWER_BANKS_DIR)/bench.log || { tail -5 $(POWER_BANKS_DIR)/bench.log; exit 1; }
	$(PYTHON) scripts/power/register_banks.py table --banks $(POWER_BANKS_DIR)/census.json \
	    --counts $(POWER_BANKS_DIR)/counts.txt --rules scripts/power/bank_rules.txt \
	    --json $(POWER_BANKS_DIR)/banks.json --text $(POWER_BANKS_DIR)/banks.txt

.PHONY: power-banks

# ------------------------------------------------------------------------------
# Measurement document
# ------------------------------------------------------------------------------
# Power by kind and unit, clock gate rates and register banks of one build,
# from the power run and the bank census, into a document that is committed.
POWER_MEASUREMENT_BUILD ?= the layout and sign-off runs built from commit $(shell git rev-parse --short HEAD)
POWER_MEASUREMENT_RTL   ?= commit $(or $(POWER_BANKS_COMMIT),$(shell git rev-parse --short HEAD))

power-measurement:
	$(PYTHON) scripts/power/power_measurement.py --power $(POWER_DIR)/power.json \
	    --banks $(POWER_BANKS_DIR)/banks.json --rules scripts/power/bank_rules.txt \
	    --build "$(POWER_MEASUREMENT_BUILD)" --rtl "$(POWER_MEASUREMENT_RTL)" --output doc/power_measurement.rst

# The register behind a gate must be timed at the gate's rate, and a gate
# whose output has no workload activity must stop the run.
power-gates-selftest:
	mkdir -p $(POWER_DIR)/selftest
	GATE_SELFTEST_LIB=$(CELL_LIB_TYP) GATE_SELFTEST_CASE=good $(ROUTER_RUN) scripts/power/gate_selftest.tcl \
	    > $(POWER_DIR)/selftest/gates_good.log 2>&1 || { tail -5 $(POWER_DIR)/selftest/gates_good.log; exit 1; }
	grep -q "^PASS" $(POWER_DIR)/selftest/gates_good.log
	! GATE_SELFTEST_LIB=$(CELL_LIB_TYP) GATE_SELFTEST_CASE=bad $(ROUTER_RUN) scripts/power/gate_selftest.tcl \
	    > $(POWER_DIR)/selftest/gates_bad.log 2>&1
	grep -q "^FAIL: clock gate u_gate: no workload activity" $(POWER_DIR)/selftest/gates_bad.log
	@echo "gate selftest: the gated register takes the gate's rate, and a gate without activity stops the run"

.PHONY: power-measurement power-gates-selftest

# ------------------------------------------------------------------------------
# Pad tables
# ------------------------------------------------------------------------------
# The pad order and positions come from the final DEF and the supply currents
# from the power run, into a document that is committed.
PAD_TABLE = $(PYTHON) scripts/pad_table.py --lef $(IO_LEF)

# The tables name the commit of the layout that they were read from.
PAD_TABLE_SOURCE ?= the layout built from commit $(shell git rev-parse --short HEAD)

pad-table:
	$(PAD_TABLE) --def $(CHECK_TOP_DEF) --power $(POWER_DIR)/power.json --source "$(PAD_TABLE_SOURCE)" \
	    --sealed $(BUILD)/nagara_top/chip/sealed_die.txt --output doc/pads.rst

# The script must refuse a DEF that it cannot read whole, and name the fault.
PAD_TABLE_CASE = tests/cases/pad_table_bad

pad-table-selftest:
	mkdir -p $(POWER_DIR)/selftest
	! $(PAD_TABLE) --def $(PAD_TABLE_CASE)/chip_bad.def --power $(PAD_TABLE_CASE)/power.json --source "a bad case" \
	    --output $(POWER_DIR)/selftest/pads.rst > $(POWER_DIR)/selftest/pad_table.log 2>&1
	while read -r fault; do \
	    grep -qF -- "$$fault" $(POWER_DIR)/selftest/pad_table.log || { echo "not reported: $$fault"; exit 1; }; \
	done < $(PAD_TABLE_CASE)/expected.txt
	@echo "pad table selftest: the bad DEF was refused"

.PHONY: power pad-table pad-table-selftest
