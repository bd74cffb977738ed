# Scan shift through every chain of the laid-out netlist, in poppy with the kit's cell models

SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(CTS_DIR)/scan_chains.rpt
SCAN_TIMEOUT ?= 900

# The kit models only its RVT cells, so the simulated copy of the netlist names the RVT twin of every LVT and
# SLVT cell, which has the same function. dff.v and empty.v are the flow's stand-ins and are left out.
CELL_MODELS = $(filter-out %/dff.v %/empty.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MEMORY_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
scan_lengths = $(shell awk 'NR > 1 { printf "+length%d=%d ", $$1, $$3 }' $(SCAN_CHAINS))

# $(call scan_run,NETLIST,NAME) simulates one netlist and leaves NAME.log and NAME.status in SCAN_DIR
define scan_run
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(SCAN_DIR)/$(2).v
	printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_DIR)/$(2).v tb/scan_shift_tb.sv > $(SCAN_DIR)/$(2).f
	status=0; timeout $(SCAN_TIMEOUT) $(SIM_EXE) sim -f $(SCAN_DIR)/$(2).f --top scan_shift_tb -nospecify \
		--timescale 1ns/1ps -D BENCH_TOP=$(TOP) $(scan_lengths) > $(SCAN_DIR)/$(2).log 2>&1 || status=$$?; echo $$status > $(SCAN_DIR)/$(2).status
endef

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	$(call scan_run,$(SCAN_NETLIST),shift)
	@grep '^chain\|SCAN' $(SCAN_DIR)/shift.log
	@test "$$(cat $(SCAN_DIR)/shift.status)" = 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# The same run must fail once the first scan data pin of the netlist off the spare cells' ties is tied high,
# which cuts one chain
scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	perl -0pe "s/\.SI\((?!spare_)[^)]*\)/.SI(1'b1)/" $(SCAN_NETLIST) > $(SCAN_DIR)/broken_input.v
	$(call scan_run,$(SCAN_DIR)/broken_input.v,broken)
	@grep 'SCAN' $(SCAN_DIR)/broken.log
	@test "$$(cat $(SCAN_DIR)/broken.status)" != 0 && grep -q 'SCAN FAIL: 1 chains' $(SCAN_DIR)/broken.log
