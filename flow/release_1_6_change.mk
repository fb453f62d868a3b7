# ==============================================================================
# release_1_6_change.mk : release 1.6's metal change on the top
# ==============================================================================

# Release 1.6's top is release 1.5's routed top with fast command 011 decoded
# as a BCR and an ECR, through spare cells in Metal1 to Metal3. The released
# top is laid out from the RTL, so the Makefile reads neither this file nor
# flow/command.mk, whose patched copy of release 1.5's sources the change is
# proved and simulated against. The rules name release 1.5's routed top and
# its netlist, and take the variables and functions of the Makefile and its
# other includes.

# ------------------------------------------------------------------------------
# Release 1.5's layouts
# ------------------------------------------------------------------------------
# Both levels of the fingerprint are compared, and the change starts only
# from layouts that pass.
RELEASE_1_5_PASS  := $(BUILD)/checks/fingerprint/release_1_5.pass
RELEASE_1_5_FILES := $(foreach level,$(RELEASED_LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.def)

$(RELEASE_1_5_PASS): $(RELEASE_1_5_FILES) $(RELEASE_FINGERPRINT) scripts/checks/layout_fingerprint.py
	$(fingerprint) check $(RELEASE_FINGERPRINT) \
	    $(foreach level,$(RELEASED_LEVELS),--level $(level) $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.def)
	mkdir -p $(@D)
	echo "$(RELEASE_1_5_FILES) match $(RELEASE_FINGERPRINT)" > $@

# ------------------------------------------------------------------------------
# Test build
# ------------------------------------------------------------------------------
# The change keeps to the lowest signal layers that reach its pins, so that
# the masks above them stay those of release 1.5.
nagara_top_command_eco_LEVEL   := nagara_top
nagara_top_command_eco_CHANGES := eco/nagara_top_command.eco
nagara_top_command_eco_LAYERS  := Metal1-Metal3

$(foreach setting,MACROS LIBS_SLOW LIBS_FAST LEFS GDS,\
  $(eval nagara_top_command_eco_$(setting) = $$(nagara_top_$(setting))))

$(eval $(call eco_rules,nagara_top_command_eco))

$(BUILD)/nagara_top_command_eco/start.odb: $(RELEASE_1_5_PASS)

# As the top's other tests, with the released chip's seal ring, no-fill and
# front-end fill copied
$(BUILD)/nagara_top_command_eco/6_final.gds: export EMPTY_CELLS = nagara_afe
$(BUILD)/nagara_top_command_eco/6_final.gds: $(BUILD)/nagara_slice/final.gds

$(BUILD)/nagara_top_command_eco/final.gds: $(BUILD)/nagara_top_command_eco/6_final.gds $(BUILD)/nagara_top/final.gds \
                                           flow/lib/chip_finish.py
	$(CHIP_FINISH) copy --source $(BUILD)/nagara_top/final.gds --base $< --out $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The change is proved equal to the patched RTL's synthesis and judged by the
# patched testbench.
signoff-nagara_top_command_eco: nagara_top_command_eco-finish nagara_top-finish nagara_slice-views nagara_afe-views \
                                $(BUILD)/nagara_top_command/1_synth.v
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/nagara_top_command_eco.toml

.PHONY: signoff-nagara_top_command_eco

# ------------------------------------------------------------------------------
# Chip with the command change
# ------------------------------------------------------------------------------
# As signoff-nagara_chip, on the finished chip of release 1.6: the changed
# top's configuration with the kit's density rules, decks alone.
signoff-nagara_chip_command: nagara_top_command_eco-finish nagara_slice-views nagara_afe-views rcx-rules
	$(SIGNOFF) run -j $(THREADS) signoff/nagara_chip_command.toml --only drc

.PHONY: signoff-nagara_chip_command

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------
check-base-layers-nagara_top_command_eco: $(BUILD)/nagara_top_command_eco/final.gds
	$(base_layers) --top nagara_top $(BUILD)/nagara_top/final.gds $<

check-base-layers: check-base-layers-nagara_top_command_eco

.PHONY: check-base-layers-nagara_top_command_eco

# ------------------------------------------------------------------------------
# Metal and via masks of a change
# ------------------------------------------------------------------------------
# Each listed test's GDS is compared with its level's released GDS on every
# metal and via layer of the kit. The table names the layers that differ, and
# the check fails where one lies above the test's layer range.
MASK_LAYER_TESTS     := nagara_top_command_eco
MASK_LAYERS_ALLOWED  ?= Metal1 Via1 Metal2 Via2 Metal3
mask_layers           = $(PYTHON) scripts/checks/mask_layers.py --layers $(MASK_LAYER_DEFINITIONS)

# The released GDS is read as it stands, so that the comparison never rebuilds it.
define mask_layer_rules
mask-layers-$(1): $(BUILD)/$(1)/final.gds
	$$(mask_layers) --table $(BUILD)/$(1)/reports/mask_layers.txt $(BUILD)/$($(1)_LEVEL)/final.gds $$<

check-mask-layers-$(1): $(BUILD)/$(1)/final.gds
	$$(mask_layers) --table $(BUILD)/$(1)/reports/mask_layers.txt $$(addprefix --allowed ,$$(MASK_LAYERS_ALLOWED)) \
	    $(BUILD)/$($(1)_LEVEL)/final.gds $$<

.PHONY: mask-layers-$(1) check-mask-layers-$(1)
endef

$(foreach test,$(MASK_LAYER_TESTS),$(eval $(call mask_layer_rules,$(test))))

# Synthetic layouts: a copy lists no layer; one Metal4 wire moved is listed and
# fails the allowed layers, and a Metal2 wire moved passes them.
MASK_LAYERS_CASE = $(BUILD)/checks/selftest/mask_layers

mask-layers-selftest:
	rm -rf $(MASK_LAYERS_CASE)
	$(PYTHON) tests/cases/mask_layers/make_cases.py $(MASK_LAYERS_CASE) --layers $(MASK_LAYER_DEFINITIONS)
	$(mask_layers) --table $(MASK_LAYERS_CASE)/copy.txt $(MASK_LAYERS_CASE)/released.gds $(MASK_LAYERS_CASE)/copy.gds
	test ! -s $(MASK_LAYERS_CASE)/copy.txt
	$(mask_layers) --table $(MASK_LAYERS_CASE)/metal4.txt $(MASK_LAYERS_CASE)/released.gds $(MASK_LAYERS_CASE)/metal4_moved.gds
	test "$$(cat $(MASK_LAYERS_CASE)/metal4.txt)" = "Metal4 drawing 2"
	! $(mask_layers) --table $(MASK_LAYERS_CASE)/metal4_check.txt $(addprefix --allowed ,$(MASK_LAYERS_ALLOWED)) \
	    $(MASK_LAYERS_CASE)/released.gds $(MASK_LAYERS_CASE)/metal4_moved.gds > $(MASK_LAYERS_CASE)/metal4_check.log
	grep -q "^FAIL: probe_top: Metal4.drawing (50/0) differs on 2 shapes" $(MASK_LAYERS_CASE)/metal4_check.log
	$(mask_layers) --table $(MASK_LAYERS_CASE)/metal2.txt $(addprefix --allowed ,$(MASK_LAYERS_ALLOWED)) \
	    $(MASK_LAYERS_CASE)/released.gds $(MASK_LAYERS_CASE)/metal2_moved.gds
	test "$$(cat $(MASK_LAYERS_CASE)/metal2.txt)" = "Metal2 drawing 2"
	$(mask_layers) --table $(MASK_LAYERS_CASE)/cell.txt $(MASK_LAYERS_CASE)/released.gds $(MASK_LAYERS_CASE)/cell_moved.gds
	grep -qx "Metal1 drawing 4" $(MASK_LAYERS_CASE)/cell.txt
	! $(mask_layers) --table $(MASK_LAYERS_CASE)/base.txt $(MASK_LAYERS_CASE)/base_only.gds $(MASK_LAYERS_CASE)/base_only.gds \
	    2> $(MASK_LAYERS_CASE)/base_only.log
	grep -q "holds no metal or via shape" $(MASK_LAYERS_CASE)/base_only.log
	! $(mask_layers) --table $(MASK_LAYERS_CASE)/missing.txt $(MASK_LAYERS_CASE)/released.gds $(MASK_LAYERS_CASE)/missing.gds \
	    2> $(MASK_LAYERS_CASE)/missing.log
	grep -q "^FAIL: missing GDS" $(MASK_LAYERS_CASE)/missing.log
	@echo "mask layers selftest: a moved Metal4 wire was listed and failed the allowed layers, the copy listed none"

.PHONY: mask-layers-selftest

# ------------------------------------------------------------------------------
# Refused changes on the top
# ------------------------------------------------------------------------------
# A pin that joins a tie net at its fanout limit, a second pin of one cell on
# a tie net, and a change whose nets have released wiring above its layer
# range must each stop the top's stage with their own message and leave no
# database behind. They run on the released top, held to Metal1-Metal3.
ECO_REFUSED_TOP := fanout same-cell layers

ECO_REFUSED_MESSAGE_fanout    = tie net \S+ would drive [0-9]+ loads with \S+, above the tie cell's fanout limit of [0-9]+
ECO_REFUSED_MESSAGE_same-cell = tie net \S+ holds \S+ already, another pin of \S+
ECO_REFUSED_MESSAGE_layers    = mask change: net \S+ has released wiring on .+, above the change's layer range Metal1-Metal3

# Each self-test runs its test on a change that the stage accepts and on
# another test's change, and both runs must fail. The accepted change of the
# fanout test is release 1.6's, which frees a place on spare_27_low_0 before
# a pin joins it.
ECO_REFUSED_OTHER_fanout    := layers
ECO_REFUSED_OTHER_same-cell := fanout
ECO_REFUSED_OTHER_layers    := same-cell

ECO_ROOM_CHANGES = $(BUILD)/checks/selftest/eco_refused/fanout_room.eco

$(ECO_ROOM_CHANGES): $(nagara_top_command_eco_CHANGES)
	mkdir -p $(@D)
	{ cat $<; echo "move _04311_/B spare_27_low_0"; } > $@

ECO_REFUSED_ACCEPTED_fanout    = $(ECO_ROOM_CHANGES)
ECO_REFUSED_ACCEPTED_same-cell = $(nagara_top_command_eco_CHANGES)
ECO_REFUSED_ACCEPTED_layers    = $(nagara_top_command_eco_CHANGES)

# $(1) kind of refusal, $(2) its test build
define eco_refused_top_rules
$(2)_LEVEL      := nagara_top
$(2)_CHANGES    ?= eco/$(2).eco
$(2)_LAYERS     := Metal1-Metal3
$(2)_MACROS      = $$(nagara_top_MACROS)
$(2)_LEFS        = $$(nagara_top_LEFS)
$(2)_LIBS_SLOW   = $$(nagara_top_LIBS_SLOW)
$(2)_LIBS_FAST   = $$(nagara_top_LIBS_FAST)

eco-refused-$(1)-test: $$(ECO_START_nagara_top) $$(nagara_top_LIBS_SLOW) $$(nagara_top_LIBS_FAST) $$(nagara_top_LEFS)
	rm -rf $(BUILD)/$(2)
	mkdir -p $(BUILD)/$(2)/logs
	cp $$(ECO_START_nagara_top) $(BUILD)/$(2)/start.odb
	@if $$(call eco_stage,$(2),$(BUILD)/$(2)) > $(BUILD)/$(2)/logs/eco.log 2>&1; then \
	    echo "FAIL: the stage accepted $$(notdir $$($(2)_CHANGES))"; exit 1; \
	fi
	@grep -E "FLOW ERROR: $$(notdir $$($(2)_CHANGES)) line [0-9]+: $$(ECO_REFUSED_MESSAGE_$(1))" $(BUILD)/$(2)/logs/eco.log \
	    || { echo "FAIL: the stage did not refuse $$(notdir $$($(2)_CHANGES)) with the $(1) message"; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef; do \
	    test ! -e $(BUILD)/$(2)/$$$$file || { echo "FAIL: the refused change wrote $$$$file"; exit 1; }; \
	done
	@echo "PASS: the stage refused $$(notdir $$($(2)_CHANGES)) ($(1)) and wrote no database"

eco-refused-$(1)-selftest: $$(ECO_REFUSED_ACCEPTED_$(1))
	mkdir -p $(BUILD)/checks/selftest/eco_refused
	! $$(MAKE) --no-print-directory eco-refused-$(1)-test $(2)_CHANGES=$$(ECO_REFUSED_ACCEPTED_$(1)) \
	    > $(BUILD)/checks/selftest/eco_refused/$(1)_accepted.log 2>&1
	grep -q "^FAIL: the stage accepted " $(BUILD)/checks/selftest/eco_refused/$(1)_accepted.log
	! $$(MAKE) --no-print-directory eco-refused-$(1)-test \
	    $(2)_CHANGES=eco/nagara_top_refused_$$(subst -,_,$$(ECO_REFUSED_OTHER_$(1))).eco \
	    > $(BUILD)/checks/selftest/eco_refused/$(1)_other.log 2>&1
	grep -q "^FAIL: the stage did not refuse .* with the $(1) message" $(BUILD)/checks/selftest/eco_refused/$(1)_other.log
	@echo "eco refused $(1) selftest: failed as expected on an accepted change and on a $$(ECO_REFUSED_OTHER_$(1)) refusal"

.PHONY: eco-refused-$(1)-test eco-refused-$(1)-selftest
endef

$(foreach kind,$(ECO_REFUSED_TOP),$(eval $(call eco_refused_top_rules,$(kind),nagara_top_refused_$(subst -,_,$(kind)))))

# All three, each run to its end, failing at the end if any failed
eco-refused-top-test eco-refused-top-selftest: eco-refused-top-%:
	@failed=""; \
	for kind in $(ECO_REFUSED_TOP); do \
	    $(MAKE) --no-print-directory eco-refused-$$kind-$* || failed="$$failed eco-refused-$$kind-$*"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi; \
	echo "PASS: eco-refused-top-$*"

.PHONY: eco-refused-top-test eco-refused-top-selftest

# The check after routing must pass a net rewired within the range and stop
# on one whose Metal4 wiring went.
ECO_NEW_LAYERS_CASE = $(BUILD)/checks/selftest/eco_new_layers

eco-new-layers-selftest: $(ECO_START_nagara_top)
	mkdir -p $(ECO_NEW_LAYERS_CASE)
	! DATABASE=$< $(ROUTER_RUN) tests/cases/eco_new_layers/check.tcl > $(ECO_NEW_LAYERS_CASE)/check.log 2>&1
	grep -q "^ECO: new wiring of the 1 rerouted nets lies within Metal1-Metal3" $(ECO_NEW_LAYERS_CASE)/check.log
	grep -q "^FLOW ERROR: mask change: the router changed the wiring of net u_trigger_decoder.command_pad on Metal4, above the change's layer range Metal1-Metal3" \
	    $(ECO_NEW_LAYERS_CASE)/check.log
	@echo "eco new layers selftest: a rewired net within Metal1-Metal3 passed, lost Metal4 wiring stopped the run"

.PHONY: eco-new-layers-selftest

# ------------------------------------------------------------------------------
# Changed chip
# ------------------------------------------------------------------------------
# The checks that read the top's layout, on the top of release 1.6 (fast
# command 011 as BCR and ECR), with the parasitics and report of that top's
# own sign-off run, into a folder of their own. The four-state bench holds
# trig_cmd low and scan shift moves the chains alone, so both take the changed
# netlist as it is. The exchange latency, expiry sweep and scan enable benches
# read the working RTL, and the patched RTL is judged by the change's sign-off
# bench, so they stay with checks alone.
CHECK_COMMAND_TOP     = nagara_top_command_eco
CHECK_COMMAND_DIR     = $(BUILD)/checks_command
CHECK_COMMAND_TARGETS = check-flat-timing check-clock-tree check-clock-slew check-utilization check-tm2-spacing \
                        check-ir-split check-scan-shift check-four-state check-spares check-frozen-floorplan \
                        check-chip-finish-command

# Spares that the change file connects are listed as used. The cells around
# a used spare lose its kind within reach, which is counted and listed, and
# any other cell short of a spare still fails.
CHECK_COMMAND_CHANGES = $($(CHECK_COMMAND_TOP)_CHANGES)
CHECK_COMMAND_SPARES  = $(if $(CHECK_COMMAND_CHANGES),$(shell awk '$$1 == "connect" && $$2 ~ /^spare_/ \
                            { sub("/.*", "", $$2); print $$2 }' $(CHECK_COMMAND_CHANGES) | sort -u))

CHECK_COMMAND_SETTINGS = CHECKS_DIR=$(CHECK_COMMAND_DIR) CHECK_TOP_BUILD=$(CHECK_COMMAND_TOP) \
                         CHECK_TOP_SIGNOFF=$(CHECK_COMMAND_TOP) CHECK_SPARE_TOP_USED="$(CHECK_COMMAND_SPARES)" \
                         CHECK_SPARE_TOP_FLAGS=--changed

checks-command:
	@[ -n "$(CHECK_COMMAND_CHANGES)" ] || { echo "FAIL: no change file for $(CHECK_COMMAND_TOP)"; exit 1; }
	$(call check_all,$(CHECK_COMMAND_TARGETS),$(CHECK_COMMAND_SETTINGS),CHECKS OF $(CHECK_COMMAND_TOP))

# The changed chip takes the released ring and fill by a copy, which is held
# to its own DEF here. The GDS is read as it stands, so that the check never
# rebuilds a layout.
check-chip-finish-command:
	$(call chip_check_of,$(CHECK_COMMAND_TOP)) --gds $(BUILD)/$(CHECK_COMMAND_TOP)/final.gds

# In an empty build folder the changed chip's checks must each fail on the
# changed top's own files and be summed up at the end.
COMMAND_CASE = $(SELFTEST_DIR)/command_case

checks-command-selftest:
	rm -rf $(COMMAND_CASE)
	mkdir -p $(COMMAND_CASE)/build
	printf '%s\n' "FAIL: missing sign-off report $(COMMAND_CASE)/build/signoff/nagara_top_command_eco/report.json" \
	    "=== check-spares" "--def $(COMMAND_CASE)/build/nagara_top_command_eco/final.def" "--used spare_27_mux2" \
	    "--gds $(COMMAND_CASE)/build/nagara_top_command_eco/final.gds" \
	    "CHECKS OF nagara_top_command_eco FAILED: check-ir-split check-spares check-chip-finish-command" \
	    > $(COMMAND_CASE)/expected.txt
	$(call expect_failure,checks_command,$(COMMAND_CASE)/expected.txt,\
	    checks-command BUILD=$(COMMAND_CASE)/build \
	    CHECK_COMMAND_TARGETS="check-ir-split check-spares check-chip-finish-command")

.PHONY: checks-command checks-command-selftest check-chip-finish-command

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------
# The worst setup and hold slack through the command decode's pins, before
# and after the change, at each sign-off corner, on the top's functional
# constraints and each run's own sign-off parasitics.
CHANGE_TIMING_TEST    := nagara_top_command_eco
CHANGE_TIMING_PINS    := _04311_/Y _04312_/Y _04346_/Y _04347_/X spare_27_mux2/X
CHANGE_TIMING_CORNERS := slow_upper typ fast_upper slow_lower fast_lower
CHANGE_TIMING_DIR      = $(BUILD)/$(CHANGE_TIMING_TEST)/change_timing

CHANGE_CORNER_slow_upper := slow_1p08V_125C
CHANGE_CORNER_typ        := typ_1p20V_25C
CHANGE_CORNER_fast_upper := fast_1p32V_m40C
CHANGE_CORNER_slow_lower := slow_1p08V_125C_rcmax
CHANGE_CORNER_fast_lower := fast_1p32V_m40C_rcmin

# $(call change_timing_session,LABEL,FOLDER,CORNER)
change_timing_session = CORNER=$(CHANGE_CORNER_$(3)) LABEL=$(1) DATABASE=$(BUILD)/$(2)/6_final.odb \
	SPEF=$(BUILD)/signoff/$(2)/parasitics/$(CHANGE_CORNER_$(3)).spef LIB_FILES="$(call handoff_libs,nagara_top,$(3))" \
	SDC_FILES="$(nagara_top_SDC)" THROUGH="$(CHANGE_TIMING_PINS)" TABLE=$(CHANGE_TIMING_DIR)/$(1)_$(3).tsv \
	REPORTS=$(CHANGE_TIMING_DIR) $(ROUTER_RUN) scripts/checks/change_paths.tcl > $(CHANGE_TIMING_DIR)/$(1)_$(3).log 2>&1 \
	|| { tail -n 20 $(CHANGE_TIMING_DIR)/$(1)_$(3).log; exit 1; }

change-timing:
	rm -rf $(CHANGE_TIMING_DIR)
	mkdir -p $(CHANGE_TIMING_DIR)
	$(foreach corner,$(CHANGE_TIMING_CORNERS),\
	    $(call change_timing_session,released,nagara_top,$(corner)) && \
	    $(call change_timing_session,changed,$(CHANGE_TIMING_TEST),$(corner)) && ) true
	printf 'run\tcorner\tpin\tsetup_ns\thold_ns\tsetup_endpoint\thold_endpoint\n' > $(BUILD)/$(CHANGE_TIMING_TEST)/reports/change_timing.tsv
	cat $(foreach corner,$(CHANGE_TIMING_CORNERS),$(CHANGE_TIMING_DIR)/released_$(corner).tsv \
	    $(CHANGE_TIMING_DIR)/changed_$(corner).tsv) >> $(BUILD)/$(CHANGE_TIMING_TEST)/reports/change_timing.tsv
	@column -t -s "$$(printf '\t')" $(BUILD)/$(CHANGE_TIMING_TEST)/reports/change_timing.tsv | cut -c1-120

.PHONY: change-timing

# ------------------------------------------------------------------------------
# Picture of the change
# ------------------------------------------------------------------------------
# Metal1 to Metal3 around the command decode and spare group 27: what the
# change removed in blue and added in red, over the changed top's metal.
CHANGE_PICTURE_WINDOW := 4085 495 4185 555

$(BUILD)/nagara_top_command_eco/change.png: $(BUILD)/nagara_top/final.gds $(BUILD)/nagara_top_command_eco/final.gds \
                                            flow/lib/change_image.py
	rm -f $@
	RELEASED=$(BUILD)/nagara_top/final.gds CHANGED=$(BUILD)/nagara_top_command_eco/final.gds IMAGE=$@ \
	WINDOW="$(CHANGE_PICTURE_WINDOW)" WIDTH=1400 klayout -zz -r flow/lib/change_image.py
	@test -s $@ || { echo "FAIL: no picture of the change written"; exit 1; }

change-picture: $(BUILD)/nagara_top_command_eco/change.png

.PHONY: change-picture

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# The changed top's views, whose manifest names the change file and the mask
# table
HANDOFF_SOURCE_nagara_top := nagara_top_command_eco
