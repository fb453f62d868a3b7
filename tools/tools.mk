# ==============================================================================
# tools.mk : tool names, options and tool-specific rules
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
SYNTH          := gatesyn
ROUTER         := laypnr
SIMULATOR      := poppy
EQUIV          := eqcheck

SYNTH_SCRIPT   := tools/synth.tcl
ROUTER_RUN     := $(ROUTER) -exit

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,LEVEL) runs synthesis with the SYNTH_* variables exported by
# the Makefile for that level.
define synthesize
	mkdir -p $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/synth_stages
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log
endef

SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# $(call equivalence,LEVEL,NETLIST,CLOCKS,LIBS,FILES,TOP) proves a layout netlist
# equal to the RTL in functional mode. Scan enable is held low and scan_out is
# taken off both sides. The checker refuses paths through symbolic links and
# inputs in its own folder, so it runs in the real folder with inputs below it.
EQUIV_WALL_S := 1200

define equivalence
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	$(SYNTH) ref --top $(6) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
	    --findings $(BUILD)/$(1)/equiv/in/findings.txt -o $(BUILD)/$(1)/equiv/in/ref.v $(5)
	$(PYTHON) scripts/remove_ports.py $(2) scan_out > $(BUILD)/$(1)/equiv/in/net.v
	cp -r $(BUILD)/$(1)/synth_stages $(BUILD)/$(1)/equiv/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(6)'"; \
	  echo "verilog_design2_top: '$(6)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(3)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log" ) > $(BUILD)/$(1)/equiv/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV) --config job.yaml
endef

comma := ,
empty :=
space := $(empty) $(empty)

tools-present:
	@for tool in $(SYNTH) $(ROUTER) $(SIMULATOR) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tools-present
