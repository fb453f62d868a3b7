# ==============================================================================
# finish.mk : seal ring, no-fill and front-end fill of the chip GDS
# ==============================================================================

CHIP_FINISH     := $(PYTHON) flow/lib/chip_finish.py
KIT_SCRIPTS     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT     := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# Pad.dR asks 25 um from a pad opening to the seal ring for wedge bonding.
# The kit's ring cell draws its ring from 32.2 to 36.4 um inside its
# boundary box (a 25 um edge box, 3 um of Passiv ring and 4.2 um of gap).
SEAL_CLEARANCE  := 25.0
SEAL_RING_INSET := 36.4

# Its corners are four stairs of 4.2 um, from 36.4 to 53.2 um in.
SEAL_CORNER_STEP  := 4.2
SEAL_CORNER_STEPS := 4

# Fill keeps 2 um off every cell and row, past the widest AFil and GFil
# spacing to a cell's own layers (1.5 um), and 11.2 um off bond pads (Pad.d1R).
FILL_CELL_MARGIN := 2.0
FILL_PAD_MARGIN  := 11.2

chip_lefs = $(addprefix --lef ,$(call level_lefs,$(1)))
sealed    = $$(awk '$$1 == "$(2)" {print $$2}' $(1))

# $(1) the chip's top level. Both chips are finished alike.
define chip_finish_rules
# ------------------------------------------------------------------------------
# Sealed die
# ------------------------------------------------------------------------------
$(BUILD)/$(1)/chip/sealed_die.txt: $(BUILD)/$(1)/6_final.odb flow/lib/chip_finish.py flow/finish.mk
	mkdir -p $(BUILD)/$(1)/chip
	$(CHIP_FINISH) outline --def $(BUILD)/$(1)/6_final.def $$(call chip_lefs,$(1)) \
	    --clearance $(SEAL_CLEARANCE) --ring-inset $(SEAL_RING_INSET) \
	    --corner-step $(SEAL_CORNER_STEP) --corner-steps $(SEAL_CORNER_STEPS) --out $$@

# The generator hands its width to the cell's Y axis and its height to X, so
# the sealed height goes in as width.
$(BUILD)/$(1)/chip/seal_ring.gds: $(BUILD)/$(1)/chip/sealed_die.txt
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	    -rd width=$$(call sealed,$$<,sealed_height_um) -rd height=$$(call sealed,$$<,sealed_width_um) \
	    -rd offset_x=$$(call sealed,$$<,sealed_x0_um) -rd offset_y=$$(call sealed,$$<,sealed_y0_um) \
	    -rd output=$$@ > $(BUILD)/$(1)/chip/seal_ring.log 2>&1
	test -s $$@

# ------------------------------------------------------------------------------
# Front-end fill
# ------------------------------------------------------------------------------
# The fill run reads the ring and the no-fill alone. Every layer of the
# layout that Activ and GatPoly fill keeps clear of lies under the no-fill,
# so its result is that of a run on the whole chip.
$(BUILD)/$(1)/chip/fill_input.gds: $(BUILD)/$(1)/chip/seal_ring.gds
	$(CHIP_FINISH) nofill --def $(BUILD)/$(1)/6_final.def $$(call chip_lefs,$(1)) --ring $$< --top $(1) \
	    --cell-margin $(FILL_CELL_MARGIN) --pad-margin $(FILL_PAD_MARGIN) --out $$@

$(BUILD)/$(1)/chip/front_end_fill.gds: $(BUILD)/$(1)/chip/fill_input.gds
	TIMEFORMAT="fill run: %R s"; time $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$$@ \
	    -rd no_metal -rd no_topmetal $$< > $(BUILD)/$(1)/chip/front_end_fill.log 2>&1
	test -s $$@

# ------------------------------------------------------------------------------
# Finished GDS
# ------------------------------------------------------------------------------
# Every target is secondary in this make, so the scripts are named here too,
# or a missing intermediate file would let an edit go unbuilt.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/chip/seal_ring.gds $(BUILD)/$(1)/chip/front_end_fill.gds \
                         $(BUILD)/$(1)/final.def flow/lib/chip_finish.py flow/finish.mk
	$(CHIP_FINISH) merge --base $$< --ring $(BUILD)/$(1)/chip/seal_ring.gds --fill $(BUILD)/$(1)/chip/front_end_fill.gds --out $$@
	$$(call chip_check_of,$(1)) --gds $$@
endef

chip_check_of = $(CHIP_FINISH) check --def $(BUILD)/$(1)/final.def $(call chip_lefs,$(1)) --clearance $(SEAL_CLEARANCE)
chip_check    = $(call chip_check_of,nagara_top)

$(eval $(call chip_finish_rules,nagara_top))
$(eval $(call chip_finish_rules,nagara_top_long))

check-chip-finish: $(BUILD)/nagara_top/final.gds
	$(chip_check) --gds $<

check-chip-finish-long: $(BUILD)/nagara_top_long/final.gds
	$(call chip_check_of,nagara_top_long) --gds $<

# The ECO tests of the top take the ring, the no-fill and the fill of a
# finished GDS, so that their base layers stay those of the release.
CHIP_COPY_SOURCE ?= $(BUILD)/nagara_top/final.gds

chip-finish-copy:
	@[ -n "$(CHIP_COPY_BASE)" ] && [ -n "$(CHIP_COPY_OUT)" ] || { echo "set CHIP_COPY_BASE and CHIP_COPY_OUT"; exit 1; }
	$(CHIP_FINISH) copy --source $(CHIP_COPY_SOURCE) --base $(CHIP_COPY_BASE) --out $(CHIP_COPY_OUT)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each planted fault in a copy of the finished GDS must fail the check.
CHIP_CASES    := tests/cases/chip_finish
CHIP_SELFTEST := $(BUILD)/nagara_top/chip/selftest

chip-finish-selftest: $(BUILD)/nagara_top/final.gds
	mkdir -p $(CHIP_SELFTEST)
	$(PYTHON) $(CHIP_CASES)/make_cases.py $< $(CHIP_SELFTEST)
	for case in fill_over_cell pad_near_ring no_fill_missing; do \
	    if $(chip_check) --gds $(CHIP_SELFTEST)/$$case.gds > $(CHIP_SELFTEST)/$$case.log 2>&1; then \
	        echo "chip finish selftest $$case: the check passed its bad input"; exit 1; \
	    fi; \
	    grep -qF -f $(CHIP_CASES)/$$case.txt $(CHIP_SELFTEST)/$$case.log \
	        || { echo "chip finish selftest $$case: not reported: $$(cat $(CHIP_CASES)/$$case.txt)"; exit 1; }; \
	done
	@echo "chip finish selftest: every planted fault failed the check"

.PHONY: check-chip-finish check-chip-finish-long chip-finish-copy chip-finish-selftest
