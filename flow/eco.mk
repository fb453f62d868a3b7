# ==============================================================================
# eco.mk : spare-cell ECO stages and their tests
# ==============================================================================

# ------------------------------------------------------------------------------
# Test builds
# ------------------------------------------------------------------------------
# Each test runs on a copy of a released routed database, in a folder of its
# own. The slice's test splices a spare, the top's own test does the same at
# the top, and the third runs the released top with the changed slice's views
# and no change of its own.
ECO_TESTS := nagara_slice_eco nagara_top_eco nagara_top_slice_eco

nagara_slice_eco_LEVEL     := nagara_slice
nagara_top_eco_LEVEL       := nagara_top
nagara_top_slice_eco_LEVEL := nagara_top

nagara_slice_eco_CHANGES     := eco/nagara_slice_spare_test.eco
nagara_top_eco_CHANGES       := eco/nagara_top_spare_test.eco
nagara_top_slice_eco_CHANGES := eco/nagara_top_slice_views.eco

# A test's _LAYERS holds the change to a range of signal layers (Metal1-Metal3,
# say). Empty leaves the level's own routing layers.

# The first two take their level's views. The third swaps the released
# slice's abstract, timing views and GDS for those of the slice's test.
$(foreach test,nagara_slice_eco nagara_top_eco,\
  $(foreach setting,MACROS LIBS_SLOW LIBS_FAST LEFS GDS,\
    $(eval $(test)_$(setting) = $$($($(test)_LEVEL)_$(setting)))))

nagara_top_slice_eco_MACROS    = $(nagara_top_MACROS)
nagara_top_slice_eco_LIBS_SLOW = $(subst $(BUILD)/nagara_slice/,$(BUILD)/nagara_slice_eco/,$(nagara_top_LIBS_SLOW))
nagara_top_slice_eco_LIBS_FAST = $(subst $(BUILD)/nagara_slice/,$(BUILD)/nagara_slice_eco/,$(nagara_top_LIBS_FAST))
nagara_top_slice_eco_LEFS      = $(subst $(BUILD)/nagara_top/,$(BUILD)/nagara_top_slice_eco/,$(nagara_top_LEFS))
nagara_top_slice_eco_GDS       = $(subst $(BUILD)/nagara_slice/,$(BUILD)/nagara_slice_eco/,$(nagara_top_GDS))

# The router's own commands that the stage calls by name
ROUTER_HOOKS ?= tools/router_hooks.tcl

ECO_LIBRARY    := flow/lib/common.tcl flow/lib/eco.tcl $(ROUTER_HOOKS)

# Fill that a change clears is drawn again by its level's own rules
eco_fill_rules = flow/fill/$($(1)_LEVEL).json

# Each test starts from its level's final database, which holds the metal
# fill. Another start (a scratch copy, say) can be given on make's command line.
ECO_START_nagara_slice ?= $(BUILD)/nagara_slice/6_final.odb
ECO_START_nagara_top   ?= $(BUILD)/nagara_top/6_final.odb

# $(call eco_stage,TEST,FOLDER) runs the stage of a test into a folder.
eco_stage = LEVEL=$($(1)_LEVEL) ECO_SIGNAL_LAYERS="$($(1)_LAYERS)" ROUTER_HOOKS=$(ROUTER_HOOKS) BUILD_DIR=$(2) START_DB=$(2)/start.odb CHANGE_FILE=$($(1)_CHANGES) \
	TOP="$(call design_field,$($(1)_LEVEL),top)" SDC_FILES="$($($(1)_LEVEL)_SDC)" RC_FILE=$($($(1)_LEVEL)_RC_FILE) \
	RCX_RULES=$(RCX_RULES) FILL_RULES=$(call eco_fill_rules,$(1)) LEF_FILES="$(call level_lefs,$(1))" \
	LIB_FILES_SLOW="$(call level_libs_slow,$(1))" LIB_FILES_FAST="$(call level_libs_fast,$(1))" \
	$(ROUTER_RUN) flow/$($(1)_LEVEL)/eco.tcl

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
# $(1) test build
define eco_rules
$(BUILD)/$(1)/start.odb: $$(ECO_START_$($(1)_LEVEL))
	mkdir -p $(BUILD)/$(1)
	cp $$< $$@

$(BUILD)/$(1)/stamps/eco.sha: FORCE $$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST) $$($(1)_LEFS)
	@$(PYTHON) scripts/stamp.py $$@ $(ECO_LIBRARY) flow/$($(1)_LEVEL)/setup.tcl flow/$($(1)_LEVEL)/eco.tcl $$($($(1)_LEVEL)_RC_FILE) \
	    $(call eco_fill_rules,$(1)) $($(1)_CHANGES) $$($($(1)_LEVEL)_SDC) $$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST) $$($(1)_LEFS) \
	    --setting "lefs=$$(call level_lefs,$(1))" --setting "libs=$$(call level_libs_slow,$(1)) $$(call level_libs_fast,$(1))" \
	    --setting "layers=$($(1)_LAYERS)" --setting "router=$(ROUTER_RUN)" --setting "threads=$(LAYOUT_THREADS)"

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/start.odb $(BUILD)/$(1)/stamps/eco.sha
	mkdir -p $(BUILD)/$(1)/logs
	$$(call eco_stage,$(1),$(BUILD)/$(1)) 2>&1 | tee $(BUILD)/$(1)/logs/eco.log

$(1)-finish: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/6_final.png

.PHONY: $(1)-finish
endef

$(foreach test,$(ECO_TESTS),$(eval $(call eco_rules,$(test))))

# ------------------------------------------------------------------------------
# Refused change
# ------------------------------------------------------------------------------
# Mask bit 36 of the low threshold spans 334 um from the nearest free spare
# buffer, beyond the reach. The stage must stop on it as a base-layer change
# and leave no database behind.
nagara_slice_refused_LEVEL   := nagara_slice
nagara_slice_refused_CHANGES ?= eco/nagara_slice_refused_test.eco
nagara_slice_refused_LEFS     = $(nagara_slice_LEFS)
nagara_slice_refused_LIBS_SLOW = $(nagara_slice_LIBS_SLOW)
nagara_slice_refused_LIBS_FAST = $(nagara_slice_LIBS_FAST)
nagara_slice_refused_MACROS   = $(nagara_slice_MACROS)

ECO_REFUSED_DIR     = $(BUILD)/nagara_slice_refused
ECO_REFUSED_MESSAGE = FLOW ERROR: $(notdir $(nagara_slice_refused_CHANGES)) line [0-9]+: base-layer change: no group within [0-9.]+ um of every pin of \S+ holds a free buf spare

eco-refused-test: $(ECO_START_nagara_slice) $(nagara_slice_LIBS_SLOW) $(nagara_slice_LIBS_FAST) $(nagara_slice_LEFS)
	rm -rf $(ECO_REFUSED_DIR)
	mkdir -p $(ECO_REFUSED_DIR)/logs
	cp $(ECO_START_nagara_slice) $(ECO_REFUSED_DIR)/start.odb
	@if $(call eco_stage,nagara_slice_refused,$(ECO_REFUSED_DIR)) > $(ECO_REFUSED_DIR)/logs/eco.log 2>&1; then \
	    echo "FAIL: the stage accepted the change"; exit 1; \
	fi
	@grep -E "$(ECO_REFUSED_MESSAGE)" $(ECO_REFUSED_DIR)/logs/eco.log \
	    || { echo "FAIL: the stage did not refuse the change as a base-layer change"; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef; do \
	    test ! -e $(ECO_REFUSED_DIR)/$$file || { echo "FAIL: the refused change wrote $$file"; exit 1; }; \
	done
	@echo "PASS: the stage refused the change beyond the spares' reach and wrote no database"

# The test must fail on a change that the stage accepts.
eco-refused-selftest:
	! $(MAKE) --no-print-directory eco-refused-test nagara_slice_refused_CHANGES=$(nagara_slice_eco_CHANGES) \
	    > $(BUILD)/checks/eco_refused_selftest.log 2>&1
	grep -q "^FAIL: " $(BUILD)/checks/eco_refused_selftest.log
	@echo "eco refused selftest: failed as expected on an accepted change"

.PHONY: eco-refused-test eco-refused-selftest

# ------------------------------------------------------------------------------
# GDS of the top's tests
# ------------------------------------------------------------------------------
$(BUILD)/nagara_top_eco/6_final.gds $(BUILD)/nagara_top_slice_eco/6_final.gds: export EMPTY_CELLS = nagara_afe
$(BUILD)/nagara_top_eco/6_final.gds: $(BUILD)/nagara_slice/final.gds
$(BUILD)/nagara_top_slice_eco/6_final.gds: $(BUILD)/nagara_slice_eco/final.gds

# The top's tests carry the seal ring, no-fill and front-end fill of the
# released chip, copied, not drawn again, so that a metal-only change leaves
# every base layer of the release as it was.
$(BUILD)/nagara_top_eco/final.gds $(BUILD)/nagara_top_slice_eco/final.gds: $(BUILD)/%/final.gds: \
        $(BUILD)/%/6_final.gds $(BUILD)/nagara_top/final.gds flow/lib/chip_finish.py
	$(CHIP_FINISH) copy --source $(BUILD)/nagara_top/final.gds --base $< --out $@

# ------------------------------------------------------------------------------
# Views of the changed slice
# ------------------------------------------------------------------------------
# As the released slice's: one corner a session, from the functional SDC
# without its driving cells, under the slice's own names, at both ends of the
# fill's range.
$(BUILD)/nagara_slice_eco/views/nagara_slice_%.lib: $(BUILD)/nagara_slice_eco/6_final.odb flow/lib/views.tcl $(nagara_slice_VIEW_SDC) \
                                           $(RCX_CORNER_RULES)
	LEVEL=nagara_slice CORNER=$* VIEW_DIR=$(BUILD)/nagara_slice_eco/views DATABASE=$< \
	RCX_RULES=$(RCX_DIR)/$(VIEW_RULES_$*).rules SPEF=$(BUILD)/nagara_slice_eco/views/nagara_slice_$*.spef LIB_FILES="$(call level_libs_$*,nagara_slice)" \
	VIEW_SDC_FILES="$(nagara_slice_VIEW_SDC)" $(ROUTER_RUN) flow/lib/views.tcl > $(BUILD)/nagara_slice_eco/logs/views_$*.log 2>&1

$(BUILD)/nagara_slice_eco/views/nagara_slice.lef: $(BUILD)/nagara_slice_eco/views/nagara_slice_slow.lib

# The top was placed and routed against the released slice's abstract and
# is not rebuilt, so the changed slice must keep its outline, pins and
# obstructions. The antenna figures of its pins follow its wires and may
# change; sign-off judges them at the top.
$(BUILD)/nagara_top_slice_eco/views/nagara_slice.lef: $(BUILD)/nagara_slice_eco/views/nagara_slice.lef flow/nagara_top/slice_abstract.py \
                                                      $(BUILD)/nagara_top/views/nagara_slice.lef
	mkdir -p $(@D)
	$(PYTHON) flow/nagara_top/slice_abstract.py $< $@
	diff <(grep -v ANTENNA $(BUILD)/nagara_top/views/nagara_slice.lef) <(grep -v ANTENNA $@) > /dev/null \
	    || { echo "the changed slice's abstract differs from the released one beyond its antenna figures"; exit 1; }

nagara_slice_eco-views: $(foreach view,$(SLICE_VIEWS),$(BUILD)/nagara_slice_eco/views/nagara_slice_$(view).lib) \
                        $(BUILD)/nagara_slice_eco/views/nagara_slice.lef

.PHONY: nagara_slice_eco-views

# ------------------------------------------------------------------------------
# Sign-off of the tests
# ------------------------------------------------------------------------------
# Each run reads its level's synthesis and released DEF, which it is held to.
signoff-nagara_slice_eco: nagara_slice_eco-finish nagara_slice_eco-views nagara_slice-finish
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/nagara_slice_eco.toml

signoff-nagara_top_eco: nagara_top_eco-finish nagara_top-finish nagara_slice-views nagara_afe-views
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/nagara_top_eco.toml

signoff-nagara_top_slice_eco: nagara_top_slice_eco-finish nagara_slice_eco-views nagara_top-finish nagara_afe-views
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/nagara_top_slice_eco.toml
	$(MAKE) --no-print-directory check-top-slice-eco-unchanged

# Every test runs, and the target fails at the end if any failed. The top's
# run with the slice's views reads the slice test's report, so it comes last.
ECO_SIGNOFF_STEPS := signoff-nagara_slice_eco signoff-nagara_top_eco signoff-nagara_top_slice_eco

eco-tests:
	failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO TESTS FAILED:$$failed"; exit 1; fi; \
	echo "ECO TESTS PASSED"

.PHONY: signoff-nagara_slice_eco signoff-nagara_top_eco signoff-nagara_top_slice_eco eco-tests

# ------------------------------------------------------------------------------
# Unchanged top
# ------------------------------------------------------------------------------
# Sign-off's frozen check stops on the top's run with the changed slice,
# whose final DEF has the text of its start (listed in signoff/pending), so
# the two are compared here byte for byte.
ECO_UNCHANGED_START ?= $(BUILD)/nagara_top_slice_eco/start.def
ECO_UNCHANGED_FINAL ?= $(BUILD)/nagara_top_slice_eco/final.def

check-top-slice-eco-unchanged:
	@test -s $(ECO_UNCHANGED_START) && test -s $(ECO_UNCHANGED_FINAL)
	@cmp $(ECO_UNCHANGED_START) $(ECO_UNCHANGED_FINAL) \
	    || { echo "FAIL: $(ECO_UNCHANGED_FINAL) differs from the released $(ECO_UNCHANGED_START)"; exit 1; }
	@echo "PASS: the top's run on the changed slice left the released DEF unchanged"

# The check must fail on a DEF with one component moved.
ECO_SELFTEST_DIR = $(BUILD)/checks/selftest/eco_unchanged

eco-unchanged-selftest:
	mkdir -p $(ECO_SELFTEST_DIR)
	printf 'DESIGN probe ;\nCOMPONENTS 1 ;\n- u_cell sg13g2_inv_1 + PLACED ( 100 200 ) N ;\nEND COMPONENTS\n' \
	    > $(ECO_SELFTEST_DIR)/start.def
	sed 's/( 100 200 )/( 100 578 )/' $(ECO_SELFTEST_DIR)/start.def > $(ECO_SELFTEST_DIR)/final.def
	$(MAKE) --no-print-directory check-top-slice-eco-unchanged ECO_UNCHANGED_START=$(ECO_SELFTEST_DIR)/start.def \
	    ECO_UNCHANGED_FINAL=$(ECO_SELFTEST_DIR)/start.def
	! $(MAKE) --no-print-directory check-top-slice-eco-unchanged ECO_UNCHANGED_START=$(ECO_SELFTEST_DIR)/start.def \
	    ECO_UNCHANGED_FINAL=$(ECO_SELFTEST_DIR)/final.def > $(ECO_SELFTEST_DIR)/bad.log 2>&1
	grep -q "^FAIL: " $(ECO_SELFTEST_DIR)/bad.log
	@echo "eco unchanged selftest: failed as expected on a moved cell"

.PHONY: check-top-slice-eco-unchanged eco-unchanged-selftest

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------
# A metal-only change leaves every front-end layer of the GDS as released,
# the top's front-end fill and seal ring included. Each test's GDS is
# compared with its level's released GDS, and the top run on the changed
# slice holds the whole chip to the released top.
BASE_LAYER_DEFINITIONS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
base_layers             = $(PYTHON) scripts/checks/base_layers.py --layers $(BASE_LAYER_DEFINITIONS)

BASE_LAYERS_nagara_slice_eco     = nagara_slice $(BUILD)/nagara_slice/final.gds
BASE_LAYERS_nagara_top_eco       = nagara_top $(BUILD)/nagara_top/final.gds
BASE_LAYERS_nagara_top_slice_eco = nagara_top $(BUILD)/nagara_top/final.gds

# The released GDS is read as it stands, so that a check never rebuilds it.
$(foreach test,$(ECO_TESTS),$(eval check-base-layers-$(test): $(BUILD)/$(test)/final.gds ; \
    $$(base_layers) --top $$(word 1,$$(BASE_LAYERS_$(test))) $$(word 2,$$(BASE_LAYERS_$(test))) $$<))

check-base-layers: $(addprefix check-base-layers-,$(ECO_TESTS))

# Synthetic layouts: a copy and a copy with other metal must pass, the
# front-end fill moved by one grid step and a moved cell must fail.
BASE_LAYERS_CASE = $(BUILD)/checks/selftest/base_layers

base-layers-selftest:
	rm -rf $(BASE_LAYERS_CASE)
	$(PYTHON) tests/cases/base_layers/make_cases.py $(BASE_LAYERS_CASE) --layers $(BASE_LAYER_DEFINITIONS)
	$(base_layers) $(BASE_LAYERS_CASE)/released.gds $(BASE_LAYERS_CASE)/copy.gds
	$(base_layers) $(BASE_LAYERS_CASE)/released.gds $(BASE_LAYERS_CASE)/metal_changed.gds
	! $(base_layers) $(BASE_LAYERS_CASE)/released.gds $(BASE_LAYERS_CASE)/fill_moved.gds > $(BASE_LAYERS_CASE)/fill_moved.log
	grep -q "^FAIL: probe_top: Activ.filler (1/22) differs" $(BASE_LAYERS_CASE)/fill_moved.log
	grep -q "^FAIL: probe_top: GatPoly.filler (5/22) differs" $(BASE_LAYERS_CASE)/fill_moved.log
	! $(base_layers) $(BASE_LAYERS_CASE)/released.gds $(BASE_LAYERS_CASE)/cell_moved.gds > $(BASE_LAYERS_CASE)/cell_moved.log
	grep -q "^FAIL: probe_top: Activ.drawing (1/0) differs" $(BASE_LAYERS_CASE)/cell_moved.log
	! $(base_layers) $(BASE_LAYERS_CASE)/metal_only.gds $(BASE_LAYERS_CASE)/metal_only.gds 2> $(BASE_LAYERS_CASE)/metal_only.log
	grep -q "neither GDS holds a shape" $(BASE_LAYERS_CASE)/metal_only.log
	! $(base_layers) $(BASE_LAYERS_CASE)/released.gds $(BASE_LAYERS_CASE)/missing.gds 2> $(BASE_LAYERS_CASE)/missing.log
	grep -q "^FAIL: missing GDS" $(BASE_LAYERS_CASE)/missing.log
	@echo "base layers selftest: moved fill and a moved cell failed, copies passed"

.PHONY: check-base-layers base-layers-selftest $(addprefix check-base-layers-,$(ECO_TESTS))
