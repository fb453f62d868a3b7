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
POWER_TOP_ACTIVITY   = $(BUILD)/signoff/nagara_top/activity/activity.tcl
POWER_BLOCK_ACTIVITY = $(BUILD)/signoff/nagara_slice/activity/activity.tcl
POWER_RUN_LOGS       = $(BUILD)/signoff/nagara_top/activity/run.log $(BUILD)/signoff/nagara_slice/activity/run.log

# Clock patterns and the domain each counts for. The AFE clocks are cclk
# gated in the slices, and count as a domain of their own with their gates.
POWER_DOMAINS = cclk cclk bclk bclk rclk rclk ro_clk rclk spi_sck spi_sck spi_csn spi_csn afe_clk_* afe_clk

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
	POWER_DOMAINS="$(POWER_DOMAINS)" POWER_GATING_DOMAIN=afe_clk POWER_CLOCK_GATES="sg13g2_*lgcp*" \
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
	    $(addprefix --run-log ,$(POWER_RUN_LOGS)) --json $(POWER_DIR)/power.json --rst $(POWER_DIR)/power.rst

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
	    --output doc/pads.rst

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
