# Functional ECO on the frozen design's routed layout. eco/$(ECO).patch changes a copy of the RTL and its
# tests, which synthesis reads for the netlist that the sign-off compares against, and eco/$(ECO).tcl makes
# the same change in metal, on the spare cells of the layout that the frozen scripts rebuild.

ECO_SRC := build/eco/$(ECO)
ECO_STAMP := $(ECO_SRC)/applied.sha256
ECO_FROZEN_FILES := $(sort $(shell find rtl tb model tests -type f ! -name '*.pyc'))
ECO_SYNTH_DIR := $(FLOW_OUT)/eco_synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
PATCH_DIR := $(FLOW_OUT)/patch
PATCH_ODB := $(PATCH_DIR)/patched.odb
PATCH_DEF := $(PATCH_DIR)/patched.def
PATCH_ROUTE_DIR := $(FLOW_OUT)/patch_route
PATCH_SPLICED_DEF := $(PATCH_ROUTE_DIR)/spliced.def
PATCH_SPLICED_ODB := $(PATCH_ROUTE_DIR)/spliced.odb

.PHONY: eco-source eco-synth patch patch-paths eco-mutants eco-checks

eco-source: $(ECO_STAMP)
eco-synth: $(ECO_SYNTH_NETLIST)
patch: $(PATCH_DEF)

# The copy is made again whenever the patch or a frozen source changes
$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,eco/$(ECO).patch $(ECO_FROZEN_FILES),)

$(ECO_STAMP): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	cp -r rtl tb model tests $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < eco/$(ECO).patch
	cp $< $@

# Synthesis of the changed RTL, with the frozen design's script and settings
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_STAMP) FORCE
	$(call content_stamp,$(ECO_STAMP) $(SYNTH_SDC) $(SYNTH_SCRIPT),$(LANES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS) $(LIB_FILES_SS) $(MACRO_LIBS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	RTL_FILES="$(filter-out $(if $(DERIVATIVE),,$(ECO_SRC)/rtl/fomalhaut_icp_l5.v),$(sort $(wildcard $(ECO_SRC)/rtl/*.v)))" SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
		$(call synth_run,$(ECO_SYNTH_DIR)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/report_cells.py $@ $(LIB_FILES_SS) $(MACRO_LIBS) > $(ECO_SYNTH_DIR)/cell_mix.rpt

# Spares connected on the frozen layout, with the changed nets' wires taken away
$(PATCH_DIR)/inputs.sha256: $(BASE_FINAL_ODB) FORCE
	$(call content_stamp,$(BASE_FINAL_ODB) flow/load.tcl flow/patch.tcl eco/$(ECO).tcl,)

$(PATCH_DEF): $(PATCH_DIR)/inputs.sha256
	STAGE_IN=$(BASE_FINAL_ODB) STAGE_OUT=$(PATCH_ODB) STAGE_DEF=$@ PATCH=eco/$(ECO).tcl FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/patch.tcl > $(PATCH_DIR)/patch.log 2>&1 || { tail -20 $(PATCH_DIR)/patch.log; exit 1; }

$(PATCH_ODB) $(PATCH_DIR)/changed_nets.txt: $(PATCH_DEF)

# The changed nets routed with every other wire held, and spliced into the patched layout
$(PATCH_ROUTE_DIR)/inputs.sha256: $(PATCH_DEF) FORCE
	$(call content_stamp,$(PATCH_DEF) $(PATCH_DIR)/changed_nets.txt flow/patch_route.tcl flow/routing_layers.tcl \
		flow/def_to_db.tcl scripts/splice_def.py,)

$(PATCH_SPLICED_ODB): $(PATCH_ROUTE_DIR)/inputs.sha256
	STAGE_DEF_IN=$(PATCH_DEF) CHANGED_NETS=$(PATCH_DIR)/changed_nets.txt DRC_REPORT=$(PATCH_ROUTE_DIR)/route_drc.rpt \
		STAGE_DEF_OUT=$(PATCH_ROUTE_DIR)/routed.def \
		$(PNR_RUN) flow/patch_route.tcl > $(PATCH_ROUTE_DIR)/route.log 2>&1 || { tail -20 $(PATCH_ROUTE_DIR)/route.log; exit 1; }
	python3 scripts/splice_def.py --patched $(PATCH_DEF) --routed $(PATCH_ROUTE_DIR)/routed.def \
		--nets $(PATCH_DIR)/changed_nets.txt --out $(PATCH_SPLICED_DEF) > $(PATCH_ROUTE_DIR)/splice.log 2>&1 \
		|| { cat $(PATCH_ROUTE_DIR)/splice.log; exit 1; }
	rm $(PATCH_ROUTE_DIR)/routed.def
	STAGE_DEF_IN=$(PATCH_SPLICED_DEF) STAGE_OUT=$@ \
		$(PNR_RUN) flow/def_to_db.tcl > $(PATCH_ROUTE_DIR)/def_to_db.log 2>&1 || { tail -20 $(PATCH_ROUTE_DIR)/def_to_db.log; exit 1; }

# The patched layout's final views, reports and the patch's own timing at SS and FF
$(ECO_FINAL_DIR)/inputs.sha256: $(PATCH_SPLICED_ODB) FORCE
	$(call content_stamp,$(PATCH_SPLICED_ODB) $(FUNC_SDC_FILES) flow/load_corners.tcl flow/final.tcl flow/routing_layers.tcl \
		flow/timing_report.tcl flow/corner_report.tcl flow/picture.tcl scripts/merge_gds.py scripts/clock_insertion.tcl \
		scripts/patch_paths.tcl scripts/spare_map.py,$(LIB_FILES_FF) $(LIB_FILES_TT) $(CELL_GDS))

$(ECO_FINAL_DEF): $(ECO_FINAL_DIR)/inputs.sha256
	STAGE_IN=$(PATCH_SPLICED_ODB) STAGE_OUT=$(ECO_FINAL_ODB) FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/final.tcl > $(ECO_FINAL_DIR)/final.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/final.log; exit 1; }

$(ECO_FINAL_ODB) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF): $(ECO_FINAL_DEF)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(call final_views,$(ECO_FINAL_DIR))
	$(call patch_paths,ss,max,$(ECO_FINAL_ODB),$(ECO_FINAL_SPEF),)
	$(call patch_paths,ff,min,$(ECO_FINAL_ODB),$(ECO_FINAL_SPEF),)
	$(call patch_paths,ss,max,$(BASE_FINAL_ODB),$(BASE_FINAL_DIR)/$(TOP).spef,1)
	$(call patch_paths,ff,min,$(BASE_FINAL_ODB),$(BASE_FINAL_DIR)/$(TOP).spef,1)
	python3 scripts/spare_map.py --def $(ECO_FINAL_DEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		$(addprefix --used ,$(shell awk '$$3 ~ /^spare_/ {print $$3}' $(PATCH_DIR)/patch.rpt)) \
		--out $(ECO_FINAL_DIR)/spares_used.png > $(ECO_FINAL_DIR)/spare_map.log 2>&1 || { tail -5 $(ECO_FINAL_DIR)/spare_map.log; exit 1; }

patch_paths = CORNER=$(1) CHECK=$(2) DESIGN=$(3) SPEF=$(4) BEFORE=$(5) FUNC_SDC=$(FUNC_SDC) \
	PATCH_REPORT=$(PATCH_DIR)/patch.rpt REPORT=$(ECO_FINAL_DIR)/patch_$(1)$(if $(5),_before).rpt \
	$(PNR_RUN) scripts/patch_paths.tcl > $(ECO_FINAL_DIR)/patch_$(1)$(if $(5),_before).log 2>&1 \
	|| { tail -5 $(ECO_FINAL_DIR)/patch_$(1)$(if $(5),_before).log; exit 1; }

patch-paths: $(ECO_FINAL_GDS)
	cat $(ECO_FINAL_DIR)/patch_ss_before.rpt $(ECO_FINAL_DIR)/patch_ss.rpt \
		$(ECO_FINAL_DIR)/patch_ff_before.rpt $(ECO_FINAL_DIR)/patch_ff.rpt

# Mutants of the ECO's own RTL lines, each run through the bench. A survivor must stand in signoff/pending
# under eco-mutants, named as the script prints it, and stays a listed miss.
ECO_MUTANT_LOG := build/eco/$(ECO)_mutants.log

eco-mutants: $(ECO_STAMP)
	@status=0; python3 $(ECO_SRC)/tb/$(ECO)_mutants.py > $(ECO_MUTANT_LOG) 2>&1 || status=$$?; cat $(ECO_MUTANT_LOG); \
	grep -q '^[0-9]* passed, [0-9]* failed$$' $(ECO_MUTANT_LOG) || { echo "eco-mutants: no summary line"; exit 1; }; \
	if grep -q '^ERROR\|^no mutant selected' $(ECO_MUTANT_LOG); then echo "eco-mutants: a mutant or the clean run could not run"; exit 1; fi; \
	listed=$$(awk '$$1 == "eco-mutants" {$$1 = ""; print}' signoff/pending); \
	sed -n 's/^SURVIVED  //p' $(ECO_MUTANT_LOG) > $(ECO_MUTANT_LOG).survivors; \
	unlisted=0; while read -r survivor; do \
		case "$$listed" in *"$$survivor"*) echo "listed miss: $$survivor";; \
		*) echo "FAIL survivor not in signoff/pending: $$survivor"; unlisted=1;; esac; \
	done < $(ECO_MUTANT_LOG).survivors; \
	test $$unlisted -eq 0 && { test $$status -eq 0 || grep -q '^SURVIVED' $(ECO_MUTANT_LOG); }

# The ECO's checks that the sign-off does not make
eco-checks:
	$(MAKE) base-check
	$(MAKE) base-check-selftest
	$(MAKE) patch-paths
	$(MAKE) $(ECO)-unit
	$(MAKE) eco-mutants
