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

# Every level extracts again in its finish stage when the rules move.
$(foreach level,nagara_slice nagara_top nagara_slice_long nagara_top_long,$(BUILD)/$(level)/6_final.odb): $(RCX_RULES)

# The top's route stage repairs hold on extracted wires with both ends of
# the fill's range at each corner, the upper end late and the lower end early.
RCX_RULES_SLOW_UPPER := $(RCX_DIR)/fill_rcx_max.rules
RCX_RULES_SLOW_LOWER := $(RCX_DIR)/kit_rcx_max.rules
RCX_RULES_FAST_UPPER := $(RCX_DIR)/fill_rcx_min.rules
RCX_RULES_FAST_LOWER := $(RCX_DIR)/kit_rcx_min.rules
RCX_ROUTE_RULES      := $(RCX_RULES_SLOW_UPPER) $(RCX_RULES_SLOW_LOWER) $(RCX_RULES_FAST_UPPER) $(RCX_RULES_FAST_LOWER)

# The top's path correlation reads the end where each corner binds alone.
RCX_RULES_SLOW := $(RCX_RULES_SLOW_UPPER)
RCX_RULES_FAST := $(RCX_RULES_FAST_LOWER)

$(BUILD)/nagara_top/5_route.odb: $(RCX_ROUTE_RULES)

rcx-rules: $(RCX_CORNER_RULES)

# ------------------------------------------------------------------------------
# Sign-off extraction
# ------------------------------------------------------------------------------
# The upper end of the fill's range reads the project's rules. The lower end
# reads the kit's own, which sign-off scales in the SPEF's capacitance unit.
# The chip's run is DRC alone and extracts nothing.
RCX_SIGNOFF_RUNS ?= $(filter-out %/nagara_chip,$(wildcard $(BUILD)/signoff/nagara_*))
RCX_CORNERS       = --rules slow_1p08V_125C=$(RCX_DIR)/fill_rcx_max.rules \
                    --rules typ_1p20V_25C=$(RCX_DIR)/fill_rcx_nom.rules \
                    --rules fast_1p32V_m40C=$(RCX_DIR)/fill_rcx_min.rules \
                    --kit-rules $(KIT_RCX_RULES) \
                    --kit slow_1p08V_125C_rcmax=$(RCX_SCALE_max) \
                    --kit fast_1p32V_m40C_rcmin=$(RCX_SCALE_min)
signoff_rcx       = $(PYTHON) scripts/checks/signoff_rcx.py $(RCX_CORNERS)

check-signoff-rcx: $(RCX_CORNER_RULES)
	$(signoff_rcx) $(or $(RCX_SIGNOFF_RUNS),$(BUILD)/signoff/none)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each bad input must be refused: rules without a layer's reference table, a
# table cut short, a sign-off run that extracts the upper end with the kit's
# own rules, one that left no script, one whose lower end reads the fill
# rules, one without a lower corner and one whose lower end is not scaled.
# The good run extracts the lower end once and rescales it, as sign-off does.
RCX_SELFTEST := $(BUILD)/rcx/selftest
RCX_GOOD     := $(RCX_SELFTEST)/fill/parasitics

rcx_script = echo 'set ::so::rules "$(abspath $(1))"' > $(2)
rcx_spef   = printf '*SPEF "ieee 1481-1999"\n*DESIGN "probe"\n*C_UNIT %s PF\n*D_NET probe 0.5\n' $(1) > $(2)

rcx-selftest: $(RCX_CORNER_RULES)
	rm -rf $(RCX_SELFTEST)
	mkdir -p $(RCX_SELFTEST)/kit/parasitics $(RCX_GOOD) $(RCX_SELFTEST)/empty
	sed 's/^Metal 3 OVER 2 UNDER 4$$/Metal 3 OVER 2 UNDER 9/' $(KIT_RCX_RULES) > $(RCX_SELFTEST)/no_reference.rules
	! $(PYTHON) scripts/fill_rcx.py $(RCX_SELFTEST)/no_reference.rules --output $(RCX_SELFTEST)/out.rules
	sed '80d' $(KIT_RCX_RULES) > $(RCX_SELFTEST)/short_table.rules
	! $(PYTHON) scripts/fill_rcx.py $(RCX_SELFTEST)/short_table.rules --output $(RCX_SELFTEST)/out.rules

	$(call rcx_script,$(RCX_DIR)/fill_rcx_max.rules,$(RCX_GOOD)/slow_1p08V_125C.tcl)
	$(call rcx_script,$(RCX_DIR)/fill_rcx_nom.rules,$(RCX_GOOD)/typ_1p20V_25C.tcl)
	$(call rcx_script,$(RCX_DIR)/fill_rcx_min.rules,$(RCX_GOOD)/fast_1p32V_m40C.tcl)
	$(call rcx_script,$(KIT_RCX_RULES),$(RCX_GOOD)/slow_1p08V_125C_rcmax.tcl)
	$(call rcx_spef,$(RCX_SCALE_max),$(RCX_GOOD)/slow_1p08V_125C_rcmax.spef)
	$(call rcx_spef,$(RCX_SCALE_min),$(RCX_GOOD)/fast_1p32V_m40C_rcmin.spef)
	$(signoff_rcx) $(RCX_SELFTEST)/fill

	cp $(RCX_GOOD)/*_rc* $(RCX_SELFTEST)/kit/parasitics
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    $(call rcx_script,$(KIT_RCX_RULES),$(RCX_SELFTEST)/kit/parasitics/$$corner.tcl); done
	! $(signoff_rcx) $(RCX_SELFTEST)/kit
	! $(signoff_rcx) $(RCX_SELFTEST)/empty
	! $(signoff_rcx) $(RCX_SELFTEST)/fill $(RCX_SELFTEST)/kit

	cp -r $(RCX_SELFTEST)/fill $(RCX_SELFTEST)/lower_fill
	$(call rcx_script,$(RCX_DIR)/fill_rcx_max.rules,$(RCX_SELFTEST)/lower_fill/parasitics/slow_1p08V_125C_rcmax.tcl)
	! $(signoff_rcx) $(RCX_SELFTEST)/lower_fill > $(RCX_SELFTEST)/lower_fill.log
	grep -q 'slow_1p08V_125C_rcmax.tcl: extracts with .*fill_rcx_max.rules, not the kit' $(RCX_SELFTEST)/lower_fill.log

	cp -r $(RCX_SELFTEST)/fill $(RCX_SELFTEST)/lower_missing
	rm $(RCX_SELFTEST)/lower_missing/parasitics/fast_1p32V_m40C_rcmin.spef
	! $(signoff_rcx) $(RCX_SELFTEST)/lower_missing > $(RCX_SELFTEST)/lower_missing.log
	grep -q 'fast_1p32V_m40C_rcmin.spef: missing' $(RCX_SELFTEST)/lower_missing.log

	cp -r $(RCX_SELFTEST)/fill $(RCX_SELFTEST)/lower_unscaled
	$(call rcx_spef,1.0,$(RCX_SELFTEST)/lower_unscaled/parasitics/fast_1p32V_m40C_rcmin.spef)
	! $(signoff_rcx) $(RCX_SELFTEST)/lower_unscaled > $(RCX_SELFTEST)/lower_unscaled.log
	grep -q 'fast_1p32V_m40C_rcmin.spef: capacitance unit 1 PF' $(RCX_SELFTEST)/lower_unscaled.log
	@echo "rcx-selftest: every bad input refused"

.PHONY: rcx-rules check-signoff-rcx rcx-selftest
