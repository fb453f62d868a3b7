# ==============================================================================
# correlation.mk : slice wire estimates against sign-off extraction
# ==============================================================================

# The final slice and its last sign-off run are read from CORRELATION_FROM,
# which may be another build folder, and nothing is written there.
CORRELATION_FROM     ?= $(BUILD)
CORRELATION_DIR       = $(BUILD)/correlation
CORRELATION_SOURCE   ?= the layout built from commit $(shell git rev-parse --short HEAD)
CORRELATION_DOC      := doc/path_correlation.rst

CORRELATION_PATHS    := 200
CORRELATION_ROWS     := 20
CORRELATION_FITTED   := flow/nagara_slice/wire_rc.tcl
CORRELATION_PLATFORM := $(PLATFORM)/setRC.tcl

correlation_signoff   = $(CORRELATION_FROM)/signoff/nagara_slice
CORRELATION_SPEF_SLOW = $(correlation_signoff)/parasitics/slow_1p08V_125C.spef
CORRELATION_SPEF_FAST = $(correlation_signoff)/parasitics/fast_1p32V_m40C.spef

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# $(call correlation_session,NAME,SETTINGS) times the final slice with the
# stages' libraries and SDC into $(CORRELATION_DIR)/NAME.tsv.
define correlation_session
	SDC_FILES="$(nagara_slice_SDC)" RC_FILE=$(CORRELATION_PLATFORM) \
	LIB_FILES_SLOW="$(call level_libs_slow,nagara_slice)" LIB_FILES_FAST="$(call level_libs_fast,nagara_slice)" \
	CORRELATION_LEVEL=nagara_slice CORRELATION_DATABASE=$(CORRELATION_FROM)/nagara_slice/6_final.odb \
	CORRELATION_OUTPUT=$(CORRELATION_DIR)/$(1).tsv $(2) \
	$(ROUTER_RUN) scripts/checks/path_correlation.tcl > $(CORRELATION_DIR)/$(1).log 2>&1 || \
	    { tail -20 $(CORRELATION_DIR)/$(1).log; exit 1; }
endef

correlation_estimate = $(call correlation_session,$(1),CORRELATION_NAME=$(1) CORRELATION_RC_FILE=$(2) \
                       CORRELATION_ENDPOINTS=$(CORRELATION_DIR)/signoff.tsv)

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
# The fitted values are also timed at the slow corner alone, with the
# platform's at the fast corner, to show what a split between corners costs.
path-correlation:
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	{ sed -n 's/^\(set_[a-z_]*rc .*\)$$/\1 -corner slow/p' $(CORRELATION_FITTED); \
	  sed -n 's/^\(set_[a-z_]*rc .*\)$$/\1 -corner fast/p' $(CORRELATION_PLATFORM); } > $(CORRELATION_DIR)/split_rc.tcl
	$(call correlation_session,signoff,CORRELATION_SPEF_SLOW=$(CORRELATION_SPEF_SLOW) \
	    CORRELATION_SPEF_FAST=$(CORRELATION_SPEF_FAST) CORRELATION_PATHS=$(CORRELATION_PATHS))
	$(call correlation_estimate,platform,$(CORRELATION_PLATFORM))
	$(call correlation_estimate,fitted,$(CORRELATION_FITTED))
	$(call correlation_estimate,split,$(CORRELATION_DIR)/split_rc.tcl)
	$(PYTHON) scripts/checks/path_correlation.py --signoff $(CORRELATION_DIR)/signoff.tsv \
	    $(foreach name,platform fitted split,--estimate $(name)=$(CORRELATION_DIR)/$(name).tsv) \
	    --rc platform=$(CORRELATION_PLATFORM) --rc fitted=$(CORRELATION_FITTED) \
	    --report $(correlation_signoff)/report.json \
	    --figure setup=setup_slack_func_slow_1p08V_125C_ns --figure hold=hold_slack_func_fast_1p32V_m40C_ns \
	    --rows $(CORRELATION_ROWS) --source "$(CORRELATION_SOURCE)" --output $(CORRELATION_DOC)

.PHONY: path-correlation
