# fomalhaut-icp build

LANES ?= 4
THREADS ?= 8
BUILD := build
CONFIG := signoff/fomalhaut_icp.toml

.PHONY: all cases model-check quick early floorplan-check ci signoff handoff clean

all: handoff

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk

# Reference model and test cases
cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_model.py

# Sign-off groups that need only the sources
quick:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/quick

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF)

floorplan-check: $(PLACE_DEF)
	$(FLOOR_CHECK) $(PLACE_DEF)

ci: quick groute early floorplan-check equiv

signoff: handoff
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
