# ==============================================================================
# masks.mk : the released slice held to release 1.5's layout
# ==============================================================================

MASK_LAYER_DEFINITIONS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# ------------------------------------------------------------------------------
# Release 1.5's layouts
# ------------------------------------------------------------------------------
# The slice's RTL is that of release 1.5, whose base layers are the masks of
# the first tape-out, and the slice's ECO tests compare their changes with
# it. A rebuild may place a cell or route a wire otherwise and still pass
# every check that compares an ECO with it, so the slice's final GDS and DEF
# are held to the fingerprint of run 012. The top is laid out from the head
# RTL, and its level of the fingerprint is skipped.
RELEASE_FINGERPRINT   := eco/release_1_5_layout.fingerprint
FINGERPRINT_LEVEL     := nagara_slice
FINGERPRINT_UNCHECKED := nagara_top
fingerprint            = $(PYTHON) scripts/checks/layout_fingerprint.py --layers $(MASK_LAYER_DEFINITIONS)
FINGERPRINT_FILES     := $(BUILD)/$(FINGERPRINT_LEVEL)/final.gds $(BUILD)/$(FINGERPRINT_LEVEL)/final.def
FINGERPRINT_LEVELS    := --level $(FINGERPRINT_LEVEL) $(FINGERPRINT_FILES) $(addprefix --skip ,$(FINGERPRINT_UNCHECKED))
FINGERPRINT_PASS      := $(BUILD)/checks/fingerprint/release_1_5_slice.pass

# The layout is read as it stands, so that the check never rebuilds it.
check-fingerprint:
	$(fingerprint) check $(RELEASE_FINGERPRINT) $(FINGERPRINT_LEVELS)

# The slice's ECO tests and its refused change start only from a slice that
# passes. No test of the top waits for the stamp.
$(FINGERPRINT_PASS): $(FINGERPRINT_FILES) $(RELEASE_FINGERPRINT) scripts/checks/layout_fingerprint.py
	$(fingerprint) check $(RELEASE_FINGERPRINT) $(FINGERPRINT_LEVELS)
	mkdir -p $(@D)
	echo "$(FINGERPRINT_FILES) match $(RELEASE_FINGERPRINT)" > $@

$(foreach test,$(ECO_TESTS),$(if $(filter $(FINGERPRINT_LEVEL),$($(test)_LEVEL)),\
    $(eval $(BUILD)/$(test)/start.odb: $(FINGERPRINT_PASS))))
eco-refused-test: $(FINGERPRINT_PASS)

# The fingerprint is written again only from run 012's own build, with the
# figures that its record gives for each level (run table, and the placed
# cells of the release record's table of figures).
RELEASE_BUILD    ?= /var/cache/nagara/rel15_build
RELEASE_SOURCE   := run 012's build of commit 3ebd042
RELEASE_FIGURES  := nagara_slice cells 16228 nagara_top cells 10722 \
                    nagara_slice cell_area_um2 309341 nagara_top cell_area_um2 203616 \
                    nagara_slice die_area_um2 1.16726e+06 nagara_top die_area_um2 1.18317e+07
RELEASE_LEFS      = $(subst $(BUILD)/,$(RELEASE_BUILD)/,$(sort $(foreach level,$(RELEASED_LEVELS),$(call level_lefs,$(level)))))

fingerprint-release:
	$(fingerprint) write $(RELEASE_FINGERPRINT) --source "$(RELEASE_SOURCE)" --lef $(RELEASE_LEFS) \
	    $(foreach level,$(RELEASED_LEVELS),--level $(level) $(RELEASE_BUILD)/$(level)/final.gds $(RELEASE_BUILD)/$(level)/final.def) \
	    $(shell printf -- '--recorded %s %s %s ' $(RELEASE_FIGURES))

# Synthetic levels: a copy written in the other order and without GDS dates
# must pass; a moved cell, a moved component, a moved Metal2 wire, a changed
# via, an unreadable and a missing GDS must fail. A second level, the first's
# copy under another name, may be skipped only by name, and a moved cell of
# the level still compared must fail.
FINGERPRINT_CASE = $(BUILD)/checks/selftest/layout_fingerprint
fingerprint_case = $(fingerprint) check $(FINGERPRINT_CASE)/probe.fingerprint \
                   --level probe_top $(FINGERPRINT_CASE)/$(1).gds $(FINGERPRINT_CASE)/$(1).def
fingerprint_skip_case = $(fingerprint) check $(FINGERPRINT_CASE)/two_levels.fingerprint \
                        --level probe_top $(FINGERPRINT_CASE)/$(1).gds $(FINGERPRINT_CASE)/$(1).def

fingerprint-selftest:
	rm -rf $(FINGERPRINT_CASE)
	$(PYTHON) tests/cases/layout_fingerprint/make_cases.py $(FINGERPRINT_CASE) --layers $(MASK_LAYER_DEFINITIONS)
	$(fingerprint) write $(FINGERPRINT_CASE)/probe.fingerprint --source "the probe case" \
	    --level probe_top $(FINGERPRINT_CASE)/released.gds $(FINGERPRINT_CASE)/released.def
	$(call fingerprint_case,released)
	$(call fingerprint_case,copy)
	! $(call fingerprint_case,cell_moved) > $(FINGERPRINT_CASE)/cell_moved.log
	grep -q "^FAIL: probe_top: Activ.drawing (1/0) differs: 8 shapes" $(FINGERPRINT_CASE)/cell_moved.log
	grep -q "^FAIL: probe_top: Metal1.drawing (8/0) differs" $(FINGERPRINT_CASE)/cell_moved.log
	grep -q "^FAIL: probe_top: component list differs" $(FINGERPRINT_CASE)/cell_moved.log
	! $(call fingerprint_case,component_moved) > $(FINGERPRINT_CASE)/component_moved.log
	grep -q "^FAIL: probe_top: component list differs" $(FINGERPRINT_CASE)/component_moved.log
	! $(call fingerprint_case,shape_moved) > $(FINGERPRINT_CASE)/shape_moved.log
	grep -q "^FAIL: probe_top: Metal2.drawing (10/0) differs: 6 shapes" $(FINGERPRINT_CASE)/shape_moved.log
	test "$$(grep -c '^FAIL' $(FINGERPRINT_CASE)/shape_moved.log)" = 1
	! $(call fingerprint_case,via_changed) > $(FINGERPRINT_CASE)/via_changed.log
	grep -q "^FAIL: probe_top: Via1.drawing (19/0) differs" $(FINGERPRINT_CASE)/via_changed.log
	! $(fingerprint) check $(FINGERPRINT_CASE)/probe.fingerprint --level probe_top $(FINGERPRINT_CASE)/unreadable.gds \
	    $(FINGERPRINT_CASE)/released.def 2> $(FINGERPRINT_CASE)/unreadable.log
	grep -q "^FAIL: unreadable GDS" $(FINGERPRINT_CASE)/unreadable.log
	! $(call fingerprint_case,missing) 2> $(FINGERPRINT_CASE)/missing.log
	grep -q "^FAIL: missing GDS" $(FINGERPRINT_CASE)/missing.log
	{ cat $(FINGERPRINT_CASE)/probe.fingerprint; \
	  sed -n '/^level /,$$p' $(FINGERPRINT_CASE)/probe.fingerprint | sed 's/^level probe_top$$/level probe_other/'; } \
	    > $(FINGERPRINT_CASE)/two_levels.fingerprint
	$(call fingerprint_skip_case,released) --skip probe_other > $(FINGERPRINT_CASE)/skip.log
	grep -qx "probe_other: not compared" $(FINGERPRINT_CASE)/skip.log
	! $(call fingerprint_skip_case,cell_moved) --skip probe_other > $(FINGERPRINT_CASE)/skip_moved.log
	grep -q "^FAIL: probe_top: component list differs" $(FINGERPRINT_CASE)/skip_moved.log
	! $(call fingerprint_skip_case,released) 2> $(FINGERPRINT_CASE)/skip_none.log
	grep -q "^FAIL: .* holds levels probe_other probe_top, given probe_top$$" $(FINGERPRINT_CASE)/skip_none.log
	! $(call fingerprint_case,released) --skip probe_absent 2> $(FINGERPRINT_CASE)/skip_absent.log
	grep -q "^FAIL: .* holds no level probe_absent to skip" $(FINGERPRINT_CASE)/skip_absent.log
	@echo "fingerprint selftest: moved cells, a moved wire and a changed via failed, the copy passed, a skip is named"

.PHONY: check-fingerprint fingerprint-release fingerprint-selftest
