# ==============================================================================
# Makefile : Nagara-SRC synthesis, layout and checks
# ==============================================================================

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SECONDARY:

THREADS       ?= 4
PYTHON        ?= python3
BUILD         := build
PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
SIGNOFF       ?= signoff
SIGNOFF_DIR   ?= /opt/signoff

# Every router run takes LAYOUT_THREADS, whatever THREADS says, so that a
# rebuild gives the released layout on any machine. A run at another thread
# count need not give the same layout. Four lets the two ECO layouts of a
# sign-off wave and a sign-off run go side by side on 15 cores. THREADS is
# left to synthesis, sign-off, the simulator and the checks.
LAYOUT_THREADS := 4

export THREADS LAYOUT_THREADS PDK_ROOT
export TMPDIR := /tmp

include tools/tools.mk
include tools/checks.mk

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
# Sign-off reads the kit through the IHP platform of the open flow, so the
# layout takes its LEF and cell Liberty from there, and from the kit where the
# platform has none (the top's SRAMs). SRAM Liberty always comes from the kit,
# because the platform's copies give the read data pins a capacitance limit
# of 6.4e-14 pF.
KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
view           = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))

TECH_LEF      := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF      := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
CELL_LIB_SLOW := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
CELL_LIB_FAST := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
CELL_LIB_TYP  := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)
RC_FILE       := $(PLATFORM)/setRC.tcl
LAYER_MAP     := $(PLATFORM)/sg13g2.map
CELL_GDS      := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
sram_gds       = $(call view,gds,$(1).gds,sg13g2_sram)
sram_lef       = $(call view,lef,$(1).lef,sg13g2_sram)
sram_lib_slow  = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
sram_lib_fast  = $(KIT)/sg13g2_sram/lib/$(1)_fast_1p32V_m55C.lib
sram_lib_typ   = $(KIT)/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib

# The plain clock gate and the bus holder have no use here, and the
# double-drive reset flop is left out. The top also bars the pads, which the
# mapper would otherwise take for buffers once their Liberty is read.
DONT_USE      := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

include flow/rcx.mk

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# The released chip's levels and those of Nagara-SRC-L, the long-latency
# derivative built from the same RTL.
RELEASED_LEVELS := nagara_slice nagara_top
LONG_LEVELS     := nagara_slice_long nagara_top_long
LEVELS          := $(RELEASED_LEVELS) $(LONG_LEVELS)
STAGES := floorplan place cts route finish

nagara_slice_DESIGN     := designs/nagara_slice.json
nagara_slice_MACROS     := RM_IHPSG13_1P_512x64_c2_bm_bist
nagara_slice_BLACKBOXES :=
nagara_slice_LIBS_SLOW  :=
nagara_slice_LIBS_FAST  :=
nagara_slice_LEFS       :=
nagara_slice_GDS        :=
nagara_slice_LIBRARY_FILES :=
nagara_slice_DONT_USE   := $(DONT_USE)

nagara_top_DESIGN       := design.json
nagara_top_MACROS       := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
nagara_top_PADS         := sg13g2_IOPadIn sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA sg13g2_IOPadAnalog \
                           sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
nagara_top_BLACKBOXES   := nagara_slice nagara_afe $(nagara_top_PADS)
# The slice is a black box at the top, timed and placed from the views of its
# routed layout, so the top's stages wait for those views. The pads take
# their Liberty from the kit, whose files alone hold the analog pad, and
# their LEF and GDS from the platform, as sign-off reads them.
IO_LIB                  := $(KIT)/sg13g2_io/lib/sg13g2_io
nagara_top_LIBS_SLOW    := views/afe/nagara_afe_slow.lib $(BUILD)/nagara_slice/views/nagara_slice_slow.lib \
                           $(IO_LIB)_slow_1p08V_3p0V_125C.lib
nagara_top_LIBS_FAST    := views/afe/nagara_afe_fast.lib $(BUILD)/nagara_slice/views/nagara_slice_fast.lib \
                           $(IO_LIB)_fast_1p32V_3p6V_m40C.lib
nagara_top_LEFS         := $(call view,lef,sg13g2_io.lef,sg13g2_io) $(call view,lef,bondpad_70x70.lef,sg13g2_io) \
                           views/afe/nagara_afe.lef $(BUILD)/nagara_top/views/nagara_slice.lef
nagara_top_GDS          := $(call view,gds,sg13g2_io.gds,sg13g2_io) $(call view,gds,bondpad_70x70.gds,sg13g2_io) \
                           $(BUILD)/nagara_slice/final.gds
# Synthesis maps no analog pad, whose timing tables it rejects. It reads the
# platform's pad Liberty, which lacks that cell, and takes the analog pad as a
# black box from its module in the kit's Verilog.
nagara_top_SYNTH_LIBS    = $(subst $(IO_LIB)_slow_1p08V_3p0V_125C.lib,$(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib,\
                           $(call level_libs_slow,nagara_top))
nagara_top_LIBRARY_FILES := $(BUILD)/nagara_top/pads/sg13g2_IOPadAnalog.v
nagara_top_DONT_USE     := $(DONT_USE) sg13g2_IOPad*

# Wire estimates of each level, each fitted to sign-off's extraction of its
# own layout (Nagara-SRC Path Correlation).
nagara_slice_RC_FILE    := flow/nagara_slice/wire_rc.tcl
nagara_top_RC_FILE      := flow/nagara_top/wire_rc.tcl

# Nagara-SRC-L, built from the same RTL with NAGARA_LONG. Its slice holds one
# 1,024-row ring macro a side, and its top reads that slice's views.
nagara_slice_long_DESIGN     := designs/nagara_slice_long.json
nagara_slice_long_MACROS     := RM_IHPSG13_1P_1024x64_c2_bm_bist
nagara_slice_long_BLACKBOXES :=
nagara_slice_long_LIBS_SLOW  :=
nagara_slice_long_LIBS_FAST  :=
nagara_slice_long_LEFS       :=
nagara_slice_long_GDS        :=
nagara_slice_long_LIBRARY_FILES :=
nagara_slice_long_DONT_USE   := $(DONT_USE)
nagara_slice_long_RC_FILE    := flow/nagara_slice_long/wire_rc.tcl
# Its stage scripts source the released slice's, whose files its stamps
# take too.
nagara_slice_long_SHARES     := nagara_slice

nagara_top_long_DESIGN       := designs/nagara_top_long.json
nagara_top_long_MACROS       := $(nagara_top_MACROS)
nagara_top_long_BLACKBOXES   := nagara_slice_long nagara_afe $(nagara_top_PADS)
nagara_top_long_LIBS_SLOW    := views/afe/nagara_afe_slow.lib $(BUILD)/nagara_slice_long/views/nagara_slice_long_slow.lib \
                                $(IO_LIB)_slow_1p08V_3p0V_125C.lib
nagara_top_long_LIBS_FAST    := views/afe/nagara_afe_fast.lib $(BUILD)/nagara_slice_long/views/nagara_slice_long_fast.lib \
                                $(IO_LIB)_fast_1p32V_3p6V_m40C.lib
nagara_top_long_LEFS         := $(call view,lef,sg13g2_io.lef,sg13g2_io) $(call view,lef,bondpad_70x70.lef,sg13g2_io) \
                                views/afe/nagara_afe.lef $(BUILD)/nagara_top_long/views/nagara_slice_long.lef
nagara_top_long_GDS          := $(call view,gds,sg13g2_io.gds,sg13g2_io) $(call view,gds,bondpad_70x70.gds,sg13g2_io) \
                                $(BUILD)/nagara_slice_long/final.gds
nagara_top_long_SYNTH_LIBS    = $(subst $(IO_LIB)_slow_1p08V_3p0V_125C.lib,$(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib,\
                                $(call level_libs_slow,nagara_top_long))
nagara_top_long_LIBRARY_FILES := $(BUILD)/nagara_top_long/pads/sg13g2_IOPadAnalog.v
nagara_top_long_DONT_USE     := $(nagara_top_DONT_USE)
nagara_top_long_RC_FILE      := flow/nagara_top/wire_rc.tcl
nagara_top_long_SHARES       := nagara_top


# Views of each level for the layout
level_lefs      = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$($(1)_MACROS),$(call sram_lef,$(macro))) $($(1)_LEFS)
level_libs_slow = $(CELL_LIB_SLOW) $($(1)_LIBS_SLOW) $(foreach macro,$($(1)_MACROS),$(call sram_lib_slow,$(macro)))
level_libs_fast = $(CELL_LIB_FAST) $($(1)_LIBS_FAST) $(foreach macro,$($(1)_MACROS),$(call sram_lib_fast,$(macro)))
level_libs_typ  = $(CELL_LIB_TYP) $(foreach macro,$($(1)_MACROS),$(call sram_lib_typ,$(macro)))

# Timing at the lower end of the fill's range, outside the layout, reads the
# slice's views extracted without fill.
level_libs_slow_lower = $(subst /nagara_slice_long_slow.lib,/nagara_slice_long_slow_lower.lib,\
                        $(subst /nagara_slice_slow.lib,/nagara_slice_slow_lower.lib,$(call level_libs_slow,$(1))))
level_libs_fast_lower = $(subst /nagara_slice_long_fast.lib,/nagara_slice_long_fast_lower.lib,\
                        $(subst /nagara_slice_fast.lib,/nagara_slice_fast_lower.lib,$(call level_libs_fast,$(1))))

design_field = $(if $(wildcard $($(1)_DESIGN)),$(shell $(PYTHON) scripts/design_info.py $($(1)_DESIGN) $(2)))

# Stage sources besides the shared library and the level's setup.tcl
floorplan_SOURCES := floorplan.tcl pdn.tcl scan.tcl
place_SOURCES     := place.tcl scan.tcl
cts_SOURCES       := clock.tcl
route_SOURCES     := route.tcl
finish_SOURCES    := finish.tcl bond_pads.tcl

# The finish stage also reads the metal fill and, at the top, the bond pads
finish_FILES_nagara_slice := flow/lib/metal_fill.tcl flow/fill/nagara_slice.json
finish_FILES_nagara_top   := flow/lib/metal_fill.tcl flow/fill/nagara_top.json
finish_FILES_nagara_slice_long := flow/lib/metal_fill.tcl flow/fill/nagara_slice_long.json
finish_FILES_nagara_top_long   := flow/lib/metal_fill.tcl flow/fill/nagara_top.json

floorplan_OUT := 2_floorplan
place_OUT     := 3_place
cts_OUT       := 4_cts
route_OUT     := 5_route
finish_OUT    := 6_final
place_PREVIOUS     := floorplan
cts_PREVIOUS       := place
route_PREVIOUS     := cts
finish_PREVIOUS    := route

FLOW_LIBRARY := flow/lib/common.tcl flow/lib/run_stage.tcl flow/lib/spares.tcl

.PHONY: FORCE help
FORCE:

help:
	@echo "make LEVEL-STAGE            LEVEL: $(LEVELS); STAGE: synth $(STAGES)"
	@echo "make equiv-nagara_slice     placed slice netlist against the RTL"
	@echo "make equiv-release          the slice's RTL against release 1.2's, and a planted fault"
	@echo "make equiv-mutants          surviving mutants of the slice against its RTL, from reset"
	@echo "make check-clock-tree-cts   both levels' clock trees before routing"
	@echo "make checks-long            the own checks on Nagara-SRC-L, in build/checks_long"
	@echo "make check-clock-tree-cts-long  both Nagara-SRC-L levels' clock trees before routing"
	@echo "make path-correlation       slice paths on wire estimates against sign-off"
	@echo "make path-correlation-top   the top's wire estimates and clock arrivals against both ends of the fill"
	@echo "make power                  chip power of the workload by supply, domain, kind and unit"
	@echo "make density-table          doc/density.rst from the kit's density deck on a chip GDS"
	@echo "make power-banks            register banks of the RTL with their load duty on the workload"
	@echo "make power-measurement      doc/power_measurement.rst from a build's power run and bank census"
	@echo "make check-floorplan        placed slice against its floorplan and scan targets"
	@echo "make early-LEVEL            sign-off constraint checks before routing"
	@echo "make check-fingerprint      routed slice against release 1.5's layout fingerprint"
	@echo "make eco-tests              the metal-only ECO tests of both levels and their sign-off runs"
	@echo "make spare-pictures         both routed levels with their spare groups marked"
	@echo "make handoff                views of both levels for the integrator, in build/handoff"
	@echo "make power-long             chip power of the workload on Nagara-SRC-L"
	@echo "make handoff-long           views of both Nagara-SRC-L levels, in build/handoff_long"
	@echo "make ci                     the checks of every landing (.ci/run)"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
define synth_rules
$(1)_FILES   = $$(call design_field,$(1),files)
$(1)_SDC     = $$(call design_field,$(1),sdc)
$(1)_SYNTH_LIBS ?= $$(call level_libs_slow,$(1))

# The design file also holds the testbench, which leaves the netlist alone, so
# the stamp takes only the fields that synthesis reads.
$(BUILD)/$(1)/stamps/synth.sha: FORCE $$($(1)_LIBS_SLOW)
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_FILES) $$($(1)_SDC) $(SYNTH_TOOL_FILES) $$($(1)_LIBS_SLOW) \
	    --setting "top=$$(call design_field,$(1),top)" --setting "inc=$$(call design_field,$(1),inc)" \
	    --setting "defines=$$(call design_field,$(1),defines)" \
	    --setting "libs=$$($(1)_SYNTH_LIBS)" --setting "dont_use=$$($(1)_DONT_USE)" \
	    --setting "blackboxes=$$($(1)_BLACKBOXES)" --setting "library=$$($(1)_LIBRARY_FILES)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	$$(call synthesize,$(1))

$(1)-synth: $(BUILD)/$(1)/1_synth.v

$(BUILD)/$(1)/1_synth.v: export SYNTH_TOP        = $$(call design_field,$(1),top)
$(BUILD)/$(1)/1_synth.v: export SYNTH_FILES      = $$($(1)_FILES)
$(BUILD)/$(1)/1_synth.v: export SYNTH_INCLUDES   = $$(call design_field,$(1),inc)
$(BUILD)/$(1)/1_synth.v: export SYNTH_DEFINES    = $$(call design_field,$(1),defines)
$(BUILD)/$(1)/1_synth.v: export SYNTH_SDC        = $$($(1)_SDC)
$(BUILD)/$(1)/1_synth.v: export SYNTH_SDC_DIRS   = $(SIGNOFF_DIR)
$(BUILD)/$(1)/1_synth.v: export SYNTH_LIBS       = $$($(1)_SYNTH_LIBS)
$(BUILD)/$(1)/1_synth.v: export SYNTH_TECH_LEF   = $(TECH_LEF)
$(BUILD)/$(1)/1_synth.v: export SYNTH_DONT_USE   = $$($(1)_DONT_USE)
$(BUILD)/$(1)/1_synth.v: export SYNTH_BLACKBOXES = $$($(1)_BLACKBOXES)
$(BUILD)/$(1)/1_synth.v: export SYNTH_LIBRARY_FILES = $$($(1)_LIBRARY_FILES)
$(BUILD)/$(1)/1_synth.v: export SYNTH_NETLIST    = $(BUILD)/$(1)/1_synth.v
$(BUILD)/$(1)/1_synth.v: export SYNTH_STAGES     = $(BUILD)/$(1)/synth_stages
$(BUILD)/$(1)/1_synth.v: export SYNTH_REPORTS    = $(BUILD)/$(1)/reports/synth
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# The slice's abstract closes every layer over the whole block and a little
# beyond, its own pins included, so that no wire of the top could reach a pin
# without a short. The top reads a copy whose obstructions end at the outline
# and leave each pin open.
$(BUILD)/nagara_top/views/nagara_slice.lef: $(BUILD)/nagara_slice/views/nagara_slice.lef flow/nagara_top/slice_abstract.py
	mkdir -p $(@D)
	$(PYTHON) flow/nagara_top/slice_abstract.py $< $@

$(BUILD)/nagara_top_long/views/nagara_slice_long.lef: $(BUILD)/nagara_slice_long/views/nagara_slice_long.lef \
                                                     flow/nagara_top/slice_abstract.py
	mkdir -p $(@D)
	$(PYTHON) flow/nagara_top/slice_abstract.py $< $@

$(BUILD)/%/pads/sg13g2_IOPadAnalog.v: $(KIT)/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(@D)
	sed -n '/^module sg13g2_IOPadAnalog /,/^endmodule/p' $< > $@
	grep -q '^endmodule' $@

$(BUILD)/nagara_top/stamps/synth.sha: $(nagara_top_LIBRARY_FILES)
$(BUILD)/nagara_top_long/stamps/synth.sha: $(nagara_top_long_LIBRARY_FILES)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) input file of the stage
define stage_rules
$(BUILD)/$(1)/stamps/$(2).sha: FORCE $$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST) $$($(1)_LEFS)
	@$(PYTHON) scripts/stamp.py $$@ $(FLOW_LIBRARY) flow/$(1)/setup.tcl $$($(1)_RC_FILE) \
	    $$(wildcard $$(foreach dir,$(1) $$($(1)_SHARES),$$(addprefix flow/$$(dir)/,$$($(2)_SOURCES)))) $$($(2)_FILES_$(1)) $$($(1)_SDC) \
	    $$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST) $$($(1)_LEFS) \
	    --setting "lefs=$$(call level_lefs,$(1))" --setting "libs=$$(call level_libs_slow,$(1)) $$(call level_libs_fast,$(1))" \
	    --setting "router=$(ROUTER_RUN)" --setting "threads=$(LAYOUT_THREADS)"

$(BUILD)/$(1)/$$($(2)_OUT).odb: $(3) $(BUILD)/$(1)/stamps/$(2).sha
	mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) TOP="$$(call design_field,$(1),top)" \
	NETLIST=$(BUILD)/$(1)/1_synth.v SDC_FILES="$$($(1)_SDC)" RC_FILE=$$($(1)_RC_FILE) RCX_RULES=$(RCX_RULES) \
	RCX_RULES_SLOW_UPPER=$(RCX_RULES_SLOW_UPPER) RCX_RULES_SLOW_LOWER=$(RCX_RULES_SLOW_LOWER) \
	RCX_RULES_FAST_UPPER=$(RCX_RULES_FAST_UPPER) RCX_RULES_FAST_LOWER=$(RCX_RULES_FAST_LOWER) \
	LEF_FILES="$$(call level_lefs,$(1))" LIB_FILES_SLOW="$$(call level_libs_slow,$(1))" \
	LIB_FILES_FAST="$$(call level_libs_fast,$(1))" $(ROUTER_RUN) flow/lib/run_stage.tcl 2>&1 | tee $(BUILD)/$(1)/logs/$$($(2)_OUT).log

$(1)-$(2): $(BUILD)/$(1)/$$($(2)_OUT).odb
endef

$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),floorplan,$(BUILD)/$(level)/1_synth.v))\
  $(foreach stage,place cts route finish,\
    $(eval $(call stage_rules,$(level),$(stage),$(BUILD)/$(level)/$($($(stage)_PREVIOUS)_OUT).odb))))

.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(addprefix $(level)-,$(STAGES)))

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------
nagara_slice_CLOCKS := cclk

equiv-nagara_slice: $(BUILD)/nagara_slice/3_place.odb
	$(call equivalence,nagara_slice,$(BUILD)/nagara_slice/3_place.v,$(nagara_slice_CLOCKS),\
	    $(nagara_slice_SYNTH_LIBS),$(nagara_slice_FILES),nagara_slice)

.PHONY: equiv-nagara_slice

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------
# The router draws no pictures, so OpenROAD renders the stage's DEF offscreen.
$(BUILD)/%.png: $(BUILD)/%.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp DEF=$(BUILD)/$*.def IMAGE=$@ \
	LEF_FILES="$(call level_lefs,$(firstword $(subst /, ,$*)))" \
	openroad -no_splash -exit flow/lib/image.tcl > $(BUILD)/$*.png.log 2>&1

# The routed levels again, from their GDS, with each spare group marked.
SPARE_MARKER_nagara_slice := 30
SPARE_MARKER_nagara_top   := 80

$(BUILD)/%/spares.png: $(BUILD)/%/final.gds $(BUILD)/%/final.def flow/lib/spare_image.py
	GDS=$(BUILD)/$*/final.gds DEF=$(BUILD)/$*/final.def IMAGE=$@ MARKER_SIZE=$(SPARE_MARKER_$*) \
	klayout -zz -r flow/lib/spare_image.py

spare-pictures: $(BUILD)/nagara_slice/spares.png $(BUILD)/nagara_top/spares.png

.PHONY: spare-pictures

# The slice's clock tree as lines from driver to load, with its clock gates.
$(BUILD)/nagara_slice/clock_tree.png: $(BUILD)/nagara_slice/final.gds $(BUILD)/nagara_slice/final.def flow/lib/clock_image.py
	GDS=$(BUILD)/nagara_slice/final.gds DEF=$(BUILD)/nagara_slice/final.def IMAGE=$@ \
	klayout -zz -r flow/lib/clock_image.py

# The top's BCLK tree from its pad, with the exchange output registers and
# the delay cells ahead of the tree marked.
$(BUILD)/nagara_top/bclk_tree.png: $(BUILD)/nagara_top/final.gds $(BUILD)/nagara_top/final.def flow/lib/clock_image.py
	GDS=$(BUILD)/nagara_top/final.gds DEF=$(BUILD)/nagara_top/final.def IMAGE=$@ CLOCK_PORT=bclk EVERY_GATE=0 \
	MARK='u_edge_exchange\.(west|east)_out\[' MARK_LABEL="exchange output registers" DELAY_CELLS='^bclk_delay' \
	WIDTH=2400 klayout -zz -r flow/lib/clock_image.py

clock-picture: $(BUILD)/nagara_slice/clock_tree.png $(BUILD)/nagara_top/bclk_tree.png

# The finished chip from its GDS (seal ring, bond pads and fill), and its
# south-west corner.
CHIP_CORNER_WINDOW := -140 -140 400 340

$(BUILD)/nagara_top/chip.png: $(BUILD)/nagara_top/final.gds flow/lib/chip_image.py
	GDS=$< IMAGE=$@ LAYER_PROPERTIES=$(PLATFORM)/sg13g2.lyp klayout -zz -r flow/lib/chip_image.py

$(BUILD)/nagara_top/chip_corner.png: $(BUILD)/nagara_top/final.gds flow/lib/chip_image.py
	GDS=$< IMAGE=$@ LAYER_PROPERTIES=$(PLATFORM)/sg13g2.lyp WINDOW="$(CHIP_CORNER_WINDOW)" WIDTH=1600 \
	klayout -zz -r flow/lib/chip_image.py

chip-pictures: $(BUILD)/nagara_top/chip.png $(BUILD)/nagara_top/chip_corner.png

$(BUILD)/nagara_top_long/chip.png: $(BUILD)/nagara_top_long/final.gds flow/lib/chip_image.py
	GDS=$< IMAGE=$@ LAYER_PROPERTIES=$(PLATFORM)/sg13g2.lyp klayout -zz -r flow/lib/chip_image.py
	test -s $@

chip-pictures-long: $(BUILD)/nagara_top_long/chip.png $(BUILD)/nagara_slice_long/6_final.png \
                    $(BUILD)/nagara_top_long/6_final.png

.PHONY: clock-picture chip-pictures chip-pictures-long

nagara_slice-place: $(BUILD)/nagara_slice/3_place.png
nagara_slice-finish: $(BUILD)/nagara_slice/6_final.png
nagara_top-finish: $(BUILD)/nagara_top/6_final.png
nagara_slice_long-place: $(BUILD)/nagara_slice_long/3_place.png
nagara_slice_long-finish: $(BUILD)/nagara_slice_long/6_final.png
nagara_top_long-finish: $(BUILD)/nagara_top_long/6_final.png

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout merges the routed DEF with the cells' own layouts. The sign-off
# configuration reads the final views under the names final.def and final.gds.
level_gds = $(CELL_GDS) $(foreach macro,$($(1)_MACROS),$(call sram_gds,$(macro))) $($(1)_GDS)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/lib/stream.py
	DEF=$(BUILD)/$*/6_final.def GDS=$@ LAYER_MAP=$(LAYER_MAP) LEF_FILES="$(call level_lefs,$*)" \
	CELL_GDS="$(call level_gds,$*)" klayout -zz -r flow/lib/stream.py

# The front ends are black boxes with no layout of their own. The slices'
# layout comes from the slice's own final GDS.
$(BUILD)/nagara_top/6_final.gds: export EMPTY_CELLS = nagara_afe
$(BUILD)/nagara_top/6_final.gds: $(BUILD)/nagara_slice/final.gds
$(BUILD)/nagara_top_long/6_final.gds: export EMPTY_CELLS = nagara_afe
$(BUILD)/nagara_top_long/6_final.gds: $(BUILD)/nagara_slice_long/final.gds

$(BUILD)/%/final.def: $(BUILD)/%/6_final.odb
	cp $(BUILD)/$*/6_final.def $@

$(BUILD)/%/final.gds: $(BUILD)/%/6_final.gds
	cp $< $@

$(foreach level,$(LEVELS),$(eval $(level)-finish: $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds))

# ------------------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------------------
# Abstract and timing views of the routed slice, one corner a session, timed
# from the functional SDC without its driving cells. Each view extracts with
# the RC that sign-off gives its corner. The slow, typ and fast views are the
# upper end of the fill's range, fill included, and the top's layout reads
# them. The _lower views take the kit's rules alone, for the top's sign-off
# corners at the lower end.
nagara_slice_VIEW_SDC := constraints/nagara_slice_func.sdc
SLICE_VIEWS           := slow typ fast slow_lower fast_lower
VIEW_RULES_slow       := fill_rcx_max
VIEW_RULES_typ        := fill_rcx_nom
VIEW_RULES_fast       := fill_rcx_min
VIEW_RULES_slow_lower := kit_rcx_max
VIEW_RULES_fast_lower := kit_rcx_min

nagara_slice_long_VIEW_SDC := $(nagara_slice_VIEW_SDC)

# $(1) slice level
define slice_view_rules
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb flow/lib/views.tcl $$($(1)_VIEW_SDC) $(RCX_CORNER_RULES)
	LEVEL=$(1) CORNER=$$* VIEW_DIR=$(BUILD)/$(1)/views DATABASE=$$< \
	RCX_RULES=$(RCX_DIR)/$$(VIEW_RULES_$$*).rules SPEF=$(BUILD)/$(1)/views/$(1)_$$*.spef LIB_FILES="$$(call level_libs_$$*,$(1))" \
	VIEW_SDC_FILES="$$($(1)_VIEW_SDC)" $(ROUTER_RUN) flow/lib/views.tcl > $(BUILD)/$(1)/logs/views_$$*.log 2>&1

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow.lib

$(1)-views: $(foreach view,$(SLICE_VIEWS),$(BUILD)/$(1)/views/$(1)_$(view).lib) $(BUILD)/$(1)/views/$(1).lef

.PHONY: $(1)-views
endef

$(foreach level,nagara_slice nagara_slice_long,$(eval $(call slice_view_rules,$(level))))

# ------------------------------------------------------------------------------
# Front-end views
# ------------------------------------------------------------------------------
# The committed LEF and Liberty of the front end are written again here, and
# sign-off compares the two.
AFE_VIEW_DIR := $(BUILD)/nagara_afe/views

$(AFE_VIEW_DIR)/nagara_afe.lef: views/afe/make_afe_views.py
	mkdir -p $(AFE_VIEW_DIR)
	$(PYTHON) views/afe/make_afe_views.py --out $(AFE_VIEW_DIR)

nagara_afe-views: $(AFE_VIEW_DIR)/nagara_afe.lef

.PHONY: nagara_afe-views

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------
check_floorplan = $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(call level_lefs,nagara_slice))

check-floorplan: $(BUILD)/nagara_slice/3_place.odb
	$(check_floorplan) --def $(BUILD)/nagara_slice/3_place.def --settings flow/nagara_slice/setup.tcl

# The check must fail on a placed slice with a known set of faults, and name each.
check-floorplan-selftest:
	mkdir -p $(BUILD)/flow
	! $(check_floorplan) --def tests/cases/floorplan_bad/slice_bad.def \
	    --settings tests/cases/floorplan_bad/setup_bad.tcl > $(BUILD)/flow/floorplan_selftest.log
	while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/flow/floorplan_selftest.log || { echo "not detected: $$fault"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "floorplan check selftest: every planted fault detected"

.PHONY: check-floorplan check-floorplan-selftest

# Metal fill must stop the stage where it draws nothing.
metal-fill-selftest: $(BUILD)/nagara_slice/5_route.odb
	mkdir -p $(BUILD)/flow
	! BUILD_DIR=$(BUILD)/flow DATABASE=$< $(ROUTER_RUN) tests/cases/metal_fill_bad/fill.tcl \
	    > $(BUILD)/flow/metal_fill_selftest.log 2>&1
	grep -q "metal fill drew nothing" $(BUILD)/flow/metal_fill_selftest.log
	@echo "metal fill selftest: an empty fill stops the stage"

.PHONY: metal-fill-selftest

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# CI's part of sign-off. Each writes to its own folder, since a run empties
# the folder it writes to and a whole run keeps its own.
signoff-quick-nagara_slice: rcx-rules
	$(SIGNOFF) run signoff/nagara_slice.toml --only lock,design,bench --out $(BUILD)/signoff-ci/nagara_slice

signoff-quick-nagara_top: rcx-rules
	$(SIGNOFF) run signoff/nagara_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/nagara_top

signoff-quick-nagara_slice_long: rcx-rules
	$(SIGNOFF) run signoff/nagara_slice_long.toml --only lock,design,bench --out $(BUILD)/signoff-ci/nagara_slice_long

signoff-quick-nagara_top_long: rcx-rules
	$(SIGNOFF) run signoff/nagara_top_long.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff-ci/nagara_top_long

.PHONY: signoff-quick-nagara_slice signoff-quick-nagara_top signoff-quick-nagara_slice_long signoff-quick-nagara_top_long

# The whole sign-off: both levels rebuilt to GDS and judged by whole runs,
# the clock trees of both checked before the top is routed,
# the ECO stage of each level tested on copies of the routed databases, and
# the project's own checks. The layouts are built first. The runs go in
# waves, side by side where none reads another's report, each with its own
# log, which is printed when its wave ends. Every part runs, and the target
# fails at the end if any failed. The slice fingerprint's pass stamp, which
# the slice's ECO start and its refused change wait for, is written before
# the waves: two runs of a wave that both wrote it left one test's start
# older than the stamp, and the next wave ran that test's stage again after
# its sign-off.
SIGNOFF_LAYOUTS := nagara_slice-finish nagara_slice-views nagara_top-finish nagara_afe-views
SIGNOFF_WAVES   := signoff-nagara_slice \
                   "signoff-nagara_top signoff-nagara_chip signoff-nagara_slice_eco" \
                   "signoff-nagara_top_eco signoff-nagara_top_slice_eco checks" \
                   "check-base-layers eco-refused-test"
SIGNOFF_LOGS     = $(BUILD)/signoff-logs

# SIGNOFF_FLAGS=--record writes the figures of a whole run to the run table.
SIGNOFF_FLAGS ?=

signoff-nagara_slice: nagara_slice-finish nagara_slice-views rcx-rules
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/nagara_slice.toml

signoff-nagara_top: nagara_top-finish nagara_slice-views nagara_afe-views rcx-rules
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/nagara_top.toml

# The chip's density rules run with the decks alone: the rest of the
# configuration is the top's, which its own run judges, and the decks take
# most of an hour on the finished chip.
signoff-nagara_chip: nagara_top-finish nagara_slice-views nagara_afe-views rcx-rules
	$(SIGNOFF) run -j $(THREADS) signoff/nagara_chip.toml --only drc

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	failed=""; \
	$(MAKE) --no-print-directory nagara_top-cts || failed=" layouts"; \
	$(MAKE) --no-print-directory check-clock-tree-cts || failed="$$failed check-clock-tree-cts"; \
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS) || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory $(FINGERPRINT_PASS) || failed="$$failed check-fingerprint"; \
	for wave in $(SIGNOFF_WAVES); do \
	    for step in $$wave; do \
	        { $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 \
	          || echo $$step >> $(SIGNOFF_LOGS)/failed; } & \
	    done; \
	    wait; \
	    for step in $$wave; do echo "=== $$step"; cat $(SIGNOFF_LOGS)/$$step.log; done; \
	done; \
	[ -f $(SIGNOFF_LOGS)/failed ] && failed="$$failed $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASSED"

.PHONY: signoff signoff-nagara_slice signoff-nagara_top signoff-nagara_chip

# The derivative's sign-off, in waves as the released chip's. It has no ECO
# test and no fingerprint: its base layers are its own.
SIGNOFF_LONG_LAYOUTS := nagara_slice_long-finish nagara_slice_long-views nagara_top_long-finish nagara_afe-views
SIGNOFF_LONG_WAVES   := signoff-nagara_slice_long \
                        "signoff-nagara_top_long signoff-nagara_chip_long" \
                        checks-long
SIGNOFF_LONG_LOGS     = $(BUILD)/signoff-long-logs

signoff-nagara_slice_long: nagara_slice_long-finish nagara_slice_long-views rcx-rules
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/nagara_slice_long.toml

signoff-nagara_top_long: nagara_top_long-finish nagara_slice_long-views nagara_afe-views rcx-rules
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/nagara_top_long.toml

signoff-nagara_chip_long: nagara_top_long-finish nagara_slice_long-views nagara_afe-views rcx-rules
	$(SIGNOFF) run -j $(THREADS) signoff/nagara_chip_long.toml --only drc

signoff-long:
	rm -rf $(SIGNOFF_LONG_LOGS)
	mkdir -p $(SIGNOFF_LONG_LOGS)
	failed=""; \
	$(MAKE) --no-print-directory nagara_top_long-cts || failed=" layouts"; \
	$(MAKE) --no-print-directory check-clock-tree-cts-long || failed="$$failed check-clock-tree-cts-long"; \
	$(MAKE) --no-print-directory $(SIGNOFF_LONG_LAYOUTS) || failed="$$failed layouts"; \
	for wave in $(SIGNOFF_LONG_WAVES); do \
	    for step in $$wave; do \
	        { $(MAKE) --no-print-directory $$step > $(SIGNOFF_LONG_LOGS)/$$step.log 2>&1 \
	          || echo $$step >> $(SIGNOFF_LONG_LOGS)/failed; } & \
	    done; \
	    wait; \
	    for step in $$wave; do echo "=== $$step"; cat $(SIGNOFF_LONG_LOGS)/$$step.log; done; \
	done; \
	[ -f $(SIGNOFF_LONG_LOGS)/failed ] && failed="$$failed $$(tr '\n' ' ' < $(SIGNOFF_LONG_LOGS)/failed)"; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF OF NAGARA-SRC-L FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF OF NAGARA-SRC-L PASSED"

.PHONY: signoff-long signoff-nagara_slice_long signoff-nagara_top_long signoff-nagara_chip_long

early-nagara_slice: $(BUILD)/nagara_slice/3_place.odb rcx-rules
	$(SIGNOFF) run signoff/nagara_slice.toml --early $(BUILD)/nagara_slice/3_place.def

# The top's configuration names all five of the slice's timing views.
early-nagara_top: $(BUILD)/nagara_top/1_synth.v nagara_slice-views rcx-rules
	$(SIGNOFF) run signoff/nagara_top.toml --early $(BUILD)/nagara_top/1_synth.v

.PHONY: early-nagara_slice early-nagara_top

# ------------------------------------------------------------------------------
# Project checks after sign-off
# ------------------------------------------------------------------------------
include flow/checks.mk
include flow/checks_long.mk
include flow/power.mk
include flow/handoff.mk
include flow/eco.mk
include flow/release_synthesis.mk
include flow/long_bench.mk
include flow/correlation.mk
include flow/equiv_release.mk
include flow/equiv_mutants.mk
include flow/finish.mk
include flow/density.mk
include flow/fill_compare.mk
include flow/masks.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Every step runs, so that one failure hides no other, and the run fails at the
# end if any step failed.
CI_STEPS := model-selftest cases-check signoff-quick-nagara_slice signoff-quick-nagara_top \
            nagara_slice-place equiv-nagara_slice early-nagara_slice early-nagara_top \
            check-floorplan check-floorplan-selftest check-expiry-sweep check-scan-enable checks-selftest handoff-selftest \
            pad-table-selftest eco-unchanged-selftest base-layers-selftest rcx-selftest equiv-release equiv-mutants \
            power-gates-selftest fill-case fingerprint-selftest \
            check-release-synthesis release-synthesis-selftest \
            long-cases-check long-bench long-faults long-faults-selftest \
            signoff-quick-nagara_slice_long signoff-quick-nagara_top_long

model-selftest:
	$(PYTHON) model/test_nagara_model.py

cases-check:
	$(PYTHON) tests/cases/generate_cases.py --check

long-cases-check:
	$(PYTHON) tests/cases/generate_cases.py --long --check

.PHONY: model-selftest cases-check long-cases-check

ci:
	failed=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAILED:$$failed"; exit 1; fi; \
	echo "CI PASSED"

.PHONY: ci
