# ==============================================================================
# checks.mk : tool commands of the project's own checks
# ==============================================================================

# Flat timing sessions run in the router, which times a linked hierarchy with
# block parasitics faster than the standalone timer.
CHECK_TIMER := $(ROUTER_RUN)

# $(call four_state_run,FILES,OPTIONS,LOG) simulates the four-state bench from
# unknown, with the kit's cell models and no specify blocks. The simulator
# exits with 1 on the bench's $error.
define four_state_run
	$(SIMULATOR) sim -nospecify --timescale 1ns/1ps --top four_state_tb --threads $(THREADS) \
	    $(2) $(1) > $(3) 2>&1
endef

# $(call scan_enable_run,FILES,OPTIONS,LOG) runs the scan enable bench on the
# chip RTL with the kit's SRAM models. The simulator exits 0 whatever the
# bench prints, so the caller reads the verdict from LOG.
define scan_enable_run
	$(SIMULATOR) sim -DFUNCTIONAL --timescale 1ns/1ps --top scan_enable_tb --threads $(THREADS) \
	    $(2) $(1) > $(3) 2>&1
endef

# $(call bench_run,FILES,OPTIONS,LOG) runs the chip testbench on the RTL with
# the kit's SRAM models. The simulator exits 0 whatever the bench prints, so
# the caller reads the verdict from LOG.
define bench_run
	$(SIMULATOR) sim -DFUNCTIONAL --timescale 1ns/1ps --top nagara_tb --threads $(THREADS) \
	    $(2) $(1) > $(3) 2>&1
endef

# $(call mutant_equivalence,DIR,TOP,CLOCKS,LIBS,RESETS[,edge]) proves
# DIR/in/candidate.v equal to DIR/in/golden.v from reset. The active-low RESETS
# are held low for the first ticks and are free after, registers need not
# pair, and scan enable is held low. With edge, a reset acts only at clock
# edges, as a synchronous one. The exit status goes to DIR/exit_code, 2 for an
# undecided proof.
MUTANT_EQUIV_RESET_TICKS := 2
MUTANT_EQUIV_WALL_S      := 600
MUTANT_EQUIV_KILL_S      := 900

define mutant_equivalence
	( echo "input_paths:"; \
	  echo "  - in/golden.v"; \
	  echo "  - in/candidate.v"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  echo "mode: reset"; \
	  echo "reset: {$(subst @, ,$(subst $(space),$(comma) ,$(foreach reset,$(5),$(reset):@0)))}"; \
	  echo "reset_cycles: $(MUTANT_EQUIV_RESET_TICKS)"; \
	  echo "golden_x: free"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(3)))]"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(or $(word 2,$(3)),$(filter edge,$(6))),echo "control_rule: off";) \
	  $(if $(filter edge,$(6)),echo "clears: at_edge";) \
	  echo "budget_wall_s: $(MUTANT_EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log" ) > $(1)/job.yaml
	proof=$$(realpath -e $(1)); cd "$$proof"; status=0; TIMEFORMAT="%R s"; \
	{ time timeout $(MUTANT_EQUIV_KILL_S) $(EQUIV) --config job.yaml > run.log 2>&1; } 2> time.log || status=$$?; \
	echo $$status > exit_code
	@echo "$(1): exit $$(cat $(1)/exit_code), $$(cat $(1)/time.log)"
	@grep -h "Verdict:" $(1)/run.log | sed 's/^.*Verdict:/Verdict:/' || echo "no verdict in $(1)/run.log"
endef

# $(call mutant_passed,DIR) passes only a proved equivalence.
define mutant_passed
	@[ "$$(cat $(1)/exit_code)" = 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" $(1)/run.log \
	    || { echo "mutant not proved equivalent: $(1)"; exit 1; }
	@echo "mutant proved equivalent from reset: $(1)"
endef

# $(call mutant_refuted,DIR) passes only a reported difference.
define mutant_refuted
	@[ "$$(cat $(1)/exit_code)" = 1 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/run.log \
	    || { echo "mutant not reported as a difference: $(1)"; exit 1; }
	@echo "mutant reported as a difference: $(1)"
endef
