# ==============================================================================
# rcx.mk : extraction rules raised for metal fill
# ==============================================================================

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
# The kit's rules with fill taken as ground (Nagara-SRC Fill Parasitics). The
# layout stages extract with the nominal file, as they did with the platform's
# rules, which are a link to the kit's.
KIT_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RCX_DIR       := $(BUILD)/rcx
RCX_RULES     := $(RCX_DIR)/fill_rcx_nom.rules

# Sign-off makes its max and min RC from the kit's rules by scaling their
# capacitance, and takes a project's own rules as given. Each corner file
# carries that scale.
RCX_SCALE_max := 1.12
RCX_SCALE_nom := 1.0
RCX_SCALE_min := 0.88

$(RCX_DIR)/fill_rcx_%.rules: $(KIT_RCX_RULES) scripts/fill_rcx.py
	mkdir -p $(@D)
	$(PYTHON) scripts/fill_rcx.py $< --scale $(RCX_SCALE_$*) --output $@ \
	    $(if $(filter nom,$*),--summary $(RCX_DIR)/fill_rcx_summary.tsv)

# The lower end of the fill's range is the kit's rules alone, at the same
# scales as sign-off's max and min RC.
$(RCX_DIR)/kit_rcx_%.rules: $(KIT_RCX_RULES) scripts/fill_rcx.py
	mkdir -p $(@D)
	$(PYTHON) scripts/fill_rcx.py $< --no-fill --scale $(RCX_SCALE_$*) --output $@

RCX_CORNER_RULES := $(foreach corner,max nom min,$(RCX_DIR)/fill_rcx_$(corner).rules) \
                    $(foreach corner,max min,$(RCX_DIR)/kit_rcx_$(corner).rules)

# Both levels extract again in their finish stage when the rules move.
$(BUILD)/nagara_slice/6_final.odb $(BUILD)/nagara_top/6_final.odb: $(RCX_RULES)

rcx-rules: $(RCX_CORNER_RULES)

# ------------------------------------------------------------------------------
# Sign-off extraction
# ------------------------------------------------------------------------------
RCX_SIGNOFF_RUNS ?= $(wildcard $(BUILD)/signoff/nagara_*)
RCX_CORNERS       = --rules slow_1p08V_125C=$(RCX_DIR)/fill_rcx_max.rules \
                    --rules typ_1p20V_25C=$(RCX_DIR)/fill_rcx_nom.rules \
                    --rules fast_1p32V_m40C=$(RCX_DIR)/fill_rcx_min.rules

check-signoff-rcx: $(RCX_CORNER_RULES)
	$(PYTHON) scripts/checks/signoff_rcx.py $(RCX_CORNERS) $(or $(RCX_SIGNOFF_RUNS),$(BUILD)/signoff/none)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each bad input must be refused: rules without a layer's reference table, a
# table cut short, a sign-off run that extracts with the kit's own rules and
# one that left no script.
RCX_SELFTEST := $(BUILD)/rcx/selftest

rcx-selftest: $(RCX_CORNER_RULES)
	rm -rf $(RCX_SELFTEST)
	mkdir -p $(RCX_SELFTEST)/kit/parasitics $(RCX_SELFTEST)/fill/parasitics $(RCX_SELFTEST)/empty
	sed 's/^Metal 3 OVER 2 UNDER 4$$/Metal 3 OVER 2 UNDER 9/' $(KIT_RCX_RULES) > $(RCX_SELFTEST)/no_reference.rules
	! $(PYTHON) scripts/fill_rcx.py $(RCX_SELFTEST)/no_reference.rules --output $(RCX_SELFTEST)/out.rules
	sed '80d' $(KIT_RCX_RULES) > $(RCX_SELFTEST)/short_table.rules
	! $(PYTHON) scripts/fill_rcx.py $(RCX_SELFTEST)/short_table.rules --output $(RCX_SELFTEST)/out.rules
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    echo 'set ::so::rules "$(KIT_RCX_RULES)"' > $(RCX_SELFTEST)/kit/parasitics/$$corner.tcl; done
	echo 'set ::so::rules "$(abspath $(RCX_DIR))/fill_rcx_max.rules"' > $(RCX_SELFTEST)/fill/parasitics/slow_1p08V_125C.tcl
	echo 'set ::so::rules "$(abspath $(RCX_DIR))/fill_rcx_nom.rules"' > $(RCX_SELFTEST)/fill/parasitics/typ_1p20V_25C.tcl
	echo 'set ::so::rules "$(abspath $(RCX_DIR))/fill_rcx_min.rules"' > $(RCX_SELFTEST)/fill/parasitics/fast_1p32V_m40C.tcl
	! $(PYTHON) scripts/checks/signoff_rcx.py $(RCX_CORNERS) $(RCX_SELFTEST)/kit
	! $(PYTHON) scripts/checks/signoff_rcx.py $(RCX_CORNERS) $(RCX_SELFTEST)/empty
	! $(PYTHON) scripts/checks/signoff_rcx.py $(RCX_CORNERS) $(RCX_SELFTEST)/fill $(RCX_SELFTEST)/kit
	$(PYTHON) scripts/checks/signoff_rcx.py $(RCX_CORNERS) $(RCX_SELFTEST)/fill
	@echo "rcx-selftest: every bad input refused"

.PHONY: rcx-rules check-signoff-rcx rcx-selftest
