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
