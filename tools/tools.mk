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

# ------------------------------------------------------------------------------
# Equivalence against release 1.2
# ------------------------------------------------------------------------------
# $(call release_boxes,DIR,TOP,LIBS,BLACKBOXES,FILES) writes the ports of the
# black boxes of the given RTL to DIR/in/boxes.v.
define release_boxes
	$(SYNTH) ref --top $(2) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	    -o $(1)/ports/release.v $(5) > $(1)/ports/ref.log 2>&1 || { tail -n 20 $(1)/ports/ref.log; exit 1; }
	cp $(1)/ports/release.v.boxes $(1)/in/boxes.v
endef

# $(call release_equivalence,DIR,TOP,CLOCKS,LIBS,RESETS) proves
# DIR/in/candidate.v equal to DIR/in/golden.v register by register, with
# library clock gates taken as the enables of their flops, scan enable held
# low, the active-low reset ports RESETS held high and test_mode free. The exit status goes to DIR/exit_code. An undecided proof exits 2,
# and the outer time limit stops a run that overstays its budget.
RELEASE_EQUIV_WALL_S := 600
RELEASE_EQUIV_KILL_S := 900

define release_equivalence
	( echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes.v']"; \
	  echo "  - ['in/candidate.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(3)))]"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0$(foreach reset,$(5),$(comma) $(reset): 1)}"; \
	  $(if $(word 2,$(3)),echo "control_rule: off";) \
	  echo "budget_wall_s: $(RELEASE_EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log" ) > $(1)/job.yaml
	proof=$$(realpath -e $(1)); cd "$$proof"; status=0; TIMEFORMAT="%R s"; \
	{ time timeout $(RELEASE_EQUIV_KILL_S) $(EQUIV) --config job.yaml > run.log 2>&1; } 2> time.log || status=$$?; \
	echo $$status > exit_code
	@echo "$(1): exit $$(cat $(1)/exit_code), $$(cat $(1)/time.log)"
	@grep -h "Verdict:" $(1)/run.log | sed 's/^.*Verdict:/Verdict:/' || echo "no verdict in $(1)/run.log"
endef

# $(call release_passed,DIR) passes only a proved equivalence.
define release_passed
	@[ "$$(cat $(1)/exit_code)" = 0 ] && grep -q "Verdict: EQUIVALENT (exit 0).*register by register" $(1)/run.log \
	    || { echo "release proof failed: $(1)"; exit 1; }
endef

# $(call release_refuted,DIR) passes only a reported difference.
define release_refuted
	@[ "$$(cat $(1)/exit_code)" = 1 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/run.log \
	    || { echo "planted fault not reported as a difference: $(1)"; exit 1; }
	@echo "planted fault reported as a difference: $(1)"
endef

# ------------------------------------------------------------------------------
# Register bank census
# ------------------------------------------------------------------------------
# $(call bank_census_run,TOP,FILES,PLUSARGS,LOG) runs a testbench on the counted
# flat RTL. The kit's SRAM models need FUNCTIONAL. The bench reports its own
# verdict, which the caller reads from LOG.
define bank_census_run
	$(SIMULATOR) sim -DFUNCTIONAL --timescale 1ns/1ps --top $(1) --threads $(THREADS) $(2) $(3) > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
endef
