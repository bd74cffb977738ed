# Proof that control mutant 101 of the sign-off's draw (the compare gate's enable stuck at 1 in a search
# lane) changes no output of the lane, by Yosys and ABC

MUTANT_PROOF_DIR := $(BUILD)/mutant101
MUTANT_PROOF_RTL := rtl/search_lane.v
MUTANT_PROOF_SUPPORT := rtl/rotating_picker.v rtl/square_rows.v
MUTANT_PROOF_HARNESS := scripts/kept_best_proof.sv
MUTANT_PROOF_EXPOSE := kept_distance kept_index kept_matched candidate_taken \
	pending_kept_distance pending_kept_index pending_kept_matched pending_taken \
	total_valid sum_valid sum_start square_valid square_burst square_slot \
	execute_valid execute_start execute_slot memory_valid memory_start burst_slot
MUTANT_PROOF_SECONDS ?= 500
MUTANT_PROOF_TIMEOUT ?= 600
MUTANT_PROOF_FRAMES ?= 20

.PHONY: mutant-proof mutant-proof-selftest

# $(call mutant_copies,DIR,NEW ENABLE) writes both copies of the lane with clock enables for their gates, the
# second with NEW ENABLE at the compare gate
define mutant_copies
	@rm -rf $(1)
	@mkdir -p $(1)
	@sed "s/\.enable(burst_start | total_valid)/.enable($(2))/" $(MUTANT_PROOF_RTL) > $(1)/changed_rtl.v
	@test "$$(diff $(MUTANT_PROOF_RTL) $(1)/changed_rtl.v | grep -c '^>')" = 1 || \
		{ echo "$@: the compare gate's enable was not found once in $(MUTANT_PROOF_RTL)"; exit 1; }
	@python3 scripts/gate_enables.py $(MUTANT_PROOF_RTL) $(1)/original.v > $(1)/gates.log
	@python3 scripts/gate_enables.py $(1)/changed_rtl.v $(1)/changed.v >> $(1)/gates.log
endef

# $(call mutant_harness,DIR,NAME,DEFINES) writes DIR/NAME.aig from the copies in DIR under the harness
define mutant_harness
	@PROOF_TOP=search_lane PROOF_CLOCK=clk PROOF_SUPPORT="$(MUTANT_PROOF_SUPPORT)" \
		PROOF_ORIGINAL=$(1)/original.v PROOF_CHANGED=$(1)/changed.v PROOF_EXPOSE="$(MUTANT_PROOF_EXPOSE)" \
		PROOF_HARNESS=$(MUTANT_PROOF_HARNESS) PROOF_HARNESS_TOP=kept_best_proof PROOF_DEFINES="$(3)" \
		PROOF_AIGER=$(1)/$(2).aig TMPDIR=/tmp \
		yosys -q -l $(1)/$(2).yosys.log -c scripts/mutant_proof.tcl > /dev/null 2>&1 || \
		{ grep ERROR $(1)/$(2).yosys.log; echo "$@: the harness could not be built"; exit 1; }
endef

# $(call mutant_abc,DIR,NAME,COMMANDS) runs ABC on DIR/NAME.aig and leaves NAME.log and NAME.status in DIR
define mutant_abc
	@status=0; start=$$(date +%s); timeout $(MUTANT_PROOF_TIMEOUT) yosys-abc -c \
		"read_aiger $(1)/$(2).aig; strash; scorr; print_stats; $(3)" > $(1)/$(2).log 2>&1 || status=$$?; \
		echo $$status > $(1)/$(2).status; \
		grep -E 'Invariant F|Property|asserted in frame|No output asserted|Reached timeout' $(1)/$(2).log; \
		echo "$(2): ABC exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Signal correspondence merges the registers that the two copies share, and PDR then proves every assertion
# of the harness for any number of cycles. An undecided or timed-out run fails.
mutant-proof:
	$(call mutant_copies,$(MUTANT_PROOF_DIR)/proof,1'b1)
	$(call mutant_harness,$(MUTANT_PROOF_DIR)/proof,proof,)
	$(call mutant_abc,$(MUTANT_PROOF_DIR)/proof,proof,pdr -T $(MUTANT_PROOF_SECONDS))
	@test "$$(cat $(MUTANT_PROOF_DIR)/proof/proof.status)" = 0 && grep -q '^Property proved' $(MUTANT_PROOF_DIR)/proof/proof.log || \
		{ echo "mutant-proof: FAIL, no proof that mutant 101 changes no output"; exit 1; }
	@echo "mutant-proof: PASS, mutant 101 changes no output of search_lane"

# The same proof on a copy whose compare gate loses burst_start must end with a counterexample. Bounded
# search on the port assertions alone must then find the ports apart, so that they are seen to be compared.
mutant-proof-selftest:
	$(call mutant_copies,$(MUTANT_PROOF_DIR)/selftest,total_valid)
	$(call mutant_harness,$(MUTANT_PROOF_DIR)/selftest,proof,)
	$(call mutant_abc,$(MUTANT_PROOF_DIR)/selftest,proof,pdr -T $(MUTANT_PROOF_SECONDS))
	@test "$$(cat $(MUTANT_PROOF_DIR)/selftest/proof.status)" = 0 && grep -q 'was asserted in frame' $(MUTANT_PROOF_DIR)/selftest/proof.log || \
		{ echo "mutant-proof-selftest: FAIL, the proof found no counterexample for the enable without burst_start"; exit 1; }
	$(call mutant_harness,$(MUTANT_PROOF_DIR)/selftest,ports,-DPORTS_ONLY)
	$(call mutant_abc,$(MUTANT_PROOF_DIR)/selftest,ports,bmc3 -F $(MUTANT_PROOF_FRAMES) -T $(MUTANT_PROOF_SECONDS))
	@test "$$(cat $(MUTANT_PROOF_DIR)/selftest/ports.status)" = 0 && grep -q 'was asserted in frame' $(MUTANT_PROOF_DIR)/selftest/ports.log || \
		{ echo "mutant-proof-selftest: FAIL, no port of the two copies was seen to differ"; exit 1; }
	@echo "mutant-proof-selftest: PASS, the proof fails on the enable without burst_start"
