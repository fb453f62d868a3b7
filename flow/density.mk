# ==============================================================================
# density.mk : layer density of the chip by region
# ==============================================================================

# DENSITY_OUTLINE is the sealed outline in um (x0 y0 x1 y1), or gds to take the
# EdgeSeal boundary of a finished chip. The default models the seal ring
# until it is drawn: 95 um out on the padded sides (a 70 um bond pad and
# 25 um) and 25 um beyond the north edge, which the analog supply pads reach.
DENSITY_GDS     ?= $(BUILD)/nagara_top/final.gds
DENSITY_DEF     ?= $(BUILD)/nagara_top/final.def
DENSITY_OUTLINE ?= -95 -95 7069 1721.54
DENSITY_SOURCE  ?= the layout built from commit $(shell git rev-parse --short HEAD)
DENSITY_DOC     ?= doc/density.rst
DENSITY_TITLE   ?= Nagara-SRC Layer Density
DENSITY_TOP     ?= nagara_top
DENSITY_SLICE   ?= nagara_slice
DENSITY_DIR     ?= $(BUILD)/density
DENSITY_THREADS := $(if $(filter-out 1 2,$(THREADS)),3,$(THREADS))

KLAYOUT_DECKS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DENSITY_DECK   := $(KLAYOUT_DECKS)/density.drc
DENSITY_RULES  := $(KLAYOUT_DECKS)/sg13g2_tech_default.json \
                  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_LEFS   ?= views/afe/nagara_afe.lef $(BUILD)/nagara_top/views/nagara_slice.lef $(IO_LEF)

DENSITY_TABLE   = $(PYTHON) scripts/density_table.py

# ------------------------------------------------------------------------------
# Deck
# ------------------------------------------------------------------------------
# The deck takes the density area from the EdgeSeal boundary, so it runs on a
# copy of the GDS that holds the outline. With DENSITY_OUTLINE = gds the GDS is
# read as it is.
# $(call density_deck,GDS,FOLDER) runs the kit's density deck. Its report
# path must be absolute, because the deck takes a relative one from the GDS's
# folder and fails only when it writes the report at the end.
define density_deck
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(1)) -rd topcell=$(DENSITY_TOP) -rd threads=$(DENSITY_THREADS) \
	    -rd report=$(abspath $(2))/density.lyrdb -rd log=$(abspath $(2))/deck.log > $(2)/deck.out 2>&1 || \
	    { tail -20 $(2)/deck.out; exit 1; }
	test -s $(2)/density.lyrdb || { tail -20 $(2)/deck.out; exit 1; }
endef

density-deck:
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	$(DENSITY_TABLE) --gds $(DENSITY_GDS) --outline $(DENSITY_OUTLINE) --sealed $(DENSITY_DIR)/sealed.gds
	$(call density_deck,$(DENSITY_DIR)/sealed.gds,$(DENSITY_DIR))
	grep -E "Total Area|Density %" $(DENSITY_DIR)/deck.log | sed 's/^.*: //'

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
DENSITY_TABLE_ARGS = --outline $(DENSITY_OUTLINE) --slice $(DENSITY_SLICE) --def $(DENSITY_DEF) $(addprefix --lef ,$(DENSITY_LEFS)) \
                     $(addprefix --rules ,$(DENSITY_RULES)) --threads $(DENSITY_THREADS)

density-table: density-deck
	$(DENSITY_TABLE) --gds $(DENSITY_DIR)/sealed.gds $(DENSITY_TABLE_ARGS) \
	    --deck-log $(DENSITY_DIR)/deck.log --deck-report $(DENSITY_DIR)/density.lyrdb \
	    --source "$(DENSITY_SOURCE)" --title "$(DENSITY_TITLE)" --output $(DENSITY_DOC)

# The table must refuse a deck run that is not its own (a marker database
# with every marker gone, a log with one density changed), an outline that
# differs from the GDS's seal boundary, and a GDS without one when the
# outline is to be read from it.
DENSITY_SELFTEST = $(DENSITY_DIR)/selftest

density-table-selftest:
	test -f $(DENSITY_DIR)/deck.log || { echo "run make density-deck first"; exit 1; }
	rm -rf $(DENSITY_SELFTEST)
	mkdir -p $(DENSITY_SELFTEST)
	sed 's/\(Metal3 *Density % = *\)[0-9]*/\199/' $(DENSITY_DIR)/deck.log > $(DENSITY_SELFTEST)/changed.log
	sed '/<items>/,/<\/items>/{/<items>/!{/<\/items>/!d}}' $(DENSITY_DIR)/density.lyrdb > $(DENSITY_SELFTEST)/empty.lyrdb
	! $(DENSITY_TABLE) --gds $(DENSITY_DIR)/sealed.gds $(DENSITY_TABLE_ARGS) \
	    --deck-log $(DENSITY_SELFTEST)/changed.log --deck-report $(DENSITY_SELFTEST)/empty.lyrdb \
	    --output $(DENSITY_SELFTEST)/density.rst > $(DENSITY_SELFTEST)/table.log 2>&1
	grep -q "Metal3 .* 99.[0-9]*% in the deck's log" $(DENSITY_SELFTEST)/table.log || { echo "changed log not seen"; exit 1; }
	grep -q "markers from the deck" $(DENSITY_SELFTEST)/table.log || { echo "empty markers not seen"; exit 1; }
	! $(DENSITY_TABLE) --gds $(DENSITY_DIR)/sealed.gds --outline -90 -90 7069 1721.54 \
	    --sealed $(DENSITY_SELFTEST)/resealed.gds > $(DENSITY_SELFTEST)/outline.log 2>&1
	grep -q "is not the outline" $(DENSITY_SELFTEST)/outline.log || { echo "wrong outline not seen"; exit 1; }
	$(PYTHON) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('nagara_top'); \
	    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write('$(DENSITY_SELFTEST)/bare.gds')"
	! $(DENSITY_TABLE) --gds $(DENSITY_SELFTEST)/bare.gds --outline gds \
	    --sealed $(DENSITY_SELFTEST)/unsealed.gds > $(DENSITY_SELFTEST)/unsealed.log 2>&1
	grep -q "no EdgeSeal boundary (39/4) or seal ring" $(DENSITY_SELFTEST)/unsealed.log || { echo "missing outline not seen"; exit 1; }
	@echo "density table selftest: every bad input was refused"

.PHONY: density-deck density-table density-table-selftest

# The long-latency chip's table, from its finished GDS and seal boundary
density-table-long:
	$(MAKE) --no-print-directory density-table DENSITY_GDS=$(BUILD)/nagara_top_long/final.gds \
	    DENSITY_DEF=$(BUILD)/nagara_top_long/final.def DENSITY_OUTLINE=gds DENSITY_TOP=nagara_top_long \
	    DENSITY_SLICE=nagara_slice_long DENSITY_DIR=$(BUILD)/density_long DENSITY_DOC=doc/density_long.rst \
	    DENSITY_TITLE="Nagara-SRC-L Layer Density" \
	    DENSITY_LEFS="views/afe/nagara_afe.lef $(BUILD)/nagara_top_long/views/nagara_slice_long.lef $(IO_LEF)"

.PHONY: density-table-long

# The released chip's table after fill (Nagara-SRC Layer Density of the
# Finished Chip), from its finished GDS and seal boundary. The source line
# names the layout; a release run sets it to the run's name and commit.
DENSITY_FINISHED_SOURCE ?= the layout built from commit $(shell git rev-parse --short HEAD)

density-table-finished:
	$(MAKE) --no-print-directory density-table DENSITY_OUTLINE=gds DENSITY_DIR=$(BUILD)/density_finished \
	    DENSITY_DOC=doc/density_filled.rst DENSITY_TITLE="Nagara-SRC Layer Density of the Finished Chip" \
	    DENSITY_SOURCE="$(DENSITY_FINISHED_SOURCE)"

.PHONY: density-table-finished
