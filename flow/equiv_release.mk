# ==============================================================================
# equiv_release.mk : the slice's working RTL against release 1.2
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Release 1.2's RTL is taken from its commit, so the proof needs nothing but
# the repository and its history. The top is left out, because its head RTL
# decodes fast command 011 and so differs from release 1.2's in function.
RELEASE_BASE        := 3ba640a779f2af49007875fb70e9935764ea8eb2
RELEASE_DIR          = $(BUILD)/equiv_release
RELEASE_LEVELS      := nagara_slice
RELEASE_FAULT       := tests/cases/equiv_fault/threshold_gate.patch
RELEASE_FAULT_LEVEL := nagara_slice

nagara_slice_RELEASE_CLOCKS := cclk

# Each gate is also held open while its bank's reset is asserted, so that the
# bank is clocked into its reset value. The checker counts an edge at which a
# reset port is released as a load through that open gate, which the
# reset synchronizers rule out on the chip, so the reset ports are held
# inactive and the proof covers operation after reset.
nagara_slice_RELEASE_RESETS := rst_n cfg_rst_n

release_libs = $(abspath $($(1)_SYNTH_LIBS))

nagara_slice_RELEASE_PREPARE :=

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Three sides: base (release 1.2), new (the working tree) and fault (the
# working tree with the planted fault).
release_root  = $(if $(filter new,$(2)),.,$(RELEASE_DIR)/source/$(2))
release_field = $(shell $(PYTHON) scripts/design_info.py $(call release_root,$(1),$(2))/$($(1)_DESIGN) $(3))
release_files = $(addprefix $(call release_root,$(1),$(2))/,$(call release_field,$(1),$(2),files))
release_incs  = $(addprefix $(call release_root,$(1),$(2))/,$(call release_field,$(1),$(2),inc))
release_tree  = $(if $(filter new,$(1)),,$(RELEASE_DIR)/source/$(1)/design.json)

$(RELEASE_DIR)/source/base/design.json: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_BASE) rtl design.json designs | tar -x -C $(@D)

$(RELEASE_DIR)/source/fault/design.json: FORCE $(RELEASE_FAULT)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl designs design.json $(@D)
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(RELEASE_FAULT)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Every side is synthesized as the level's own netlist is, with the working
# tree's constraints.
define release_synth_rules
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: FORCE $(call release_tree,$(2)) $$($(1)_LIBRARY_FILES)
	$$(call synthesize,equiv_release/$(1)/$(2))

$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_TOP        = $$(call release_field,$(1),$(2),top)
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_FILES      = $$(call release_files,$(1),$(2))
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_INCLUDES   = $$(call release_incs,$(1),$(2))
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_DEFINES    = $$(call release_field,$(1),$(2),defines)
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_SDC        = $$($(1)_SDC)
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_SDC_DIRS   = $(SIGNOFF_DIR)
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_LIBS       = $$(call release_libs,$(1))
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_TECH_LEF   = $(TECH_LEF)
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_DONT_USE   = $$($(1)_DONT_USE)
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_BLACKBOXES = $$($(1)_BLACKBOXES)
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_LIBRARY_FILES = $$($(1)_LIBRARY_FILES)
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_NETLIST    = $(RELEASE_DIR)/$(1)/$(2)/1_synth.v
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_STAGES     = $(RELEASE_DIR)/$(1)/$(2)/synth_stages
$(RELEASE_DIR)/$(1)/$(2)/1_synth.v: export SYNTH_REPORTS    = $(RELEASE_DIR)/$(1)/$(2)/reports
endef

$(foreach level,$(RELEASE_LEVELS),\
  $(foreach side,base new,$(eval $(call release_synth_rules,$(level),$(side)))))
$(eval $(call release_synth_rules,$(RELEASE_FAULT_LEVEL),fault))

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# $(1) level, $(2) candidate side, $(3) proof folder. Release 1.2's netlist is
# the golden, and the ports of the black boxes come from release 1.2's RTL.
release_proof_dir = $(RELEASE_DIR)/$(1)/proof_$(2)
release_prepare   = $(PYTHON) scripts/equiv/prepare_netlist.py $(1) $($(2)_RELEASE_PREPARE) > $(3)

define release_proof
	rm -rf $(3)
	mkdir -p $(3)/in $(3)/ports
	$(call release_prepare,$(RELEASE_DIR)/$(1)/base/1_synth.v,$(1),$(3)/in/golden.v)
	$(call release_prepare,$(RELEASE_DIR)/$(1)/$(2)/1_synth.v,$(1),$(3)/in/candidate.v)
	$(call release_boxes,$(3),$(call design_field,$(1),top),$(call release_libs,$(1)),$($(1)_BLACKBOXES),$(call release_files,$(1),base) $($(1)_LIBRARY_FILES))
	$(call release_equivalence,$(3),$(call design_field,$(1),top),$($(1)_RELEASE_CLOCKS),$(call release_libs,$(1)),$($(1)_RELEASE_RESETS))
endef

define release_level_rules
equiv-release-$(1): $(RELEASE_DIR)/$(1)/base/1_synth.v $(RELEASE_DIR)/$(1)/new/1_synth.v
	$$(call release_proof,$(1),new,$$(call release_proof_dir,$(1),new))
	$$(call release_passed,$$(call release_proof_dir,$(1),new))
endef

$(foreach level,$(RELEASE_LEVELS),$(eval $(call release_level_rules,$(level))))

# The planted fault must end as a reported difference. A proof that
# crashes, runs out of time or cannot decide fails this test too.
RELEASE_FAULT_DIR = $(call release_proof_dir,$(RELEASE_FAULT_LEVEL),fault)

equiv-release-fault: $(RELEASE_DIR)/$(RELEASE_FAULT_LEVEL)/base/1_synth.v $(RELEASE_DIR)/$(RELEASE_FAULT_LEVEL)/fault/1_synth.v
	$(call release_proof,$(RELEASE_FAULT_LEVEL),fault,$(RELEASE_FAULT_DIR))
	$(call release_refuted,$(RELEASE_FAULT_DIR))

# The fault runs first, so that a failing level still leaves the checker tested.
equiv-release: equiv-release-fault $(addprefix equiv-release-,$(RELEASE_LEVELS))

.PHONY: equiv-release equiv-release-fault $(addprefix equiv-release-,$(RELEASE_LEVELS))
