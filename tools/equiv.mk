# Equivalence of the last layout netlist with the RTL, proved by eqcheck

EQUIV_DIR := $(BUILD)/flow/equiv
EQUIV_INPUTS := $(EQUIV_DIR)/in
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= $(THREADS)

# After eight ticks of reset both synchronizers and the clears behind them have acted, and 16 sets no
# further register
EQUIV_RESET_CYCLES ?= 8
EQUIV_TOP := $(TOP)

# The final stage's netlist is proved. The global route's netlist can be written here too, for a proof
# before detailed routing (make equiv LAST_NETLIST=$(GROUTE_NETLIST)).
GROUTE_NETLIST := $(GROUTE_DIR)/$(EQUIV_TOP).v
LAST_NETLIST := $(FINAL_NETLIST)

.PHONY: equiv

$(GROUTE_NETLIST): $(GROUTE_ODB) flow/netlist.tcl
	STAGE_IN=$(GROUTE_ODB) STAGE_OUT=$@ \
		$(PNR_RUN) flow/netlist.tcl > $(GROUTE_DIR)/netlist.log 2>&1 || { tail -20 $(GROUTE_DIR)/netlist.log; exit 1; }

# Reference from the RTL, one flat module of word-level cells: the frozen design's, or with ECO set the
# copy that its patch changed. The scan outputs are tied low in the RTL and stitched to the chains in
# layout, so they leave both sides of the comparison.
EQUIV_RTL_FILES = $(if $(ECO),$(sort $(wildcard $(ECO_SRC)/rtl/*.v)),$(RTL_FILES))
# The hints are the stages of the synthesis whose netlist was laid out, which for an ECO is the frozen one
EQUIV_HINTS := $(BASE_SYNTH_DIR)/stages
equiv_reference = $(SYNTH_EXE) ref --top $(EQUIV_TOP) $(if $(DERIVATIVE),,-G LANES=$(LANES)) \
	$(addprefix --lib ,$(LIB_FILES_SS) $(MACRO_LIBS)) --remove-port scan_out \
	--findings $(EQUIV_INPUTS)/findings.txt -o $(EQUIV_INPUTS)/reference.v $(EQUIV_RTL_FILES)

comma := ,

# The reference holds x where a case has no default, which synthesis was free to fill, so
# golden_x is dont_care. The two clocks are asynchronous, which the control rule cannot judge.
# Without the synthesis stages as hints the search found no relation between the registers in
# 16 minutes.
define equiv_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(EQUIV_TOP)'
verilog_design2_top: '$(EQUIV_TOP)'
liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(LIB_FILES_SS) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: $(EQUIV_RESET_CYCLES)
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
log_file: eqcheck.log
endef
export equiv_job

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with every input one level below
equiv: $(LAST_NETLIST) $(if $(ECO),$(ECO_STAMP))
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_INPUTS)
	$(equiv_reference) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv: synthesis left no stages in $(EQUIV_HINTS)"; exit 1; }
	cp -r $(EQUIV_HINTS) $(EQUIV_INPUTS)/stages
	sed -E -e '/^module $(EQUIV_TOP) \(/,/\);$$/{/^ +scan_out,$$/d}' \
		-e 's/^ output (\[[0-9]+:0\] )?scan_out;$$/ wire \1scan_out;/' $(LAST_NETLIST) > $(EQUIV_INPUTS)/netlist.v
	grep -qE '^ wire (\[[0-9]+:0\] )?scan_out;$$' $(EQUIV_INPUTS)/netlist.v && ! grep -qE '^ +scan_out,$$' $(EQUIV_INPUTS)/netlist.v || \
		{ echo "equiv: scan_out is still a port of the netlist copy"; exit 1; }
	printf '%s\n' "$$equiv_job" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" || exit 1; \
		status=0; $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
		tail -n 15 run.log; \
		if [ $$status -ne 0 ]; then echo "equiv: FAIL, eqcheck exit $$status on $(LAST_NETLIST)"; exit 1; fi; \
		echo "equiv: PASS, $(LAST_NETLIST) equals the RTL"
