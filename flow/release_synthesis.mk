# ==============================================================================
# release_synthesis.mk : released slice against release 1.5's synthesis
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Release 1.5, whose sources the released slice's layout was built from
RELEASE_1_5_COMMIT := 3ebd042d124a1541ce8398ab6a8321a468823678

# The slice is synthesized from the working tree and from release 1.5's
# commit with one script, one set of libraries and one set of settings, and
# the two netlists must be equal byte for byte. Each side reads its own
# design files and constraints. The top is laid out from the head RTL, whose
# function differs from release 1.5's, so it is not compared.
RELEASE_SYNTH_NAME   ?= release_synthesis
RELEASE_SYNTH_DIR     = $(BUILD)/$(RELEASE_SYNTH_NAME)
RELEASE_SYNTH_LEVELS := nagara_slice
RELEASE_SYNTH_TREES  := design.json designs rtl constraints
RELEASE_SYNTH_HEAD   ?= .

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Two sides: head (the working tree, or RELEASE_SYNTH_HEAD) and release.
release_synth_root   = $(if $(filter head,$(1)),$(RELEASE_SYNTH_HEAD),$(RELEASE_SYNTH_DIR)/source)
release_synth_prefix = $(if $(filter .,$(call release_synth_root,$(1))),,$(call release_synth_root,$(1))/)
release_synth_design = $(call release_synth_prefix,$(2))$($(1)_DESIGN)
release_synth_field  = $(shell $(PYTHON) scripts/design_info.py $(call release_synth_design,$(1),$(2)) $(3))
release_synth_paths  = $(addprefix $(call release_synth_prefix,$(2)),$(call release_synth_field,$(1),$(2),$(3)))

$(RELEASE_SYNTH_DIR)/source/design.json: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_1_5_COMMIT) $(RELEASE_SYNTH_TREES) | tar -xm -C $(@D)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) level, $(2) side
define release_synth_rules
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: FORCE $(if $(filter release,$(2)),$(RELEASE_SYNTH_DIR)/source/design.json) \
                                          $$($(1)_LIBRARY_FILES)
	@test -s $$(call release_synth_design,$(1),$(2)) || { echo "FAIL: missing $$(call release_synth_design,$(1),$(2))"; exit 1; }
	@for lib in $$($(1)_SYNTH_LIBS); do test -s $$$$lib || { echo "FAIL: missing $$$$lib"; exit 1; }; done
	rm -f $$@
	$$(call synthesize,$(RELEASE_SYNTH_NAME)/$(1)/$(2))
	@test -s $$@ || { echo "FAIL: no netlist in $$@"; exit 1; }

$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_TOP        = $$(call release_synth_field,$(1),$(2),top)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_FILES      = $$(call release_synth_paths,$(1),$(2),files)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_INCLUDES   = $$(call release_synth_paths,$(1),$(2),inc)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_DEFINES    = $$(call release_synth_field,$(1),$(2),defines)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_SDC        = $$(call release_synth_paths,$(1),$(2),sdc)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_SDC_DIRS   = $(SIGNOFF_DIR)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_LIBS       = $$($(1)_SYNTH_LIBS)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_TECH_LEF   = $(TECH_LEF)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_DONT_USE   = $$($(1)_DONT_USE)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_BLACKBOXES = $$($(1)_BLACKBOXES)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_LIBRARY_FILES = $$($(1)_LIBRARY_FILES)
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_NETLIST    = $(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_STAGES     = $(RELEASE_SYNTH_DIR)/$(1)/$(2)/synth_stages
$(RELEASE_SYNTH_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_REPORTS    = $(RELEASE_SYNTH_DIR)/$(1)/$(2)/reports
endef

$(foreach level,$(RELEASE_SYNTH_LEVELS),\
  $(foreach side,head release,$(eval $(call release_synth_rules,$(level),$(side)))))

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
# Every level is compared, and the check fails at the end if any differs.
check-release-synthesis: $(foreach level,$(RELEASE_SYNTH_LEVELS),\
                           $(RELEASE_SYNTH_DIR)/$(level)/head/1_synth.v $(RELEASE_SYNTH_DIR)/$(level)/release/1_synth.v)
	@failed=""; \
	for level in $(RELEASE_SYNTH_LEVELS); do \
	    head=$(RELEASE_SYNTH_DIR)/$$level/head/1_synth.v; \
	    release=$(RELEASE_SYNTH_DIR)/$$level/release/1_synth.v; \
	    if [ -s $$head ] && [ -s $$release ] && cmp -s $$release $$head; then \
	        echo "$$level: equal to release 1.5's netlist ($$(wc -l < $$head) lines)"; \
	    else \
	        echo "FAIL: $$level: the head's netlist differs from release 1.5's ($$(cmp $$release $$head 2>&1 | head -n 1))"; \
	        failed="$$failed $$level"; \
	    fi; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL: release synthesis differs at:$$failed"; exit 1; }
	@echo "PASS: $(RELEASE_SYNTH_LEVELS) synthesizes as release 1.5 did ($(RELEASE_1_5_COMMIT))"

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# A copy of the working tree with the slice's window timer counting down
# instead of up. The check must report the slice as different.
RELEASE_SYNTH_FAULT_DIR = $(RELEASE_SYNTH_DIR)/selftest/fault

release-synthesis-selftest:
	rm -rf $(RELEASE_SYNTH_DIR)/selftest
	mkdir -p $(RELEASE_SYNTH_FAULT_DIR)
	cp -r $(RELEASE_SYNTH_TREES) $(RELEASE_SYNTH_FAULT_DIR)/
	perl -pi -e 's/(timer\s*<=\s*timer\s*)\+/$$1-/ and $$found = 1; END { die "window timer not found\n" unless $$found }' \
	    $(RELEASE_SYNTH_FAULT_DIR)/rtl/slice/window_buffer.sv
	! $(MAKE) --no-print-directory check-release-synthesis RELEASE_SYNTH_NAME=$(RELEASE_SYNTH_NAME)/selftest \
	    RELEASE_SYNTH_HEAD=$(RELEASE_SYNTH_FAULT_DIR) > $(RELEASE_SYNTH_DIR)/selftest/check.log 2>&1
	grep -q "^FAIL: release synthesis differs at: nagara_slice$$" $(RELEASE_SYNTH_DIR)/selftest/check.log \
	    || { tail -n 20 $(RELEASE_SYNTH_DIR)/selftest/check.log; exit 1; }
	@echo "release synthesis selftest: the planted change of the slice reported"

.PHONY: check-release-synthesis release-synthesis-selftest
