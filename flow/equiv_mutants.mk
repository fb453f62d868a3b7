# ==============================================================================
# equiv_mutants.mk : surviving mutants proved against the RTL from reset
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Each mutant is one change of a slice unit's RTL, given as a patch. A proof
# passes only when the checker finds the mutated unit equal to the working one
# at every output after a reset, under any later inputs and resets. That
# covers the unit in any slice of the chip.
MUTANT_DIR     = $(BUILD)/equiv_mutants
MUTANT_CASES  := tests/cases/mutants
MUTANT_PROVED := first_lane_count entry_store_unreset

# A mutant that the testbench kills, which the checker must report as a
# difference
MUTANT_REFUTED := second_lane_count

# The finder alone, with every input free
first_lane_count_UNIT   := cluster_finder
first_lane_count_FILES  := rtl/common/clock_gate.sv rtl/slice/cluster_finder.sv
second_lane_count_UNIT  := $(first_lane_count_UNIT)
second_lane_count_FILES := $(first_lane_count_FILES)

# In reset the FIFO's entry gates are open and load the lane inputs, which the
# finder's lane registers hold cleared, so the entries clear as before. A
# wrapper clears the lane inputs in reset in the same way. A reset that acts
# between two clock edges is left out, because every slice reset lasts 16
# CCLK cycles or more (Nagara-SRC Specification, section 8.3).
entry_store_unreset_UNIT    := cluster_fifo_lanes
entry_store_unreset_FILES   := rtl/common/clock_gate.sv rtl/slice/cluster_fifo.sv
entry_store_unreset_WRAPPER := $(MUTANT_CASES)/cluster_fifo_lanes.sv
entry_store_unreset_RESETS  := edge

MUTANT_CLOCKS := clk
MUTANT_RESETS := rst_n
MUTANT_LIBS    = $(CELL_LIB_SLOW)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The working tree is the base side of every proof, and each mutant is a copy
# of the RTL with its patch.
mutant_root = $(if $(filter base_%,$(1)),.,$(MUTANT_DIR)/source/$(1))

$(MUTANT_DIR)/source/%/rtl: FORCE $(MUTANT_CASES)/%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(MUTANT_CASES)/$*.patch

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) side (base_MUTANT or MUTANT), $(2) mutant. No path of a unit is timed.
define mutant_synth_rules
$(MUTANT_DIR)/$(1)/1_synth.v: FORCE $(if $(filter base_%,$(1)),,$(MUTANT_DIR)/source/$(1)/rtl)
	$$(call synthesize,equiv_mutants/$(1))

$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_TOP        = $($(2)_UNIT)
$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_FILES      = $(addprefix $(call mutant_root,$(1))/,$($(2)_FILES)) $($(2)_WRAPPER)
$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_SDC        =
$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_LIBS       = $$(MUTANT_LIBS)
$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_TECH_LEF   = $(TECH_LEF)
$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_DONT_USE   = $(DONT_USE)
$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_NETLIST    = $(MUTANT_DIR)/$(1)/1_synth.v
$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_STAGES     = $(MUTANT_DIR)/$(1)/synth_stages
$(MUTANT_DIR)/$(1)/1_synth.v: export SYNTH_REPORTS    = $(MUTANT_DIR)/$(1)/reports
endef

MUTANTS = $(MUTANT_PROVED) $(MUTANT_REFUTED)

$(foreach mutant,$(MUTANTS),\
  $(eval $(call mutant_synth_rules,base_$(mutant),$(mutant)))\
  $(eval $(call mutant_synth_rules,$(mutant),$(mutant))))

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# $(1) mutant, $(2) the check of its verdict
mutant_proof_dir = $(MUTANT_DIR)/proof_$(1)

define mutant_rules
equiv-mutant-$(1): $(MUTANT_DIR)/base_$(1)/1_synth.v $(MUTANT_DIR)/$(1)/1_synth.v
	rm -rf $$(call mutant_proof_dir,$(1))
	mkdir -p $$(call mutant_proof_dir,$(1))/in
	cp $(MUTANT_DIR)/base_$(1)/1_synth.v $$(call mutant_proof_dir,$(1))/in/golden.v
	cp $(MUTANT_DIR)/$(1)/1_synth.v $$(call mutant_proof_dir,$(1))/in/candidate.v
	$$(call mutant_equivalence,$$(call mutant_proof_dir,$(1)),$($(1)_UNIT),$(MUTANT_CLOCKS),$$(MUTANT_LIBS),\
	    $(MUTANT_RESETS),$($(1)_RESETS))
	$$(call $(2),$$(call mutant_proof_dir,$(1)))
endef

$(foreach mutant,$(MUTANT_PROVED),$(eval $(call mutant_rules,$(mutant),mutant_passed)))
$(foreach mutant,$(MUTANT_REFUTED),$(eval $(call mutant_rules,$(mutant),mutant_refuted)))

# The refuted mutant runs first, so that a failing proof still leaves the
# checker tested.
equiv-mutants: $(addprefix equiv-mutant-,$(MUTANT_REFUTED) $(MUTANT_PROVED))

.PHONY: equiv-mutants $(addprefix equiv-mutant-,$(MUTANTS))
