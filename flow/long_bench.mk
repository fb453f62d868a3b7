# ==============================================================================
# long_bench.mk : Nagara-SRC-L testbench runs and planted faults
# ==============================================================================

# ------------------------------------------------------------------------------
# Testbench runs
# ------------------------------------------------------------------------------
# The derivative's testbench and cases in the simulator, on the RTL under a
# given root with NAGARA_LONG set, the kit's SRAM models and the front end's
# behavioral model. The verdict of a run is its BENCH line: pass, fail, or
# none for a run that ended without one or found no case.
LONG_DESIGN      := designs/nagara_top_long.json
LONG_DIR          = $(BUILD)/nagara_top_long/bench
LONG_RUNS         = $(patsubst +test=%,%,$(filter +test=%,$(shell $(PYTHON) -c \
                    'import json; print(" ".join(json.load(open("$(LONG_DESIGN)"))["bench"]["plusargs"]))')))
LONG_RTL          = $(filter-out rtl/top/nagara_afe.sv,$(shell $(PYTHON) scripts/design_info.py $(LONG_DESIGN) files))
LONG_MACROS      := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LONG_SRAM_MODELS  = $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(LONG_MACROS)))
LONG_MODELS       = $(LONG_SRAM_MODELS) scripts/power/bank_models.sv views/afe/nagara_afe_model.sv
long_bench_files  = $(LONG_MODELS) tb/nagara_tb_pkg.sv $(addprefix $(1)/,$(LONG_RTL)) tb/nagara_tb.sv

# $(call long_runs,RTL_ROOT,LOG_DIR,RUNS)
define long_runs
	rm -rf $(2)
	mkdir -p $(2)
	@for run in $(3); do \
	    start=$$(date +%s.%N); \
	    $(call bench_run,$(call long_bench_files,$(1)),-DNAGARA_LONG +test=$$run +cases=tests/cases_long,$(2)/$$run.log) \
	        || echo "simulator exit $$?" >> $(2)/$$run.log; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if grep -Eq "^BENCH FAIL: (case .* is missing or empty|no \+test)" $(2)/$$run.log; then verdict=none; \
	    elif grep -q "^BENCH FAIL" $(2)/$$run.log; then verdict=fail; \
	    elif grep -qx "BENCH PASS" $(2)/$$run.log; then verdict=pass; \
	    else verdict=none; fi; \
	    echo "$$run $$verdict" >> $(2)/verdicts.txt; \
	    printf "%-12s %-5s %6.1f s  %s\n" $$run $$verdict $$seconds \
	        "$$(grep -m 1 -E '^BENCH|ERROR' $(2)/$$run.log | cut -c 1-160)" | tee -a $(2)/summary.txt; \
	done
endef

# $(call bench_expect,LOG_DIR,FAILING_RUNS) passes when exactly the named
# runs fail and every other run passes.
define bench_expect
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

long-bench:
	$(call long_runs,.,$(LONG_DIR)/runs,$(LONG_RUNS))
	$(call bench_expect,$(LONG_DIR)/runs,)
	@echo "PASS: every run of the long testbench passes on the RTL"

.PHONY: long-bench

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Each fault is planted with perl in a copy of the RTL, and exactly the runs
# named with it must fail. perl dies when the text to change is missing, so
# that a later edit of the RTL cannot leave a fault unplanted. A fault is
# NAME:RUN[,RUN...]:FILE[+FILE...], and its edit is LONG_FAULT_EDIT_NAME,
# which is given the files in that order.
LONG_FAULTS ?= written_count_ten_bits:resets:rtl/top/ring_sequencer.sv \
               edge_bank_early:edges:rtl/top/edge_ram.sv \
               slice_ring_nine_bits:bursts:rtl/slice/ring_sram.sv \
               zone_retire_500:clock_stop:rtl/top/ring_sequencer.sv \
               latency_clamp_480:spi,bursts:rtl/top/config_registers.sv \
               latency_clamp_low_bits:spi:rtl/top/config_registers.sv \
               expiry_base_512:expiry:rtl/top/ring_sequencer.sv \
               command_011_ignored:commands:rtl/top/trigger_decoder.sv \
               command_pad_on_pad_tree:commands:rtl/top/trigger_decoder.sv \
               restart_zone_latency_at_restart:clock_stop:rtl/top/ring_sequencer.sv \
               accept_output_frozen:resets,reset_sweep:rtl/top/clock_reset.sv+rtl/top/nagara_top.sv+rtl/top/trigger_decoder.sv \
               miso_data_without_read_valid:spi,clock_stop:rtl/top/spi_port.sv

# The written count one bit short wraps to 0 after 1,024 crossings.
LONG_FAULT_EDIT_written_count_ten_bits = perl -0pi -e \
    's/logic \[`NAGARA_ROW_BITS:0\] written_count;/logic [`NAGARA_ROW_BITS-1:0] written_count;/ or die "written count not found\n"'

# The edge ring's bank chosen with the access, a cycle before its data.
LONG_FAULT_EDIT_edge_bank_early = perl -0pi -e \
    's/read_bank   <= access_bank;/read_bank   <= address[9];/ or die "read bank not found\n"'

# Row bit 9 of the slice ring dropped: rows r and r + 512 share a word.
LONG_FAULT_EDIT_slice_ring_nine_bits = perl -0pi -e \
    's/\.A_ADDR      \(address\),/.A_ADDR      ({1\x27b0, address[8:0]}),/ or die "ring address not found\n"'

LONG_FAULT_EDIT_zone_retire_500 = perl -0pi -e \
    's/ZONE_RETIRE   = \(1 << `NAGARA_ROW_BITS\) - 12;/ZONE_RETIRE   = 500;/ or die "zone retire not found\n"'

LONG_FAULT_EDIT_latency_clamp_480 = perl -0pi -e \
    's/LATENCY_MAX   = 992;/LATENCY_MAX   = 480;/ or die "latency limit not found\n"'

# The clamp on the latency field alone, as the released model had it.
LONG_FAULT_EDIT_latency_clamp_low_bits = perl -0pi -e \
    's/if \(command_data < \{\{\(16-`NAGARA_ROW_BITS\)\{1\x27b0\}\}, LATENCY_MIN\}\)/if (command_data[`NAGARA_ROW_BITS-1:0] < LATENCY_MIN)/ and s/else if \(command_data > \{\{\(16-`NAGARA_ROW_BITS\)\{1\x27b0\}\}, LATENCY_MAX\}\)/else if (command_data[`NAGARA_ROW_BITS-1:0] > LATENCY_MAX)/ or die "latency clamp not found\n"'

# The expiry limit of the released depth, 509 - L.
LONG_FAULT_EDIT_expiry_base_512 = perl -0pi -e \
    's/EXPIRY_BASE   = \(1 << `NAGARA_ROW_BITS\) - 3;/EXPIRY_BASE   = 10\x27d509;/ or die "expiry base not found\n"'

LONG_FAULT_EDIT_command_011_ignored = perl -0pi -e \
    's/assign bunch_reset  = command_done && !command\[2\] && command\[0\];\n    assign event_reset  = command_done && !command\[2\] && command\[1\];/assign bunch_reset  = command_done && (command == 3\x27b001);\n    assign event_reset  = command_done && (command == 3\x27b010);/ or die "command decode not found\n"'

# A start bit latched while the bclk domain is in reset survives its release.
LONG_FAULT_EDIT_command_pad_on_pad_tree = perl -0pi -e \
    's/always_ff \@\(posedge bclk or negedge core_rst_n\) begin\n(\s*)if \(!core_rst_n\) begin\n(\s*)l0a_pad     <= 1\x27b0;\n(\s*)command_pad <= 1\x27b0;\n(\s*)end else begin\n(\s*)l0a_pad     <= trig_l0a;\n(\s*)command_pad <= trig_cmd;\n(\s*)end\n(\s*)end/always_ff \@(posedge bclk or negedge core_rst_n) begin\n$$1if (!core_rst_n) begin\n$$2l0a_pad     <= 1\x27b0;\n$$4end else begin\n$$5l0a_pad     <= trig_l0a;\n$$7end\n$$8end\n\n    always_ff \@(posedge bclk or negedge rst_n) begin\n$$1if (!rst_n) begin\n$$3command_pad <= 1\x27b0;\n$$4end else begin\n$$6command_pad <= trig_cmd;\n$$7end\n$$8end/ or die "command pad register not found\n"'

# The restart zone placed with the latency in force at the restart.
LONG_FAULT_EDIT_restart_zone_latency_at_restart = perl -0pi -e \
    's/zone_reference <= sampled_crossing \+ `NAGARA_ROW_BITS\x27d3;/zone_reference <= sampled_crossing + latency + `NAGARA_ROW_BITS\x27d3;/ and s/assign zone_distance  = zone_reference \+ latency - sampled_accept_crossing;/assign zone_distance  = zone_reference - sampled_accept_crossing;/ or die "restart zone reference not found\n"'

# The accept output on the bclk core tree behind the freeze, one accept
# more hidden by a bclk reset.
LONG_FAULT_EDIT_accept_output_frozen = perl -0pi -e \
    'if ($$ARGV =~ /clock_reset\.sv$$/) { s/(    output logic bclk_core_rst_n, *\/\/[^\n]*\n)/$$1    output logic bclk_freeze,\n/ and s/(            bclk_freeze_early <= 1\x27b0;\n)/$$1            bclk_freeze       <= 1\x27b0;\n/ and s/(            bclk_freeze_early <= bclk_request;\n)/$$1            bclk_freeze       <= bclk_request | bclk_freeze_early;\n/ or die "bclk freeze register not found\n" } elsif ($$ARGV =~ /nagara_top\.sv$$/) { s/(    logic bclk_core_rst_n;\n)/$$1    logic bclk_freeze;\n/ and s/(        \.bclk_core_rst_n \(bclk_core_rst_n\),\n)/$$1        .bclk_freeze     (bclk_freeze),\n/ and s/(        \.core_rst_n      \(bclk_core_rst_n\),\n)/$$1        .freeze          (bclk_freeze),\n/ or die "bclk core reset net not found\n" } else { s/(    input  logic        scan_en,\n)/$$1    input  logic        freeze,\n/ and s/always_ff \@\(posedge bclk or negedge rst_n\) begin\n        if \(!rst_n\) begin\n            accept          <= 1\x27b0;/always_ff \@(posedge bclk or negedge core_rst_n) begin\n        if (!core_rst_n) begin\n            accept          <= 1\x27b0;/ and s/accept          <= l0a_pad;/accept          <= l0a_pad & ~freeze;/ or die "accept output not found\n" }'

# MISO read data gated by the frame alone, not by read-valid.
LONG_FAULT_EDIT_miso_data_without_read_valid = perl -0pi -e \
    's/miso_next = ~frame_busy & read_valid & read_data\[data_index\];/miso_next = ~frame_busy & read_data[data_index];/ or die "MISO read data gate not found\n"'

LONG_FAULT_DIR = $(BUILD)/nagara_top_long/faults

# $(call long_fault,NAME,RUNS,FILE)
define long_fault
	rm -rf $(LONG_FAULT_DIR)/$(1)
	mkdir -p $(LONG_FAULT_DIR)/$(1)/src
	cp -r rtl $(LONG_FAULT_DIR)/$(1)/src/
	$(or $(LONG_FAULT_EDIT_$(1)),false) $(addprefix $(LONG_FAULT_DIR)/$(1)/src/,$(subst +, ,$(3)))
	$(call long_runs,$(LONG_FAULT_DIR)/$(1)/src,$(LONG_FAULT_DIR)/$(1)/runs,$(subst $(comma),$(space),$(2)))
	$(call bench_expect,$(LONG_FAULT_DIR)/$(1)/runs,$(subst $(comma),$(space),$(2)))
	@echo "PASS: $(1) fails $(subst $(comma),$(space),$(2))"

endef

long-faults:
	$(foreach fault,$(LONG_FAULTS),$(call long_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))),$(word 3,$(subst :, ,$(fault)))))
	@for fault in $(foreach fault,$(LONG_FAULTS),$(word 1,$(subst :, ,$(fault)))); do \
	    echo "=== $$fault"; cat $(LONG_FAULT_DIR)/$$fault/runs/summary.txt; \
	done > $(LONG_FAULT_DIR)/summary.txt
	@echo "PASS: every planted fault fails its runs"

# The fault check must fail on an unplanted copy.
long-faults-selftest:
	mkdir -p $(BUILD)/checks/selftest
	! $(MAKE) --no-print-directory long-faults LONG_FAULTS=unplanted:commands:rtl/top/trigger_decoder.sv \
	    LONG_FAULT_EDIT_unplanted=touch > $(BUILD)/checks/selftest/long_faults.log 2>&1
	grep -q "^FAIL: runs against expectation .* commands:pass" $(BUILD)/checks/selftest/long_faults.log
	@echo "long faults selftest: the check failed on an unplanted copy"

.PHONY: long-faults long-faults-selftest
