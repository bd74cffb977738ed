# Executables of the team's tools and their options, which flow/flow.mk and the Makefile use by these names

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

THREADS ?= 8

# Synthesis by tools/synth.tcl, into the folder given as the first argument. The run record makes
# the exit status tell how the run ended.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SETTINGS = effort=$(SYNTH_EFFORT) leak_price=$(SYNTH_LEAK_PRICE)
synth_run = SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_EXE) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT)

# Layout scripts, which are plain OpenROAD Tcl
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# laypnr's own limit on the skew of a clock tree, which flow/cts.tcl adds to clock_tree_synthesis. Without it
# the builder allows a tenth of the period and left 35 ps of skew on clk, against 19 ps with it.
CTS_ARGS ?= -max_skew 20

# Every tool that the flow, the checks and CI call, and its version
TOOL_VERSION_FLAGS := $(SYNTH_EXE):--version $(PNR_EXE):--version $(SIM_EXE):--version $(EQUIV_EXE):--version \
	signoff:--version verilator:--version openroad:-version yosys:-V klayout:-v

.PHONY: tools-check

tools-check:
	@missing=; for entry in $(TOOL_VERSION_FLAGS); do \
		command -v $${entry%%:*} > /dev/null || missing="$$missing $${entry%%:*}"; \
	done; \
	if [ -n "$$missing" ]; then echo "tools-check: not found on PATH:$$missing"; exit 1; fi
	@for entry in $(TOOL_VERSION_FLAGS); do \
		tool=$${entry%%:*}; \
		output=$$($$tool $${entry#*:} 2>&1 < /dev/null) || { echo "tools-check: '$$tool $${entry#*:}' failed"; exit 1; }; \
		version=$$(printf '%s\n' "$$output" | head -n 1); \
		[ -n "$$version" ] || { echo "tools-check: $$tool gave no version"; exit 1; }; \
		printf '%-10s %s\n' "$$tool" "$$version"; \
	done
