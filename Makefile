# fomalhaut-icp build

LANES ?= 4
THREADS ?= 8
BUILD := build
CONFIG := signoff/fomalhaut_icp.toml
SIGNOFF_OUT := $(BUILD)/signoff/full

.PHONY: all cases model-check quick early floorplan-check flow-gate ci signoff handoff clean

all: handoff

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/equiv.mk

# Reference model and test cases
cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_model.py

# Sign-off groups that need only the sources; coverage is held from the RTL freeze on
quick:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/quick

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF)

# Slack, overflow, router violations and unrouted nets of the final stage, unless signoff/pending lists them
flow-gate: $(FINAL_GDS)
	python3 scripts/flow_gate.py --stage-report $(FINAL_DIR)/final.rpt --overflow-report $(GROUTE_DIR)/overflow.rpt \
		--pending signoff/pending --require-routed

floorplan-check: $(PLACE_DEF)
	$(FLOOR_CHECK) $(PLACE_DEF)

# Continuous integration, in order and stopping at the first failure. The flow runs at full size
# through detailed routing to the final database.
ci:
	$(MAKE) quick
	$(MAKE) model-check
	$(MAKE) final
	$(MAKE) flow-gate
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-selftest
	$(MAKE) slvt-check-selftest
	$(MAKE) reset-x
	$(MAKE) reset-x-selftest
	$(MAKE) equiv

# Everything from a clean checkout to GDS and the hand-off views, then the whole sign-off, the hand-off's
# manifest against it, and the project's own checks of what it does not measure
signoff: handoff
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)
	$(MAKE) handoff-manifest
	$(MAKE) flow-gate
	$(MAKE) clock-insertion
	$(MAKE) context-file
	$(MAKE) scan-shift
	$(MAKE) floorplan-check
	$(MAKE) reset-x
	$(MAKE) handoff-sdc-check
	python3 scripts/report_cells.py $(FINAL_DEF) $(LIB_FILES_SS) $(MACRO_LIBS)
	$(MAKE) clock-insertion-selftest
	$(MAKE) context-file-selftest
	$(MAKE) scan-shift-selftest
	$(MAKE) floorplan-check-selftest
	$(MAKE) slvt-check-selftest
	$(MAKE) reset-x-selftest
	$(MAKE) handoff-sdc-check-selftest
	$(MAKE) handoff-manifest-selftest

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
