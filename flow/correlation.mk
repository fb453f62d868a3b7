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

# ------------------------------------------------------------------------------
# Chip top
# ------------------------------------------------------------------------------
# The top's routed database without fill, sign-off's upper end at the slow
# corner and its lower end at the fast corner, from CORRELATION_TOP_FROM.
# The values before the fit are the platform's at the factor that the top
# had then.
CORRELATION_TOP_FROM     ?= $(BUILD)
CORRELATION_TOP_SOURCE   ?= the layout built from commit $(shell git rev-parse --short HEAD)
correlation_top_signoff   = $(CORRELATION_TOP_FROM)/signoff/nagara_top
CORRELATION_TOP_DATABASE ?= $(CORRELATION_TOP_FROM)/nagara_top/5_route.odb
CORRELATION_TOP_SPEF_SLOW ?= $(correlation_top_signoff)/parasitics/slow_1p08V_125C.spef
CORRELATION_TOP_SPEF_FAST ?= $(correlation_top_signoff)/parasitics/fast_1p32V_m40C_rcmin.spef
CORRELATION_TOP_DIR       = $(BUILD)/correlation_top
CORRELATION_TOP_PATHS    := 100
CORRELATION_TOP_BEFORE   := $(PLATFORM)/setRC.tcl
CORRELATION_TOP_BEFORE_SCALE := 1.35
CORRELATION_TOP_FITTED   := $(nagara_top_RC_FILE)

# $(call correlation_top_session,NAME,SETTINGS)
define correlation_top_session
	SDC_FILES="$(nagara_top_SDC)" RC_FILE=$(CORRELATION_TOP_FITTED) RCX_RULES=$(RCX_RULES) \
	LIB_FILES_SLOW="$(call level_libs_slow,nagara_top)" LIB_FILES_FAST="$(call level_libs_fast,nagara_top)" \
	CORRELATION_LEVEL=nagara_top CORRELATION_DATABASE=$(CORRELATION_TOP_DATABASE) \
	CORRELATION_CLOCKS="bclk cclk" CORRELATION_OUTPUT=$(CORRELATION_TOP_DIR)/$(1).tsv $(2) \
	$(ROUTER_RUN) scripts/checks/path_correlation.tcl > $(CORRELATION_TOP_DIR)/$(1).log 2>&1 || \
	    { tail -20 $(CORRELATION_TOP_DIR)/$(1).log; exit 1; }
endef

correlation_top_estimate = $(call correlation_top_session,$(1),CORRELATION_NAME=$(1) \
                           CORRELATION_ENDPOINTS=$(CORRELATION_TOP_DIR)/signoff.tsv $(2))

path-correlation-top: $(RCX_RULES_SLOW) $(RCX_RULES_FAST)
	rm -rf $(CORRELATION_TOP_DIR)
	mkdir -p $(CORRELATION_TOP_DIR)
	$(call correlation_top_session,signoff,CORRELATION_SPEF_SLOW=$(CORRELATION_TOP_SPEF_SLOW) \
	    CORRELATION_SPEF_FAST=$(CORRELATION_TOP_SPEF_FAST) CORRELATION_PATHS=$(CORRELATION_TOP_PATHS) \
	    CORRELATION_EXCHANGE_PORTS="$(CHECK_EXCHANGE_PORTS)")
	$(call correlation_top_estimate,before,CORRELATION_RC_FILE=$(CORRELATION_TOP_BEFORE) \
	    CORRELATION_WIRE_SCALE=$(CORRELATION_TOP_BEFORE_SCALE))
	$(call correlation_top_estimate,fitted,CORRELATION_RC_FILE=$(CORRELATION_TOP_FITTED))
	$(call correlation_top_estimate,router,CORRELATION_RC_FILE=$(CORRELATION_TOP_FITTED) \
	    CORRELATION_EXTRACT="slow $(RCX_RULES_SLOW) fast $(RCX_RULES_FAST)")
	$(PYTHON) scripts/checks/top_correlation.py --signoff $(CORRELATION_TOP_DIR)/signoff.tsv \
	    --estimate before=$(CORRELATION_TOP_DIR)/before.tsv --estimate fitted=$(CORRELATION_TOP_DIR)/fitted.tsv \
	    --router $(CORRELATION_TOP_DIR)/router.tsv \
	    --rc before=$(CORRELATION_TOP_BEFORE) --rc fitted=$(CORRELATION_TOP_FITTED) \
	    --scale before=$(CORRELATION_TOP_BEFORE_SCALE) --scale fitted=$(call level_wire_scale,nagara_top) \
	    --rows $(CORRELATION_ROWS) --source "$(CORRELATION_TOP_SOURCE)" --document $(CORRELATION_DOC)

.PHONY: path-correlation-top
