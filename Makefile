# fomalhaut-icp build

THREADS ?= 8
# Derivative: empty for the four-lane part and its grade, l5 for fomalhaut_icp_l5, which holds the part at
# LANES = 5 under the instance u_icp and builds from the same scripts into build/l5 under its own configuration
DERIVATIVE ?=
TOP := fomalhaut_icp$(if $(DERIVATIVE),_$(DERIVATIVE))
# Set here and never taken from the environment, since flow/flow.mk exports LANES and a sub-make for the
# derivative would otherwise inherit the part's 4
LANES := $(if $(DERIVATIVE),5,4)
CORE_PATH := $(if $(DERIVATIVE),u_icp.)
# Speed grade: empty for the 1.41 GHz part, 1g5 for fomalhaut_icp_1g5 (666 ps), which builds from the same
# scripts into build/1g5 and signs off under its own configuration
GRADE ?=
# Functional ECO in metal on the released layout (eco/README.rst), or empty for the design as released
ECO ?=
BUILD := build$(if $(GRADE),/$(GRADE))$(if $(DERIVATIVE),/$(DERIVATIVE))
CONFIG := signoff/$(TOP)$(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO)).toml
# The frozen database of an ECO: the hand-off manifest of the level's signed-off release, which the rebuilt
# layout under the patch must repeat (release 1.5: run 21 for the part, run 22 for the grade; release 1.6:
# run 26 for the derivative)
BASE_MANIFEST := runs/r$(if $(DERIVATIVE),26,$(if $(GRADE),22,21))_handoff_manifest.txt
SIGNOFF_OUT := $(BUILD)/signoff/full
# --record writes the recorded figures into runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all cases model-check quick quick-grade grade-1g5 quick-l5 derivative-l5 abstract-compare abstract-compare-selftest early floorplan-check clock-polarity clock-polarity-selftest flow-gate ci signoff \
	handoff flag-mutants clean

all: handoff

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/equiv.mk
include scripts/mutant_proof.mk
include flow/readback.mk

# Reference model and test cases
cases:
	python3 model/make_cases.py

model-check: $(if $(ECO),eco-source)
	python3 model/check_model.py
	$(if $(ECO),python3 $(ECO_SRC)/model/check_model.py)

# Sign-off groups that need only the sources; coverage is held from the RTL freeze on
quick: $(if $(ECO),eco-source)
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/quick

# The grade's locked limits and sources, which CI checks without building its layout
quick-grade: $(if $(ECO),eco-source)
	signoff run signoff/fomalhaut_icp_1g5$(if $(ECO),_$(ECO)).toml --only lock,design --out build/1g5/signoff/quick

# The 1.5 GHz grade from a clean checkout to its sign-off and manifest, in build/1g5
grade-1g5:
	$(MAKE) GRADE=1g5 signoff

# The five-lane derivative's locked limits, sources and bench, which CI checks without building its layout
quick-l5:
	signoff run signoff/fomalhaut_icp_l5.toml --only lock,design,bench --out build/l5/signoff/quick

# The five-lane derivative from a clean checkout to its sign-off, in build/l5
derivative-l5:
	$(MAKE) DERIVATIVE=l5 signoff

# The grade keeps the 1.41 GHz part's outline, pins, macros and grid, so both LEF abstracts must be equal
ABSTRACT_DIR := build/flow/handoff
compare_abstract = if cmp $(1) $(2); then echo "LEF abstracts equal: $$(sha256sum $(1) | cut -c1-16)"; \
	else diff $(1) $(2) | head -20; exit 1; fi

abstract-compare:
	$(MAKE) GRADE= build/handoff/fomalhaut_icp.lef
	$(MAKE) GRADE=1g5 build/1g5/handoff/fomalhaut_icp.lef
	@mkdir -p $(ABSTRACT_DIR)
	@status=0; ( $(call compare_abstract,build/handoff/fomalhaut_icp.lef,build/1g5/handoff/fomalhaut_icp.lef) ) \
		> $(ABSTRACT_DIR)/abstract_compare.txt 2>&1 || status=$$?; cat $(ABSTRACT_DIR)/abstract_compare.txt; exit $$status

# The comparison must fail on a copy of the abstract with one pin moved by one M4 track
abstract-compare-selftest: build/handoff/fomalhaut_icp.lef
	@mkdir -p $(ABSTRACT_DIR)
	awk '/^  PIN sum_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { \
		$$0 = sprintf("        RECT  %s %.3f %s %.3f ;", $$2, $$3 + 0.048, $$4, $$5 + 0.048); moved = 1 } { print }' \
		build/handoff/fomalhaut_icp.lef > $(ABSTRACT_DIR)/moved_pin.lef
	@status=0; ( $(call compare_abstract,build/handoff/fomalhaut_icp.lef,$(ABSTRACT_DIR)/moved_pin.lef) ) \
		> $(ABSTRACT_DIR)/moved_pin.cmp 2>&1 || status=$$?; cat $(ABSTRACT_DIR)/moved_pin.cmp; test $$status -eq 1
	@test "$$(grep -c '^[<>] *RECT' $(ABSTRACT_DIR)/moved_pin.cmp)" = 2

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF)

# Slack, overflow, router violations and unrouted nets of the final stage, unless signoff/pending lists them
flow-gate: $(FINAL_GDS)
	python3 scripts/flow_gate.py --stage-report $(FINAL_DIR)/final.rpt --overflow-report $(GROUTE_DIR)/overflow.rpt \
		--pending signoff/pending --require-routed

floorplan-check: $(PLACE_DEF) $(FINAL_DEF)
	$(FLOOR_CHECK) $(PLACE_DEF)
	$(FLOOR_CHECK) $(FINAL_DEF)

# Every register, clock gate and macro must see the rising edge of its clock port
CLOCK_POLARITY := python3 scripts/check_clock_polarity.py --clock clk --clock ring_clk

clock-polarity: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	$(CLOCK_POLARITY) $(SYNTH_NETLIST)
	$(CLOCK_POLARITY) $(FINAL_NETLIST)

# The check must fail on the synthesized netlist with the clock of one reorder-buffer slot's gate inverted
INVERT_GATE_CLOCK := if (s/(storage\[40\]\.gate\.u_icg\s*\([^;]*?\.CLK\()\s*([^)\s]+)\s*\)/$${1}inverted_clock)/) \
	{ $$net = $$2; s/endmodule/wire inverted_clock;\nINVx1_ASAP7_75t_R selftest_inverter (.A($$net), .Y(inverted_clock));\nendmodule/ }

clock-polarity-selftest: $(SYNTH_NETLIST)
	perl -0pe '$(INVERT_GATE_CLOCK)' $(SYNTH_NETLIST) > $(SYNTH_DIR)/inverted_gate.v
	$(CLOCK_POLARITY) $(SYNTH_DIR)/inverted_gate.v > $(SYNTH_DIR)/inverted_gate.check; test $$? -eq 1
	grep -q 'FAIL .*storage\[40\]\.gate\.u_icg\.CLK .* through 1 inversions' $(SYNTH_DIR)/inverted_gate.check

# Continuous integration, in order and stopping at the first failure. The flow runs at full size
# through detailed routing to the final database, and the equivalence run proves its netlist against the RTL.
ci:
	$(MAKE) quick
	$(MAKE) quick-grade
	$(MAKE) quick-l5
	$(MAKE) model-check
	$(MAKE) final
	$(MAKE) flow-gate
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-selftest
	$(MAKE) floorplan-check-spare-selftest
	$(MAKE) clock-polarity
	$(MAKE) clock-polarity-selftest
	$(MAKE) slvt-check-selftest
	$(MAKE) reset-x
	$(MAKE) reset-x-selftest
	$(MAKE) bench-selftest
	$(MAKE) gating-review
	$(MAKE) gating-review-selftest
	$(MAKE) scan-gates
	$(MAKE) scan-gates-selftest
	$(MAKE) mutant-proof
	$(MAKE) mutant-proof-selftest
	$(MAKE) base-check
	$(MAKE) base-check-selftest
	$(MAKE) equiv

# Everything from a clean checkout to GDS and the hand-off views, then the whole sign-off, the hand-off's
# manifest against it, and the project's own checks of what it does not measure
signoff: handoff
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) handoff-manifest
	$(MAKE) flow-gate
	$(MAKE) clock-insertion
	$(MAKE) context-file
	$(MAKE) scan-shift
	$(MAKE) floorplan-check
	$(MAKE) clock-polarity
	$(MAKE) reset-x
	$(MAKE) busy-reset
	$(MAKE) handoff-sdc-check
	$(MAKE) readback
	$(MAKE) worst-endpoints
	python3 scripts/report_cells.py $(FINAL_DEF) $(LIB_FILES_SS) $(MACRO_LIBS)
	$(MAKE) clock-insertion-selftest
	$(MAKE) context-file-selftest
	$(MAKE) scan-shift-selftest
	$(MAKE) floorplan-check-selftest
	$(MAKE) floorplan-check-spare-selftest
	$(MAKE) clock-polarity-selftest
	$(MAKE) slvt-check-selftest
	$(MAKE) reset-x-selftest
	$(MAKE) busy-reset-selftest
	$(MAKE) bench-selftest
	$(MAKE) handoff-sdc-check-selftest
	$(MAKE) readback-selftest
	$(MAKE) handoff-manifest-selftest
	$(MAKE) flag-unit
	$(MAKE) flag-mutants
	$(MAKE) gating-review
	$(MAKE) gating-review-selftest
	$(MAKE) scan-gates
	$(MAKE) scan-gates-selftest
	$(MAKE) mutant-proof
	$(MAKE) mutant-proof-selftest
	$(if $(ECO),$(MAKE) eco-checks)

# Mutants of the clamp flag's RTL lines, each through the flag's unit testbench and the saturation run.
# A survivor must stand in signoff/pending under flag-mutants, named as the script prints it.
FLAG_MUTANT_LOG := build/flag_mutants.log

flag-mutants:
	@mkdir -p build
	@status=0; python3 tb/flag_mutants.py > $(FLAG_MUTANT_LOG) 2>&1 || status=$$?; cat $(FLAG_MUTANT_LOG); \
	grep -q '^[0-9]* passed, [0-9]* failed$$' $(FLAG_MUTANT_LOG) || { echo "flag-mutants: no summary line"; exit 1; }; \
	if grep -q '^ERROR\|^no mutant selected' $(FLAG_MUTANT_LOG); then echo "flag-mutants: a mutant or the clean run could not run"; exit 1; fi; \
	listed=$$(awk '$$1 == "flag-mutants" {$$1 = ""; print}' signoff/pending); \
	sed -n 's/^SURVIVED  //p' $(FLAG_MUTANT_LOG) > $(FLAG_MUTANT_LOG).survivors; \
	unlisted=0; while read -r survivor; do \
		case "$$listed" in *"$$survivor"*) echo "listed miss: $$survivor";; \
		*) echo "FAIL survivor not in signoff/pending: $$survivor"; unlisted=1;; esac; \
	done < $(FLAG_MUTANT_LOG).survivors; \
	test $$unlisted -eq 0 && { test $$status -eq 0 || grep -q '^SURVIVED' $(FLAG_MUTANT_LOG); }

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
