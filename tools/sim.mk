# Four-state simulation with poppy: the reset check and the top-level testbench

SIM_EXE ?= poppy
SIM_DIR ?= $(BUILD)/sim
SIM_SEED ?= 1
SIM_TIMEOUT ?= 600
SIM_THREADS ?= 4

# The sources are the frozen design's, or with ECO set the copy that its patch changed. A copy of the RTL
# elsewhere (a mutant, say) runs with SIM_RTL_DIR set to its folder.
SIM_SOURCE := $(if $(ECO),$(ECO_SRC),.)
SIM_RTL_DIR ?= $(SIM_SOURCE)/rtl
SIM_RTL = $(wildcard $(SIM_RTL_DIR)/*.v) $(wildcard tb/models/*.v)
BENCH_FILES = $(SIM_SOURCE)/tb/stream_source.sv $(SIM_SOURCE)/tb/fomalhaut_icp_tb.sv
BENCH_TESTS = workload stalls core_reset ring_reset saturate overflow reload empty_scans clamp conflicts ring_ops map_errors
BENCH_PERIOD_NS ?= 0.709
# The top that the benches instantiate, and the lane count of the top-level bench
BENCH_DEFINES = -D BENCH_TOP=$(TOP) -D BENCH_LANES=$(LANES)

.PHONY: reset-x reset-x-selftest bench-4state flag-unit

# No control output may be X or Z once both resets have acted
reset-x: $(if $(ECO),$(ECO_STAMP))
	@mkdir -p $(SIM_DIR)
	@test -f $(SIM_RTL_DIR)/fomalhaut_icp.v || { echo "reset-x: $(SIM_RTL_DIR)/fomalhaut_icp.v is missing"; exit 1; }
	@printf '%s\n' $(SIM_RTL) tb/reset_x_tb.sv > $(SIM_DIR)/reset_x.f
	@status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(SIM_DIR)/reset_x.f --top reset_x_tb --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --timescale 1ns/1ps $(BENCH_DEFINES) > $(SIM_DIR)/reset_x.log 2>&1 || status=$$?; \
	tail -n 5 $(SIM_DIR)/reset_x.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/reset_x.log)" = "RESET-X PASS"

# The reset check must fail on a copy of the RTL in which the sum output's valid register loses its reset
RESET_X_BAD := $(SIM_DIR)/reset_x_bad
reset-x-selftest: $(if $(ECO),$(ECO_STAMP))
	@mkdir -p $(RESET_X_BAD)
	@sed '0,/valid_register <= 1.b0;/s//valid_register <= valid_register;/' $(SIM_RTL_DIR)/sum_output.v > $(RESET_X_BAD)/sum_output.v
	@! cmp -s $(SIM_RTL_DIR)/sum_output.v $(RESET_X_BAD)/sum_output.v || { echo "reset-x-selftest: the reset was not removed"; exit 1; }
	@printf '%s\n' $(filter-out $(SIM_RTL_DIR)/sum_output.v,$(SIM_RTL)) $(RESET_X_BAD)/sum_output.v tb/reset_x_tb.sv > $(RESET_X_BAD)/reset_x.f
	@status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(RESET_X_BAD)/reset_x.f --top reset_x_tb --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --timescale 1ns/1ps $(BENCH_DEFINES) > $(RESET_X_BAD)/reset_x.log 2>&1 || status=$$?; \
	tail -n 2 $(RESET_X_BAD)/reset_x.log; \
	test $$status -eq 1 && grep -q 'sum_tvalid x' $(RESET_X_BAD)/reset_x.log

# Every run of the top-level testbench in four states, one log each (BENCH_TESTS picks some)
bench-4state:
	@mkdir -p $(SIM_DIR)
	@test -f $(SIM_RTL_DIR)/fomalhaut_icp.v || { echo "bench-4state: $(SIM_RTL_DIR)/fomalhaut_icp.v is missing"; exit 1; }
	@printf '%s\n' $(SIM_RTL) $(BENCH_FILES) > $(SIM_DIR)/bench.f
	@failed=0; for test in $(BENCH_TESTS); do \
		status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(SIM_DIR)/bench.f --top fomalhaut_icp_tb --seed $(SIM_SEED) \
			--threads $(SIM_THREADS) --timescale 1ns/1ps $(BENCH_DEFINES) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/bench.$$test.log 2>&1 || status=$$?; \
		last=$$(grep -v '^\s*$$' $(SIM_DIR)/bench.$$test.log | tail -n 1); \
		echo "$$test: $$(grep -m 1 '^BENCH' $(SIM_DIR)/bench.$$test.log || echo "$$last")"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; test $$failed -eq 0

# Directed testbench of the clamp flag on the normal-equation unit and the sum output, in four states
FLAG_UNIT_TB ?= $(SIM_SOURCE)/tb/flag_unit_tb.sv
flag-unit: $(if $(ECO),$(ECO_STAMP))
	@mkdir -p $(SIM_DIR)
	@for file in $(SIM_RTL_DIR)/normal_equation_unit.v $(SIM_RTL_DIR)/sum_output.v $(FLAG_UNIT_TB); do \
		test -f $$file || { echo "flag-unit: $$file is missing"; exit 1; }; done
	@printf '%s\n' $(SIM_RTL) $(FLAG_UNIT_TB) > $(SIM_DIR)/flag_unit.f
	@status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(SIM_DIR)/flag_unit.f --top flag_unit_tb --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --timescale 1ns/1ps $(BENCH_DEFINES) > $(SIM_DIR)/flag_unit.log 2>&1 || status=$$?; \
	last=$$(grep -v '^\s*$$' $(SIM_DIR)/flag_unit.log | tail -n 1); \
	echo "flag-unit: $$(grep -m 1 '^BENCH' $(SIM_DIR)/flag_unit.log || echo "$$last")"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

# Gated units of release 1.4 against their release 1.3 copies (REVIEW_REFERENCE), in four states
REVIEW_DIR ?= $(SIM_DIR)/review
REVIEW_REFERENCE ?= adc0010
REVIEW_TB = tb/review/gating_review_tb.sv
REVIEW_UNITS = normal_equation_unit accumulator_lane pose_transform

$(REVIEW_DIR)/release13.v:
	@mkdir -p $(REVIEW_DIR)
	@for unit in $(REVIEW_UNITS); do git show $(REVIEW_REFERENCE):rtl/$$unit.v; done \
		| sed -E 's/\b(normal_equation_unit|accumulator_lane|pose_transform)\b/release13_\1/g' > $@

# $(call review_run,NAME,RTL FILES) leaves NAME.log and NAME.status in REVIEW_DIR
define review_run
	printf '%s\n' $(2) $(REVIEW_DIR)/release13.v $(REVIEW_TB) > $(REVIEW_DIR)/$(1).f; \
	status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(REVIEW_DIR)/$(1).f --top gating_review_tb --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --timescale 1ns/1ps $(BENCH_DEFINES) > $(REVIEW_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(REVIEW_DIR)/$(1).status
endef

.PHONY: gating-review gating-review-selftest

gating-review: $(REVIEW_DIR)/release13.v
	@$(call review_run,gating,$(SIM_RTL))
	@grep -E '^(correspondences|core resets|transformed|mismatch|REVIEW)' $(REVIEW_DIR)/gating.log
	@test "$$(cat $(REVIEW_DIR)/gating.status)" = 0 && test "$$(grep -v '^\s*$$' $(REVIEW_DIR)/gating.log | tail -n 1)" = "REVIEW PASS"

# Each broken copy must fail on a mismatch: a multiplier product stage opened a cycle early, the core reset
# taken out of the sums' gate enable, the lanes' operand stage closed for its first step, and the transform's
# product rows opened a cycle late
REVIEW_BREAKS = \
	'early_product:normal_equation_unit:s/first_product_busy <= first_rows_busy;/first_product_busy <= first_operand_busy;/' \
	'sum_reset:accumulator_lane:s/.enable(write_step\[index\] | clear)/.enable(write_step[index])/' \
	'stale_operand:normal_equation_unit:s/lane_operand_busy = |token\[26:18\]/lane_operand_busy = |token[26:19]/' \
	'late_rows:pose_transform:s/.enable(point_valid),/.enable(products_valid),/'

gating-review-selftest: $(REVIEW_DIR)/release13.v
	@failed=0; for entry in $(REVIEW_BREAKS); do \
		name=$${entry%%:*}; rest=$${entry#*:}; unit=$${rest%%:*}; edit=$${rest#*:}; \
		mkdir -p $(REVIEW_DIR)/$$name; \
		sed "$$edit" $(SIM_RTL_DIR)/$$unit.v > $(REVIEW_DIR)/$$name/$$unit.v; \
		if cmp -s $(SIM_RTL_DIR)/$$unit.v $(REVIEW_DIR)/$$name/$$unit.v; then echo "$$name: the edit changed nothing"; failed=1; continue; fi; \
		files="$$(printf '%s\n' $(SIM_RTL) | grep -v "/$$unit.v$$") $(REVIEW_DIR)/$$name/$$unit.v"; \
		$(call review_run,$$name,$$files); \
		if [ "$$(cat $(REVIEW_DIR)/$$name.status)" != 0 ] && grep -q '^mismatch' $(REVIEW_DIR)/$$name.log; then \
			echo "$$name: caught, $$(grep -m 1 '^mismatch' $(REVIEW_DIR)/$$name.log)"; \
		else echo "$$name: not caught"; failed=1; fi; \
	done; test $$failed -eq 0

# Every clock gate of the top passes its clock in scan shift with the design idle, in four states
SCAN_GATES_DIR ?= $(BUILD)/review_scan
SCAN_GATES_TB = tb/review/scan_gates_tb.sv

# $(call scan_gates_run,NAME,RTL FILES) leaves NAME.log and NAME.status in SCAN_GATES_DIR
define scan_gates_run
	printf '%s\n' $(2) $(SCAN_GATES_TB) > $(SCAN_GATES_DIR)/$(1).f; \
	status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(SCAN_GATES_DIR)/$(1).f --top scan_gates_tb --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --timescale 1ns/1ps $(BENCH_DEFINES) > $(SCAN_GATES_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(SCAN_GATES_DIR)/$(1).status
endef

.PHONY: scan-gates scan-gates-selftest

scan-gates:
	@mkdir -p $(SCAN_GATES_DIR)
	@$(call scan_gates_run,scan_gates,$(SIM_RTL))
	@grep -E '^(clock gates|shift|idle|clock miss|instance count|REVIEW)' $(SCAN_GATES_DIR)/scan_gates.log \
		|| tail -n 5 $(SCAN_GATES_DIR)/scan_gates.log
	@test "$$(cat $(SCAN_GATES_DIR)/scan_gates.status)" = 0 \
		&& test "$$(grep -v '^\s*$$' $(SCAN_GATES_DIR)/scan_gates.log | tail -n 1)" = "REVIEW PASS"

# Each broken copy must fail with its own message: the cell's test enable tied low in the gate wrapper, and
# the sum output's status registers moved off their gate onto the free-running clock
SCAN_GATES_BREAKS = \
	"no_test_enable:clock_gate:clock miss:s/\.SE   (test_enable)/.SE   (1'b0)/" \
	"lost_gate:sum_output:instance count:/clock_gate status_gate (/,/);/d;s/@(posedge status_clk)/@(posedge clk) if (snapshot_load)/"

scan-gates-selftest:
	@failed=0; for entry in $(SCAN_GATES_BREAKS); do \
		name=$${entry%%:*}; rest=$${entry#*:}; unit=$${rest%%:*}; rest=$${rest#*:}; message=$${rest%%:*}; edit=$${rest#*:}; \
		mkdir -p $(SCAN_GATES_DIR)/$$name; \
		sed "$$edit" $(SIM_RTL_DIR)/$$unit.v > $(SCAN_GATES_DIR)/$$name/$$unit.v; \
		if cmp -s $(SIM_RTL_DIR)/$$unit.v $(SCAN_GATES_DIR)/$$name/$$unit.v; then echo "$$name: the edit changed nothing"; failed=1; continue; fi; \
		files="$$(printf '%s\n' $(SIM_RTL) | grep -v "/$$unit.v$$") $(SCAN_GATES_DIR)/$$name/$$unit.v"; \
		$(call scan_gates_run,$$name,$$files); \
		last=$$(grep -v '^\s*$$' $(SCAN_GATES_DIR)/$$name.log | tail -n 1); \
		if [ "$$(cat $(SCAN_GATES_DIR)/$$name.status)" != 0 ] && [ "$$last" = "REVIEW FAIL" ] \
				&& grep -q "^$$message" $(SCAN_GATES_DIR)/$$name.log; then \
			echo "$$name: caught, $$(grep -m 1 "^$$message" $(SCAN_GATES_DIR)/$$name.log)"; \
		else echo "$$name: not caught"; failed=1; fi; \
	done; test $$failed -eq 0

# Each reset alone while every lane holds a query, in four states: the top-level bench with one more run, made
# by tb/review/busy_reset.patch, which reads the design's contexts, bank requests and reorder buffer
BUSY_RESET_DIR ?= $(SIM_DIR)/busy_reset
BUSY_RESET_DEFINES = $(BENCH_DEFINES) -D CORE=dut$(if $(CORE_PATH),.$(CORE_PATH:.=))

$(BUSY_RESET_DIR)/busy_reset_tb.sv: $(SIM_SOURCE)/tb/fomalhaut_icp_tb.sv tb/review/busy_reset.patch
	@mkdir -p $(BUSY_RESET_DIR)
	patch -s -o - $(SIM_SOURCE)/tb/fomalhaut_icp_tb.sv tb/review/busy_reset.patch > $@

# $(call busy_reset_run,NAME,RTL FILES) leaves NAME.log and NAME.status in BUSY_RESET_DIR
define busy_reset_run
	printf '%s\n' $(2) $(SIM_SOURCE)/tb/stream_source.sv $(BUSY_RESET_DIR)/busy_reset_tb.sv > $(BUSY_RESET_DIR)/$(1).f; \
	status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(BUSY_RESET_DIR)/$(1).f --top busy_reset_tb --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --timescale 1ns/1ps $(BUSY_RESET_DEFINES) +test=busy_reset +period_ns=$(BENCH_PERIOD_NS) \
		> $(BUSY_RESET_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(BUSY_RESET_DIR)/$(1).status
endef

.PHONY: busy-reset busy-reset-selftest

busy-reset: $(BUSY_RESET_DIR)/busy_reset_tb.sv
	@$(call busy_reset_run,busy_reset,$(SIM_RTL))
	@grep -E '^(core reset|ring reset|first map beat|BENCH)' $(BUSY_RESET_DIR)/busy_reset.log || tail -n 5 $(BUSY_RESET_DIR)/busy_reset.log
	@test "$$(cat $(BUSY_RESET_DIR)/busy_reset.status)" = 0 \
		&& test "$$(grep -v '^\s*$$' $(BUSY_RESET_DIR)/busy_reset.log | tail -n 1)" = "BENCH PASS"

# The run must fail on a copy of the reorder buffer that keeps its occupancy and head through a core reset
# once they are known, so that only the power-on reset clears them from unknown
KEPT_OCCUPANCY := s/if \(rst\) begin(\s*head <= 6'd0;)/if (rst \&\& ^occupied === 1'bx) begin\$$1/
busy-reset-selftest: $(BUSY_RESET_DIR)/busy_reset_tb.sv
	@mkdir -p $(BUSY_RESET_DIR)/kept_occupancy
	@perl -0pe "$(KEPT_OCCUPANCY)" $(SIM_RTL_DIR)/reorder_buffer.v > $(BUSY_RESET_DIR)/kept_occupancy/reorder_buffer.v
	@! cmp -s $(SIM_RTL_DIR)/reorder_buffer.v $(BUSY_RESET_DIR)/kept_occupancy/reorder_buffer.v \
		|| { echo "busy-reset-selftest: the edit changed nothing"; exit 1; }
	@$(call busy_reset_run,kept_occupancy,$(filter-out $(SIM_RTL_DIR)/reorder_buffer.v,$(SIM_RTL)) $(BUSY_RESET_DIR)/kept_occupancy/reorder_buffer.v)
	@grep -m 1 '^core reset at cycle' $(BUSY_RESET_DIR)/kept_occupancy.log
	@grep -m 1 'BENCH FAIL.*outlived the core reset' $(BUSY_RESET_DIR)/kept_occupancy.log
	@test "$$(cat $(BUSY_RESET_DIR)/kept_occupancy.status)" != 0

# Rates and waits inside the design during one run of the top-level bench (PROBE_TEST): lost grants, bank
# reads, level steps, reorder-buffer occupancy and query stays, as PROBE lines
PROBE_DIR ?= $(SIM_DIR)/probe
PROBE_TEST ?= conflicts

.PHONY: rate-probe

rate-probe:
	@mkdir -p $(PROBE_DIR)
	@printf '%s\n' $(SIM_RTL) $(BENCH_FILES) tb/review/rate_probe_tb.sv > $(PROBE_DIR)/probe.f
	@status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(PROBE_DIR)/probe.f --top rate_probe_tb --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --timescale 1ns/1ps $(BENCH_DEFINES) -D CORE=bench.dut$(if $(CORE_PATH),.$(CORE_PATH:.=)) \
		+test=$(PROBE_TEST) +period_ns=$(BENCH_PERIOD_NS) > $(PROBE_DIR)/$(PROBE_TEST).log 2>&1 || status=$$?; \
	grep -h '^PROBE\|^BENCH' $(PROBE_DIR)/$(PROBE_TEST).log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(PROBE_DIR)/$(PROBE_TEST).log && grep -q '^PROBE queries entered' $(PROBE_DIR)/$(PROBE_TEST).log

# Checks of the top-level bench on broken copies of one RTL file each: the checks that catch survivors 17, 21 and
# 23 of the derivative's first mutant draw, and the interface's timing at a drained boundary and after rst_n
# alone. Each copy must make its run end in BENCH FAIL with the check's message.
BENCH_SELFTEST_DIR ?= $(SIM_DIR)/bench_selftest

# configured rises in the first cycle out of reset, without a copy. In four states the unloaded tag then
# reads X on ring_out at power-up, which the sign-off's two-state runs never see, so this copy starts from zeros.
selftest_unit.configured_early = core_config
selftest_options.configured_early = --x-initial 0
selftest_run.configured_early = conflicts
selftest_text.configured_early = status after both resets
selftest_edit.configured_early = s/if \(copy_now\) begin(\s+configured <= )/if (!rst) begin\$$1/

# Bit 2 of the tag in force held at 0 in the status word
selftest_unit.tag_bit_2 = status_sender
selftest_run.tag_bit_2 = conflicts
selftest_text.tag_bit_2 = first configuration: tag in force
selftest_edit.tag_bit_2 = s/(assign tag_in_force = config_tag & \{4\{configured\}\});/\$$1 & 4'b1011;/

# The boundary trusts one drained sample, at any hold age
selftest_unit.one_sample = boundary_control
selftest_run.one_sample = conflicts
selftest_text.one_sample = map_tready high while a scan is open
selftest_edit.one_sample = s/assign settled = \(hold_age == 3.d7\) & drained & drained_before;/assign settled = drained_before;/

# The core's quiet time after reset doubled, so its first status transfer comes late
selftest_unit.long_quiet = status_sender
selftest_run.long_quiet = conflicts
selftest_text.long_quiet = the status of before the reset still captured
selftest_edit.long_quiet = s/!settle_count\[6\]/settle_count != 7'd127/; s/assign reset_settled = settle_count\[6\];/assign reset_settled = settle_count == 7'd127;/

# The ring waits for three fresh status transfers instead of two
selftest_unit.third_transfer = config_ring
selftest_run.third_transfer = conflicts
selftest_text.third_transfer = no capture with copy busy 0
selftest_edit.third_transfer = s/assign status_fresh = status_fresh_count\[1\];/assign status_fresh = &status_fresh_count;/

# The drained flag passes one more register, so every boundary after a scan closes a cycle late
LATE_DRAINED = s/reg drained_before;/reg drained_before;\n    reg drained_first;/; s/drained <= 1'b0;/drained <= 1'b0;\n            drained_first <= 1'b0;/; s/drained <= at_boundary/drained_first <= at_boundary/; s/drained_before <= drained;/drained <= drained_first;\n            drained_before <= drained;/
selftest_unit.late_drained_map = boundary_control
selftest_run.late_drained_map = conflicts
selftest_text.late_drained_map = map_tready 6 cycles after the first beat of the packet
selftest_edit.late_drained_map = $(LATE_DRAINED)
selftest_unit.late_drained_copy = boundary_control
selftest_run.late_drained_copy = ring_ops
selftest_text.late_drained_copy = pt_tready after the copy of B 8 cycles
selftest_edit.late_drained_copy = $(LATE_DRAINED)
selftest_unit.late_drained_both = boundary_control
selftest_run.late_drained_both = reload
selftest_text.late_drained_both = map_tready after the copy of B 8 cycles
selftest_edit.late_drained_both = $(LATE_DRAINED)

# Hold trusted a cycle early, so a drained block answers a cycle sooner
SHORT_HOLD = s/assign settled = \(hold_age == 3.d7\)/assign settled = (hold_age >= 3'd6)/
selftest_unit.short_hold_map = boundary_control
selftest_run.short_hold_map = map_errors
selftest_text.short_hold_map = map_tready 11 cycles after map_tvalid on a drained block
selftest_edit.short_hold_map = $(SHORT_HOLD)
selftest_unit.short_hold_copy = boundary_control
selftest_run.short_hold_copy = saturate
selftest_text.short_hold_copy = pt_tready low from 5 to 15 cycles after the update
selftest_edit.short_hold_copy = $(SHORT_HOLD)

# Bit 127 of a surfel beat, which the case maps leave at 0, lands in bit 0 of x
selftest_unit.filler_read = map_loader
selftest_run.filler_read = conflicts
selftest_text.filler_read = on a map with other values in bits 127:108
selftest_edit.filler_read = s/ml_wdata <= beat_data;/ml_wdata <= {beat_data[127:1], beat_data[0] ^ beat_data[127]};/

BENCH_BREAKS = configured_early tag_bit_2 one_sample long_quiet third_transfer late_drained_map late_drained_copy \
	late_drained_both short_hold_map short_hold_copy filler_read

# $(call bench_break,NAME) runs one broken copy and sets failed=1 unless its run fails with its message
define bench_break
	unit=$(selftest_unit.$(1)); run=$(selftest_run.$(1)); dir=$(BENCH_SELFTEST_DIR)/$(1); mkdir -p $$dir; \
	perl -0pe "$(selftest_edit.$(1))" $(SIM_RTL_DIR)/$$unit.v > $$dir/$$unit.v; \
	if cmp -s $(SIM_RTL_DIR)/$$unit.v $$dir/$$unit.v; then echo "$(1): the edit changed nothing"; failed=1; else \
		printf '%s\n' $$(printf '%s\n' $(SIM_RTL) | grep -v "/$$unit.v$$") $$dir/$$unit.v $(BENCH_FILES) > $$dir/bench.f; \
		status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $$dir/bench.f --top fomalhaut_icp_tb --seed $(SIM_SEED) \
			--threads $(SIM_THREADS) --timescale 1ns/1ps $(selftest_options.$(1)) $(BENCH_DEFINES) +test=$$run \
			+period_ns=$(BENCH_PERIOD_NS) > $$dir/$$run.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^BENCH FAIL $$run: .*$(selftest_text.$(1))" $$dir/$$run.log; then \
			echo "$(1): caught in $$run, $$(grep -m 1 '^BENCH FAIL' $$dir/$$run.log)"; \
		else echo "$(1): not caught in $$run, $$(grep -m 1 '^BENCH' $$dir/$$run.log || echo 'no verdict')"; failed=1; fi; \
	fi;
endef

.PHONY: bench-selftest

bench-selftest:
	@failed=0; $(foreach name,$(BENCH_BREAKS),$(call bench_break,$(name))) test $$failed -eq 0
