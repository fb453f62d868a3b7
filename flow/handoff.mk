# ==============================================================================
# handoff.mk : views of both levels for the integrator
# ==============================================================================

HANDOFF_LEVELS  ?= $(or $(RELEASED_LEVELS),$(LEVELS))
HANDOFF_DIR      = $(BUILD)/handoff
HANDOFF_WORK     = $(BUILD)/handoff_work
HANDOFF_CORNERS := slow_upper typ fast_upper slow_lower fast_lower
HANDOFF_MODES   := func shift
HANDOFF_CASE    := tests/cases/handoff_bad

handoff_check = $(PYTHON) scripts/handoff_check.py

# The Makefile reads this file with the flow, and the views are then made by
# a make of their own that reads this file alone. The final files' rules in
# the Makefile hang on stamps that run on every call, so a make that saw them
# could rebuild a layout on its way to the views.
ifneq ($(firstword $(MAKEFILE_LIST)),flow/handoff.mk)

# ------------------------------------------------------------------------------
# Targets of the flow
# ------------------------------------------------------------------------------
# The Makefile's typical list holds the cells and SRAMs alone, which is all
# that the slice needs. The top adds its black boxes.
nagara_top_LIBS_TYP := views/afe/nagara_afe_typ.lib $(BUILD)/nagara_slice/views/nagara_slice_typ.lib \
                       $(IO_LIB)_typ_1p2V_3p3V_25C.lib
nagara_top_long_LIBS_TYP := views/afe/nagara_afe_typ.lib $(BUILD)/nagara_slice_long/views/nagara_slice_long_typ.lib \
                            $(IO_LIB)_typ_1p2V_3p3V_25C.lib

# Each level's views come from its own signed-off layout.
HANDOFF_SOURCE_nagara_slice := nagara_slice
HANDOFF_SOURCE_nagara_top   := nagara_top

# A level built by a change names its change file and the masks that differ
# from the released GDS, which the manifest lists.
HANDOFF_CHANGED = $(foreach level,$(HANDOFF_LEVELS),$(if $($(HANDOFF_SOURCE_$(level))_CHANGES),$(level)))
handoff_masks   = $(BUILD)/$(HANDOFF_SOURCE_$(1))/reports/mask_layers.txt

# Each corner names the end of the fill's range that it stands for, except
# typical, which is the upper end's nominal. The upper end takes the views
# that the layout reads, and the lower end the slice's views without fill.
handoff_view = $(patsubst %_upper,%,$(1))
handoff_libs = $(strip $(call level_libs_$(call handoff_view,$(2)),$(1)) $(if $(filter typ,$(2)),$($(1)_LIBS_TYP)))

HANDOFF_SETTINGS = BUILD=$(BUILD) PYTHON=$(PYTHON) ROUTER_RUN="$(ROUTER_RUN)" LEVELS="$(HANDOFF_LEVELS)" \
    $(foreach level,$(HANDOFF_LEVELS),HANDOFF_SOURCE_$(level)=$(HANDOFF_SOURCE_$(level))) \
    HANDOFF_CHANGES="$(foreach level,$(HANDOFF_CHANGED),--change $(level)=$($(HANDOFF_SOURCE_$(level))_CHANGES) \
                                                        --masks $(level)=$(call handoff_masks,$(level)))" \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
        HANDOFF_LIBS_$(level)_$(corner)="$(call handoff_libs,$(level),$(corner))"))

# Sign-off has no rule here: a missing report stops the hand-off, and one that
# judged another layout is refused when the manifest is written.
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SOURCE_$(level))-finish) nagara_slice-views \
         $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/signoff/$(HANDOFF_SOURCE_$(level))/report.json)
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	$(MAKE) --no-print-directory -f flow/handoff.mk $(HANDOFF_SETTINGS) handoff-files

# The checker must fail on a hand-off with a missing, an empty and an unlisted
# file, a corner at one end of the fill's range only, two ends that are one
# file and a stale manifest, and name each.
handoff-selftest:
	mkdir -p $(HANDOFF_WORK)
	! $(handoff_check) --dir $(HANDOFF_CASE)/handoff --expected $(HANDOFF_CASE)/files.txt \
	    > $(HANDOFF_WORK)/selftest.log 2>&1
	while read -r fault; do \
	    grep -qF -- "$$fault" $(HANDOFF_WORK)/selftest.log || { echo "not detected: $$fault"; exit 1; }; \
	done < $(HANDOFF_CASE)/expected.txt
	@echo "hand-off check selftest: every planted fault detected"
	$(MAKE) --no-print-directory handoff-change-selftest

# The manifest of a level built by a change must name the change and list its
# masks, and must refuse a missing, short, empty or stale mask list, a mask
# with no differing shape or listed twice, and a change file without its
# banner.
HANDOFF_CHANGE_CASE = $(HANDOFF_WORK)/change_case
handoff_change_manifest = $(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_CHANGE_CASE)/handoff \
    --files $(HANDOFF_CHANGE_CASE)/files.txt --build $(HANDOFF_CHANGE_CASE)/build \
    --report probe=$(HANDOFF_CHANGE_CASE)/report.json --source probe=probe_change \
    --judged gds/probe.gds=probe_change/final.gds --output $(HANDOFF_CHANGE_CASE)/handoff/MANIFEST.rst

# $(call handoff_change_refused,CHANGE,MASKS,MESSAGE)
define handoff_change_refused
	! $(handoff_change_manifest) --change probe=$(HANDOFF_CHANGE_CASE)/$(1) --masks probe=$(HANDOFF_CHANGE_CASE)/$(2) \
	    > $(HANDOFF_CHANGE_CASE)/refused.log 2>&1
	grep -qF -- "$(3)" $(HANDOFF_CHANGE_CASE)/refused.log || { echo "not refused: $(2), $(3)"; exit 1; }
endef

handoff-change-selftest:
	rm -rf $(HANDOFF_CHANGE_CASE)
	$(PYTHON) scripts/handoff_change_case.py $(HANDOFF_CHANGE_CASE)
	$(handoff_change_manifest) --change probe=$(HANDOFF_CHANGE_CASE)/probe_change.eco \
	    --masks probe=$(HANDOFF_CHANGE_CASE)/masks.txt
	grep -q "^probe  .*probe_change.eco  probe input to a tie, in Metal2  [0-9a-f]\{16\}$$" \
	    $(HANDOFF_CHANGE_CASE)/handoff/MANIFEST.rst
	grep -q "^probe  Metal2 *drawing *4$$" $(HANDOFF_CHANGE_CASE)/handoff/MANIFEST.rst
	$(call handoff_change_refused,probe_change.eco,missing.txt,no mask list)
	$(call handoff_change_refused,probe_change.eco,masks_short.txt,line 1: expected LAYER DATATYPE SHAPES)
	$(call handoff_change_refused,probe_change.eco,masks_none.txt,listed with no differing shape)
	$(call handoff_change_refused,probe_change.eco,masks_twice.txt,line 2: Metal2 drawing is listed twice)
	$(call handoff_change_refused,probe_change.eco,masks_empty.txt,lists no changed mask)
	$(call handoff_change_refused,probe_change.eco,masks_stale.txt,which it must describe)
	$(call handoff_change_refused,unnamed.eco,masks.txt,no banner line)
	@echo "hand-off change selftest: the change is listed and every bad mask list refused"

.PHONY: handoff handoff-views handoff-selftest handoff-change-selftest

else

# ------------------------------------------------------------------------------
# Views, in a make of their own
# ------------------------------------------------------------------------------
SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Every view here is written by the router, at the layout's thread count.
ifndef LAYOUT_THREADS
$(error LAYOUT_THREADS is not set)
endif

# Sign-off's corner for each hand-off corner
EXTRACTION_slow_upper := slow_1p08V_125C
EXTRACTION_typ        := typ_1p20V_25C
EXTRACTION_fast_upper := fast_1p32V_m40C
EXTRACTION_slow_lower := slow_1p08V_125C_rcmax
EXTRACTION_fast_lower := fast_1p32V_m40C_rcmin

handoff_spef = $(BUILD)/signoff/$(HANDOFF_SOURCE_$(1))/parasitics/$(EXTRACTION_$(2)).spef

# Hand-off files, relative to the hand-off folder
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
    gds/$(level).gds lef/$(level).lef verilog/$(level).v verilog/$(level)_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib spef/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/$(level)_$(mode)_$(corner).sdc))) \
    clock_latency.rst

HANDOFF_LATENCIES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/latency/$(level)_$(mode)_$(corner).tsv)))

HANDOFF_REPORTS := $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(BUILD)/signoff/$(HANDOFF_SOURCE_$(level))/report.json \
                                              --source $(level)=$(HANDOFF_SOURCE_$(level)))
HANDOFF_JUDGED  := $(foreach level,$(HANDOFF_LEVELS),--judged gds/$(level).gds=$(HANDOFF_SOURCE_$(level))/final.gds)
HANDOFF_CHIP    ?= nagara_top
HANDOFF_REMARKS := --remark "gds/$(HANDOFF_CHIP).gds=Layout of the chip, merged with the slices, pads and SRAMs, front ends empty"
HANDOFF_NAMED   := $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(EXTRACTION_$(corner)))

handoff-files: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	printf '%s\n' $(HANDOFF_FILES) > $(HANDOFF_WORK)/files.txt
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --files $(HANDOFF_WORK)/files.txt \
	    --build $(BUILD) $(HANDOFF_REPORTS) $(HANDOFF_JUDGED) $(HANDOFF_REMARKS) $(HANDOFF_NAMED) $(HANDOFF_CHANGES) \
	    --output $(HANDOFF_DIR)/MANIFEST.rst
	$(handoff_check) --dir $(HANDOFF_DIR) --expected $(HANDOFF_WORK)/files.txt

.PHONY: handoff-files

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
# The top's GDS already holds the slices, pads and SRAMs, with empty front ends.
define handoff_copy_rules
$(HANDOFF_DIR)/gds/$(1).gds: $(BUILD)/$(HANDOFF_SOURCE_$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
endef

# $(1) level, $(2) corner
define handoff_spef_rules
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(call handoff_spef,$(1),$(2))
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rules,$(level),$(corner)))))

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
define handoff_abstract_rules
$(HANDOFF_DIR)/lef/$(1).lef: $(BUILD)/$(HANDOFF_SOURCE_$(1))/6_final.odb flow/lib/handoff_abstract.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/verilog $(HANDOFF_WORK)/logs
	DATABASE=$$< LEF_OUT=$$@ NETLIST_OUT=$(HANDOFF_DIR)/verilog/$(1).v PG_NETLIST_OUT=$(HANDOFF_DIR)/verilog/$(1)_pg.v \
	$(ROUTER_RUN) flow/lib/handoff_abstract.tcl > $(HANDOFF_WORK)/logs/$(1)_abstract.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/logs/$(1)_abstract.log; exit 1; }

$(HANDOFF_DIR)/verilog/$(1).v $(HANDOFF_DIR)/verilog/$(1)_pg.v: $(HANDOFF_DIR)/lef/$(1).lef
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_abstract_rules,$(level))))

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# The views are timed without driving cells, since a driver at a clock port
# would go into every arc of the model. The top sets its board drivers in each
# mode's file, so those lines are filtered out. The slice keeps its drivers in
# a file of their own, and its mode files pass through unchanged.
$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -n '^[^#]*set_driving_cell' $@

# The long-latency levels are timed with the released levels' constraints.
$(HANDOFF_WORK)/sdc/nagara_slice_long_%.sdc: constraints/nagara_slice_%.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -n '^[^#]*set_driving_cell' $@

$(HANDOFF_WORK)/sdc/nagara_top_long_%.sdc: constraints/nagara_top_%.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -n '^[^#]*set_driving_cell' $@

# $(1) level, $(2) corner, $(3) mode. Liberty comes from the functional mode
# alone. Every session writes the SDC as it timed it, because the port delays
# follow a register clock pin that the clock arrival picks at each corner.
define handoff_timing_rules
$(HANDOFF_WORK)/latency/$(1)_$(3)_$(2).tsv: $(BUILD)/$(HANDOFF_SOURCE_$(1))/6_final.odb $(call handoff_spef,$(1),$(2)) \
        $(HANDOFF_WORK)/sdc/$(1)_$(3).sdc $(HANDOFF_LIBS_$(1)_$(2)) flow/lib/handoff_timing.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)/logs
	LEVEL=$(1) CORNER=$(2) MODE=$(3) DATABASE=$$< SPEF=$(call handoff_spef,$(1),$(2)) \
	LIB_FILES="$(HANDOFF_LIBS_$(1)_$(2))" SDC_FILES=$(HANDOFF_WORK)/sdc/$(1)_$(3).sdc \
	MODEL=$(if $(filter func,$(3)),$(HANDOFF_DIR)/lib/$(1)_$(2).lib) SDC_OUT=$(HANDOFF_DIR)/sdc/$(1)_$(3)_$(2).sdc \
	LATENCY=$$@ $(ROUTER_RUN) flow/lib/handoff_timing.tcl > $(HANDOFF_WORK)/logs/$(1)_$(3)_$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/logs/$(1)_$(3)_$(2).log; exit 1; }

$(HANDOFF_DIR)/sdc/$(1)_$(3)_$(2).sdc: $(HANDOFF_WORK)/latency/$(1)_$(3)_$(2).tsv
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_timing_rules,$(level),$(corner),$(mode))))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(HANDOFF_DIR)/lib/$(level)_$(corner).lib: $(HANDOFF_WORK)/latency/$(level)_func_$(corner).tsv)))

$(HANDOFF_DIR)/clock_latency.rst: $(HANDOFF_LATENCIES) scripts/handoff_latency.py
	$(PYTHON) scripts/handoff_latency.py --output $@ $(HANDOFF_LATENCIES)

endif
