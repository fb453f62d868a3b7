# ==============================================================================
# command.mk : release 1.6 command change on release 1.5's sources
# ==============================================================================

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# Release 1.6 makes fast command 011 a BCR and an ECR in one, in metal alone
# on release 1.5's routed top. Its sources are release 1.5's, taken from that
# release's commit, with the patch applied, so the patch applies whatever the
# working RTL becomes. The bench's pad and front-end models come from the
# same commit. The copy is redone when the patch or the commit changes.
COMMAND_PATCH  := eco/nagara_top_command.patch
COMMAND_DIR     = $(BUILD)/nagara_top_command
COMMAND_SOURCE  = $(COMMAND_DIR)/src
COMMAND_TREES  := design.json rtl model tb tests/cases scripts/power/bank_models.sv views/afe/nagara_afe_model.sv

# $(call command_release_copy,DIR) writes release 1.5's sources into DIR.
define command_release_copy
	rm -rf $(1)
	mkdir -p $(1)
	git archive $(RELEASE_1_5_COMMIT) $(COMMAND_TREES) | tar -xm -C $(1)
endef

$(BUILD)/nagara_top_command/stamps/source.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(COMMAND_PATCH) --setting "release=$(RELEASE_1_5_COMMIT)" \
	    --setting "trees=$(COMMAND_TREES)"

# The patch must apply as written. A hunk that needs an offset or fuzz, or
# fails, means that the copied sources are not release 1.5's, and the copy is
# removed so that nothing reads a half-patched tree.
$(BUILD)/nagara_top_command/patch.log: $(BUILD)/nagara_top_command/stamps/source.sha $(COMMAND_PATCH)
	rm -f $@
	$(call command_release_copy,$(COMMAND_SOURCE))
	status=0; patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(COMMAND_SOURCE) \
	    < $(COMMAND_PATCH) > $@.tmp 2>&1 || status=$$?; \
	if [ $$status != 0 ] || grep -Eq "offset|fuzz|FAILED|Reversed|malformed|garbage" $@.tmp \
	        || [ -n "$$(find $(COMMAND_SOURCE) -name '*.rej' -o -name '*.orig')" ]; then \
	    cat $@.tmp; rm -rf $(COMMAND_SOURCE) $@.tmp; \
	    echo "FAIL: $(COMMAND_PATCH) does not apply cleanly to release 1.5's sources"; exit 1; \
	fi
	mv $@.tmp $@
	@echo "patched copy of $(RELEASE_1_5_COMMIT) in $(COMMAND_SOURCE)"

command-source: $(BUILD)/nagara_top_command/patch.log

.PHONY: command-source

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The top's own synthesis, script and settings, with the sources taken from
# the patched copy that designs/nagara_top_command.json names. The equivalence
# check holds the routed change to this netlist.
nagara_top_command_DESIGN        := designs/nagara_top_command.json
nagara_top_command_LIBS_SLOW      = $(nagara_top_LIBS_SLOW)
nagara_top_command_SYNTH_LIBS     = $(nagara_top_SYNTH_LIBS)
nagara_top_command_DONT_USE       = $(nagara_top_DONT_USE)
nagara_top_command_BLACKBOXES     = $(nagara_top_BLACKBOXES)
nagara_top_command_LIBRARY_FILES  = $(nagara_top_LIBRARY_FILES)

$(eval $(call synth_rules,nagara_top_command))

$(BUILD)/nagara_top_command/stamps/synth.sha: $(BUILD)/nagara_top_command/patch.log $(nagara_top_LIBRARY_FILES)

.PHONY: nagara_top_command-synth

# ------------------------------------------------------------------------------
# Unpatched copy
# ------------------------------------------------------------------------------
# The same synthesis of an unpatched copy must give release 1.5's netlist
# byte for byte, so that the copy and its design file are seen to change
# nothing but what the patch changes. The testbench runs on release 1.5's RTL
# also read this copy.
COMMAND_BASELINE_DIR      = $(BUILD)/nagara_top_command_baseline
COMMAND_RELEASE_SOURCE    = $(COMMAND_BASELINE_DIR)/src
COMMAND_RELEASE_NETLIST  ?= $(BUILD)/nagara_top/1_synth.v
COMMAND_BASELINE_NETLIST ?= $(BUILD)/nagara_top_command_baseline/1_synth.v

nagara_top_command_baseline_DESIGN        = $(BUILD)/nagara_top_command_baseline/design.json
nagara_top_command_baseline_LIBS_SLOW     = $(nagara_top_LIBS_SLOW)
nagara_top_command_baseline_SYNTH_LIBS    = $(nagara_top_SYNTH_LIBS)
nagara_top_command_baseline_DONT_USE      = $(nagara_top_DONT_USE)
nagara_top_command_baseline_BLACKBOXES    = $(nagara_top_BLACKBOXES)
nagara_top_command_baseline_LIBRARY_FILES = $(nagara_top_LIBRARY_FILES)

$(eval $(call synth_rules,nagara_top_command_baseline))

$(COMMAND_RELEASE_SOURCE)/design.json: $(BUILD)/nagara_top_command/stamps/source.sha
	$(call command_release_copy,$(COMMAND_RELEASE_SOURCE))

$(BUILD)/nagara_top_command_baseline/design.json: $(nagara_top_command_DESIGN) $(COMMAND_RELEASE_SOURCE)/design.json
	sed 's|$(COMMAND_SOURCE)/|$(COMMAND_RELEASE_SOURCE)/|g' $< > $@
	grep -q '"$(COMMAND_RELEASE_SOURCE)/rtl/top/nagara_top.sv"' $@

$(BUILD)/nagara_top_command_baseline/stamps/synth.sha: $(BUILD)/nagara_top_command_baseline/design.json \
                                                       $(nagara_top_LIBRARY_FILES)

check-command-baseline: $(COMMAND_BASELINE_NETLIST)
	@test -s $(COMMAND_RELEASE_NETLIST) || { echo "FAIL: missing $(COMMAND_RELEASE_NETLIST)"; exit 1; }
	@cmp $(COMMAND_RELEASE_NETLIST) $(COMMAND_BASELINE_NETLIST) \
	    || { echo "FAIL: $(COMMAND_BASELINE_NETLIST) differs from $(COMMAND_RELEASE_NETLIST)"; exit 1; }
	@echo "PASS: the unpatched copy synthesizes to release 1.5's netlist"

# The comparison must fail on the patched netlist.
command-baseline-selftest: $(BUILD)/nagara_top_command/1_synth.v
	mkdir -p $(BUILD)/checks/selftest
	! $(MAKE) --no-print-directory check-command-baseline COMMAND_BASELINE_NETLIST=$< \
	    > $(BUILD)/checks/selftest/command_baseline.log 2>&1
	grep -q "^FAIL: .* differs from" $(BUILD)/checks/selftest/command_baseline.log
	@echo "command baseline selftest: the patched netlist differs from release 1.5's"

.PHONY: check-command-baseline command-baseline-selftest

# ------------------------------------------------------------------------------
# Testbench runs
# ------------------------------------------------------------------------------
# The patched testbench and cases in the simulator, on the RTL under a given
# root, with the kit's SRAM models and the front end's behavioral model. The
# RTL files are those that release 1.5's design file lists. Each run leaves
# its log, and the verdict of a run is its BENCH line: pass, fail, or none
# for a run that ended without one or found no case.
COMMAND_RUNS        = $(patsubst +test=%,%,$(filter +test=%,$(shell $(PYTHON) -c \
                      'import json; print(" ".join(json.load(open("$(nagara_top_command_DESIGN)"))["bench"]["plusargs"]))')))
COMMAND_RTL         = $(filter-out rtl/top/nagara_afe.sv,$(shell $(PYTHON) scripts/design_info.py $(COMMAND_SOURCE)/design.json files))
COMMAND_SRAM_MODELS = $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(CHECK_MACROS)))
COMMAND_MODELS      = $(COMMAND_SRAM_MODELS) $(addprefix $(COMMAND_SOURCE)/,scripts/power/bank_models.sv views/afe/nagara_afe_model.sv)
command_bench_files = $(COMMAND_MODELS) $(COMMAND_SOURCE)/tb/nagara_tb_pkg.sv \
                      $(addprefix $(1)/,$(COMMAND_RTL)) $(COMMAND_SOURCE)/tb/nagara_tb.sv

# $(call command_runs,RTL_ROOT,LOG_DIR,RUNS)
define command_runs
	rm -rf $(2)
	mkdir -p $(2)
	for run in $(3); do \
	    $(call bench_run,$(call command_bench_files,$(1)),+test=$$run +cases=$(COMMAND_SOURCE)/tests/cases,$(2)/$$run.log) \
	        || echo "simulator exit $$?" >> $(2)/$$run.log; \
	    if grep -Eq "^BENCH FAIL: (case .* is missing or empty|no \+test)" $(2)/$$run.log; then verdict=none; \
	    elif grep -q "^BENCH FAIL" $(2)/$$run.log; then verdict=fail; \
	    elif grep -qx "BENCH PASS" $(2)/$$run.log; then verdict=pass; \
	    else verdict=none; fi; \
	    echo "$$run $$verdict" >> $(2)/verdicts.txt; \
	    printf "%-12s %-5s %s\n" $$run $$verdict "$$(grep -m 1 -E '^BENCH|ERROR' $(2)/$$run.log | cut -c 1-150)"; \
	done
endef

# $(call command_expect,LOG_DIR,FAILING_RUNS) passes when exactly the named
# runs fail and every other run passes.
define command_expect
	@bad=""; \
	test -s $(1)/verdicts.txt || bad=" no run"; \
	for run in $(2); do grep -q "^$$run " $(1)/verdicts.txt || bad="$$bad $$run:missing"; done; \
	while read -r run verdict; do \
	    expected=pass; \
	    case " $(2) " in *" $$run "*) expected=fail;; esac; \
	    [ "$$verdict" = "$$expected" ] || bad="$$bad $$run:$$verdict"; \
	done < $(1)/verdicts.txt; \
	[ -z "$$bad" ] || { echo "FAIL: runs against expectation (expected $(or $(2),none) to fail):$$bad"; exit 1; }
endef

COMMAND_RUNS_DIR = $(BUILD)/nagara_top_command/runs

# Every run passes on the patched RTL.
command-bench: $(BUILD)/nagara_top_command/patch.log
	$(call command_runs,$(COMMAND_SOURCE),$(COMMAND_RUNS_DIR)/patched,$(COMMAND_RUNS))
	$(call command_expect,$(COMMAND_RUNS_DIR)/patched,)
	@echo "PASS: every run of the patched testbench passes on the patched RTL"

# On release 1.5's RTL, which ignores 011, the runs that send it must fail and
# every other run must pass. The others carry accepts in the last bit's
# crossing of every BCR and ECR and in the next, which release 1.5 numbers
# as release 1.6 does.
COMMAND_RELEASE_ROOT  ?= $(COMMAND_RELEASE_SOURCE)
COMMAND_RELEASE_FAILS ?= commands

command-cases-release: $(BUILD)/nagara_top_command/patch.log $(COMMAND_RELEASE_SOURCE)/design.json
	$(call command_runs,$(COMMAND_RELEASE_ROOT),$(COMMAND_RUNS_DIR)/release,$(COMMAND_RUNS))
	$(call command_expect,$(COMMAND_RUNS_DIR)/release,$(COMMAND_RELEASE_FAILS))
	@echo "PASS: on release 1.5's RTL exactly the runs that send 011 fail ($(COMMAND_RELEASE_FAILS))"

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------
# The ECR half of 011 registered one bclk late: an accept in the crossing
# after the last bit then takes the old L0ID plus one instead of 0. The same
# edit is sign-off's planted fault of the change.
COMMAND_FAULT_DIR   = $(BUILD)/nagara_top_command/fault
COMMAND_FAULT_RUNS ?= commands
COMMAND_FAULT_EDIT ?= perl -0pi -e 's/assign event_reset  = command_done && !command\[2\] && command\[1\];/logic late_event_reset;\n    always_ff \@(posedge bclk or negedge core_rst_n) if (!core_rst_n) late_event_reset <= 1\x27b0; else late_event_reset <= command_done && (command == 3\x27b011);\n    assign event_reset  = (command_done && (command == 3\x27b010)) || late_event_reset;/ or die "event reset decode not found\n"'

command-fault: $(BUILD)/nagara_top_command/patch.log
	rm -rf $(COMMAND_FAULT_DIR)
	mkdir -p $(COMMAND_FAULT_DIR)/src
	cp -r $(COMMAND_SOURCE)/rtl $(COMMAND_FAULT_DIR)/src/
	$(COMMAND_FAULT_EDIT) $(COMMAND_FAULT_DIR)/src/rtl/top/trigger_decoder.sv
	$(call command_runs,$(COMMAND_FAULT_DIR)/src,$(COMMAND_FAULT_DIR)/runs,$(COMMAND_FAULT_RUNS))
	$(call command_expect,$(COMMAND_FAULT_DIR)/runs,$(COMMAND_FAULT_RUNS))
	@echo "PASS: the testbench fails on the ECR half of 011 one bclk late"

# Both checks must fail on the patched RTL and an unplanted copy.
command-selftest:
	mkdir -p $(BUILD)/checks/selftest
	! $(MAKE) --no-print-directory command-cases-release COMMAND_RELEASE_ROOT=$(COMMAND_SOURCE) \
	    > $(BUILD)/checks/selftest/command_release.log 2>&1
	grep -q "^FAIL: runs against expectation .* commands:pass" $(BUILD)/checks/selftest/command_release.log
	! $(MAKE) --no-print-directory command-fault COMMAND_FAULT_EDIT=touch \
	    > $(BUILD)/checks/selftest/command_fault.log 2>&1
	grep -q "^FAIL: runs against expectation .* commands:pass" $(BUILD)/checks/selftest/command_fault.log
	@echo "command selftest: both checks failed on the patched RTL"

.PHONY: command-bench command-cases-release command-fault command-selftest
