# ==============================================================================
# fill_compare.mk : drawn fill against the raised rules, by extraction
# ==============================================================================

# Sign-off extracts with OpenROAD itself rather than the router, so these runs
# do too, on one thread as sign-off does.
EXTRACTOR_RUN    := openroad -no_splash -no_init -threads 1 -exit
FILL_COMPARE_DIR := $(BUILD)/fill_compare
FILL_CASE_DIR    := $(FILL_COMPARE_DIR)/case
FILL_LEVELS      := nagara_slice nagara_top
FILL_SOURCE      ?= the layouts of the sign-off run under $(BUILD)/signoff

# ------------------------------------------------------------------------------
# Small case
# ------------------------------------------------------------------------------
# One Metal3 wire with fill beside it, above it, below it and all three. Each
# filled case is extracted after its fill is made ground, and must match the
# kit's table for that context. The same fill left as fill must be refused.
FILL_CASES := beside above below all

fill_case_extract = EXTRACT_RULES=$(1) EXTRACT_SPEF=$(FILL_CASE_DIR)/$(2).spef \
	    $(EXTRACTOR_RUN) scripts/fill_extract.tcl > $(FILL_CASE_DIR)/$(2).log 2>&1 || \
	    { tail -5 $(FILL_CASE_DIR)/$(2).log; exit 1; }

fill-case: $(RCX_RULES)
	rm -rf $(FILL_CASE_DIR)
	mkdir -p $(FILL_CASE_DIR)
	for case in none $(FILL_CASES); do \
	    $(PYTHON) scripts/fill_case.py def $$case > $(FILL_CASE_DIR)/$$case.def; done
	for case in $(FILL_CASES); do \
	    FILL_LEFS=$(TECH_LEF) FILL_DEF=$(FILL_CASE_DIR)/$$case.def FILL_OUTPUT=$(FILL_CASE_DIR)/$$case.odb \
	        $(EXTRACTOR_RUN) scripts/fill_ground.tcl > $(FILL_CASE_DIR)/$$case.ground.log 2>&1 || \
	        { tail -5 $(FILL_CASE_DIR)/$$case.ground.log; exit 1; }; \
	    EXTRACT_DATABASE=$(FILL_CASE_DIR)/$$case.odb $(call fill_case_extract,$(KIT_RCX_RULES),$$case); done
	EXTRACT_LEFS=$(TECH_LEF) EXTRACT_DEF=$(FILL_CASE_DIR)/none.def $(call fill_case_extract,$(KIT_RCX_RULES),none)
	EXTRACT_LEFS=$(TECH_LEF) EXTRACT_DEF=$(FILL_CASE_DIR)/none.def $(call fill_case_extract,$(RCX_RULES),none.bound)
	EXTRACT_LEFS=$(TECH_LEF) EXTRACT_DEF=$(FILL_CASE_DIR)/all.def $(call fill_case_extract,$(KIT_RCX_RULES),all.unread)
	! $(PYTHON) scripts/fill_case.py check --rules $(KIT_RCX_RULES) all=$(FILL_CASE_DIR)/all.unread.spef \
	    > $(FILL_CASE_DIR)/unread.txt
	cat $(FILL_CASE_DIR)/unread.txt
	$(PYTHON) scripts/fill_case.py check --rules $(KIT_RCX_RULES) \
	    $(foreach case,none $(FILL_CASES),$(case)=$(FILL_CASE_DIR)/$(case).spef) | tee $(FILL_CASE_DIR)/case.txt
	$(PYTHON) scripts/fill_case.py check --rules $(RCX_RULES) none=$(FILL_CASE_DIR)/none.bound.spef \
	    | tee -a $(FILL_CASE_DIR)/case.txt

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# Each level is extracted three ways from sign-off's database, which holds the
# drawn fill: the kit's rules with fill unread, the kit's rules with fill as
# ground, and the raised rules with fill unread.
$(FILL_COMPARE_DIR)/%/ground.odb: $(BUILD)/signoff/%/layout/final.odb scripts/fill_ground.tcl
	mkdir -p $(@D)
	FILL_DATABASE=$< FILL_OUTPUT=$@ $(EXTRACTOR_RUN) scripts/fill_ground.tcl > $(@D)/ground.log 2>&1 || \
	    { tail -5 $(@D)/ground.log; exit 1; }

$(FILL_COMPARE_DIR)/%/kit.spef: $(BUILD)/signoff/%/layout/final.odb scripts/fill_extract.tcl
	mkdir -p $(@D)
	EXTRACT_DATABASE=$< EXTRACT_RULES=$(KIT_RCX_RULES) EXTRACT_SPEF=$@ \
	    $(EXTRACTOR_RUN) scripts/fill_extract.tcl > $(@D)/kit.log 2>&1 || { tail -5 $(@D)/kit.log; exit 1; }

$(FILL_COMPARE_DIR)/%/drawn.spef: $(FILL_COMPARE_DIR)/%/ground.odb scripts/fill_extract.tcl
	EXTRACT_DATABASE=$< EXTRACT_RULES=$(KIT_RCX_RULES) EXTRACT_SPEF=$@ \
	    $(EXTRACTOR_RUN) scripts/fill_extract.tcl > $(@D)/drawn.log 2>&1 || { tail -5 $(@D)/drawn.log; exit 1; }

$(FILL_COMPARE_DIR)/%/bound.spef: $(BUILD)/signoff/%/layout/final.odb $(RCX_RULES) scripts/fill_extract.tcl
	mkdir -p $(@D)
	EXTRACT_DATABASE=$< EXTRACT_RULES=$(RCX_RULES) EXTRACT_SPEF=$@ \
	    $(EXTRACTOR_RUN) scripts/fill_extract.tcl > $(@D)/bound.log 2>&1 || { tail -5 $(@D)/bound.log; exit 1; }

# A tighter upper end is the kit's rules with only a share of the bound's
# raise. It holds only while no net comes out below the drawn fill.
FILL_SHARE       ?= 0.85
FILL_SHARE_RULES := $(FILL_COMPARE_DIR)/share_rcx_nom.rules

$(FILL_SHARE_RULES): $(KIT_RCX_RULES) $(RCX_RULES) scripts/fill_rcx_share.py
	mkdir -p $(@D)
	$(PYTHON) scripts/fill_rcx_share.py $(KIT_RCX_RULES) $(RCX_RULES) --share $(FILL_SHARE) --output $@

$(FILL_COMPARE_DIR)/%/share.spef: $(BUILD)/signoff/%/layout/final.odb $(FILL_SHARE_RULES) scripts/fill_extract.tcl
	mkdir -p $(@D)
	EXTRACT_DATABASE=$< EXTRACT_RULES=$(FILL_SHARE_RULES) EXTRACT_SPEF=$@ \
	    $(EXTRACTOR_RUN) scripts/fill_extract.tcl > $(@D)/share.log 2>&1 || { tail -5 $(@D)/share.log; exit 1; }

FILL_WAYS          := kit drawn bound share
FILL_COMPARE_SPEFS := $(foreach level,$(FILL_LEVELS),$(foreach way,$(FILL_WAYS),$(FILL_COMPARE_DIR)/$(level)/$(way).spef))

$(FILL_COMPARE_DIR)/summary.rst: $(FILL_COMPARE_SPEFS) scripts/fill_compare.py $(MAKEFILE_LIST)
	$(PYTHON) scripts/fill_compare.py --source "$(FILL_SOURCE)" --share $(FILL_SHARE) --nets $(FILL_COMPARE_DIR)/nets.tsv --output $@ \
	    $(foreach level,$(FILL_LEVELS),--level $(level) $(BUILD)/signoff/$(level)/layout/final.def \
	    $(foreach way,$(FILL_WAYS),$(FILL_COMPARE_DIR)/$(level)/$(way).spef))

fill-comparison: $(FILL_COMPARE_DIR)/summary.rst
	cat $<

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each bad input must be refused: a layout without fill, a drawn extraction
# that is the kit's own, a level's figures under another level's name and
# raised rules that raise nothing.
FILL_SELFTEST := $(FILL_COMPARE_DIR)/selftest
fill_spefs     = $(foreach way,$(2),$(FILL_COMPARE_DIR)/$(1)/$(way).spef)

fill-selftest: fill-case $(FILL_COMPARE_SPEFS)
	rm -rf $(FILL_SELFTEST)
	mkdir -p $(FILL_SELFTEST)
	! FILL_LEFS=$(TECH_LEF) FILL_DEF=$(FILL_CASE_DIR)/none.def FILL_OUTPUT=$(FILL_SELFTEST)/none.odb \
	    $(EXTRACTOR_RUN) scripts/fill_ground.tcl > $(FILL_SELFTEST)/no_fill.log 2>&1
	grep -q "holds no fill" $(FILL_SELFTEST)/no_fill.log
	! $(PYTHON) scripts/fill_compare.py --source test --share $(FILL_SHARE) --nets $(FILL_SELFTEST)/nets.tsv \
	    --output $(FILL_SELFTEST)/summary.rst --level nagara_slice $(BUILD)/signoff/nagara_slice/layout/final.def \
	    $(call fill_spefs,nagara_slice,kit kit bound share)
	! $(PYTHON) scripts/fill_compare.py --source test --share $(FILL_SHARE) --nets $(FILL_SELFTEST)/nets.tsv \
	    --output $(FILL_SELFTEST)/summary.rst --level nagara_top $(BUILD)/signoff/nagara_top/layout/final.def \
	    $(call fill_spefs,nagara_slice,$(FILL_WAYS))
	! $(PYTHON) scripts/fill_rcx_share.py $(KIT_RCX_RULES) $(KIT_RCX_RULES) --share $(FILL_SHARE) \
	    --output $(FILL_SELFTEST)/share.rules
	@echo "fill-selftest: every bad input refused"

.PHONY: fill-case fill-comparison fill-selftest
