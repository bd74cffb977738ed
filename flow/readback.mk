# Hand-off views read back into a top-level context and timed against the block's own port timing

READBACK_DIR := $(HANDOFF_WORK)/readback
READBACK_CORNERS := ss ff
READBACK_LEF := $(HANDOFF_DIR)/$(TOP).lef
readback_lib = $(HANDOFF_DIR)/$(TOP)_$(1).lib

.PHONY: readback readback-selftest

readback: $(addprefix readback-,$(READBACK_CORNERS))

# The views are read as the hand-off holds them, and made only where they are missing, so that a check
# never starts a new layout. Views older than the layout they stand for are refused.
readback_inputs = $(if $(wildcard $(READBACK_LEF)),,$(READBACK_LEF)) $(if $(wildcard $(call readback_lib,$(1))),,$(call readback_lib,$(1)))
readback_fresh = for view in $(READBACK_LEF) $(call readback_lib,$(1)); do \
	if [ $(FINAL_ODB) -nt $$view ]; then echo "readback: $$view is older than $(FINAL_ODB); run make handoff"; exit 1; fi; done

# Block's port timing at one corner under its own constraints, into $(2).rpt
readback_block = CORNER_LIBS="$(call corner_libs,$(1))" FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) SDC=$(FUNC_SDC) \
	REPORT=$(2).rpt $(PNR_RUN) scripts/port_timing.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# Views in the top-level context at one corner, from the Liberty view $(2), into $(3)
readback_context = CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" BLOCK_LEF=$(READBACK_LEF) BLOCK_LIB=$(2) \
	FUNC_SDC=$(FUNC_SDC) WORK=$(3) REPORT=$(3)/context.rpt $(PNR_RUN) scripts/readback_context.tcl > $(3)/context.log 2>&1 \
	|| { tail -20 $(3)/context.log; exit 1; }

$(foreach corner,$(READBACK_CORNERS),$(eval readback-$(corner): $(call readback_inputs,$(corner))))
readback-%: scripts/readback_context.tcl scripts/port_timing.tcl scripts/compare_readback.py FORCE
	@$(call readback_fresh,$*)
	@mkdir -p $(READBACK_DIR)/$*
	$(call readback_block,$*,$(READBACK_DIR)/$*/block)
	$(call readback_context,$*,$(call readback_lib,$*),$(READBACK_DIR)/$*)
	@python3 scripts/compare_readback.py $(READBACK_DIR)/$*/block.rpt $(READBACK_DIR)/$*/context.rpt \
		> $(READBACK_DIR)/$*.cmp; status=$$?; echo "$(TOP) at $*, block against its views in the context"; \
		cat $(READBACK_DIR)/$*.cmp; exit $$status

# The comparison must fail on map_out setup once the late clock-to-output tables of map_tready in the SS
# view are 30 ps slower, and must not fail there on the view as delivered
READBACK_ALTERED := $(READBACK_DIR)/altered
readback-selftest: $(call readback_inputs,ss) scripts/readback_context.tcl scripts/port_timing.tcl scripts/compare_readback.py
	@$(call readback_fresh,ss)
	@mkdir -p $(READBACK_ALTERED)/delivered $(READBACK_ALTERED)/slower
	awk -v shift=30 ' \
		/^    [a-z_]+\(/ { pin = ($$0 ~ /^    pin\("map_tready"\)/) } \
		pin && /timing\(\)/ { early = 0 } \
		pin && /sdf_cond/ { early = 1 } \
		pin && !early && /cell_(rise|fall)\(/ { table = 1 } \
		table && /"/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
			text = ""; for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") (values[i] + shift); \
			$$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1) } \
		table && /^ *}/ { table = 0 } \
		{ print }' $(call readback_lib,ss) > $(READBACK_ALTERED)/$(TOP)_ss.lib
	! cmp -s $(call readback_lib,ss) $(READBACK_ALTERED)/$(TOP)_ss.lib
	$(call readback_block,ss,$(READBACK_ALTERED)/block)
	$(call readback_context,ss,$(call readback_lib,ss),$(READBACK_ALTERED)/delivered)
	$(call readback_context,ss,$(READBACK_ALTERED)/$(TOP)_ss.lib,$(READBACK_ALTERED)/slower)
	python3 scripts/compare_readback.py $(READBACK_ALTERED)/block.rpt $(READBACK_ALTERED)/delivered/context.rpt \
		> $(READBACK_ALTERED)/delivered.cmp || true
	! grep '^FAIL setup map_out' $(READBACK_ALTERED)/delivered.cmp
	python3 scripts/compare_readback.py $(READBACK_ALTERED)/block.rpt $(READBACK_ALTERED)/slower/context.rpt \
		> $(READBACK_ALTERED)/slower.cmp; test $$? -eq 1
	grep '^FAIL setup map_out' $(READBACK_ALTERED)/slower.cmp
