# Layout flow from the RTL to the final layout, with checkpoints in build/flow

BUILD ?= build
FLOW_OUT := $(BUILD)/flow
# The block (TOP and DERIVATIVE in the Makefile), and the instance path of the part inside it: empty for the
# part and its grade, u_icp. under the five-lane derivative's wrapper
TOP ?= fomalhaut_icp
LANES ?= 4
CORE_PATH ?=
RTL_FILES ?= $(filter-out $(if $(DERIVATIVE),,rtl/fomalhaut_icp_l5.v),$(sort $(wildcard rtl/*.v)))
# The functional constraints of the grade (GRADE in the Makefile), and those that synthesis reads: both grades
# are synthesized under the 1.41 GHz part's, so that they share one netlist and the grade's 666 ps is closed in
# layout. The derivative's files set the instance path and then read the part's.
FUNC_SDC := constraints/func$(if $(DERIVATIVE),_$(DERIVATIVE))$(if $(GRADE),_$(GRADE)).sdc
SHIFT_SDC := constraints/shift$(if $(DERIVATIVE),_$(DERIVATIVE))$(if $(GRADE),_$(GRADE)).sdc
SYNTH_SDC := constraints/func$(if $(DERIVATIVE),_$(DERIVATIVE)).sdc
MODE_SDC_func := $(FUNC_SDC)
# Every file that the functional constraints read, for the stages' content stamps
FUNC_SDC_FILES := $(sort $(FUNC_SDC) $(SYNTH_SDC) constraints/func.sdc)
MODE_SDC_shift := $(SHIFT_SDC)
SHIFT_SDC_FILES := $(sort $(SHIFT_SDC) constraints/shift.sdc)

# Platform views, used in place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
LIB_FILES_SS := $(foreach vt,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LIB_FILES_FF := $(subst _SS_,_FF_,$(LIB_FILES_SS))
LIB_FILES_TT := $(subst _SS_,_TT_,$(LIB_FILES_SS))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Cells kept out of synthesis and repair: DFFHQx4 has no scan twin, scan flops and clock gates
# come only from the swap and the RTL, and the remaining flops and latches have no scan twin
DONT_USE_CELLS := DFFHQx4_* DFFASRHQNx1_* DFFLQN* DFFLQx4_* DHLx* DLLx* SDF* ICG*

DESIGN_NAME := $(TOP)
export PLATFORM_DIR LIB_FILES_SS LIB_FILES_FF LIB_FILES_TT MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS LANES \
	DESIGN_NAME CORE_PATH

# Checkpoints
BASE_SYNTH_DIR := $(FLOW_OUT)/synth
BASE_SYNTH_NETLIST := $(BASE_SYNTH_DIR)/$(TOP).v
UNITS_DIR := $(FLOW_OUT)/synth_units
FLOOR_DIR := $(FLOW_OUT)/floorplan
FLOOR_ODB := $(FLOOR_DIR)/1_floorplan.odb
PDN_ODB := $(FLOOR_DIR)/2_pdn.odb
SCAN_ODB := $(FLOOR_DIR)/3_scan.odb
PLACE_DIR := $(FLOW_OUT)/place
PLACE_ODB := $(PLACE_DIR)/place.odb
PLACE_DEF := $(PLACE_DIR)/$(TOP).def
SPARES_DIR := $(FLOW_OUT)/spares
SPARES_ODB := $(SPARES_DIR)/spares.odb
SPARES_DEF := $(SPARES_DIR)/$(TOP).def
CTS_DIR := $(FLOW_OUT)/cts
CTS_ODB := $(CTS_DIR)/cts.odb
GROUTE_DIR := $(FLOW_OUT)/groute
GROUTE_ODB := $(GROUTE_DIR)/groute.odb
ROUTE_DIR := $(FLOW_OUT)/route
ROUTE_ODB := $(ROUTE_DIR)/route.odb
ECO_DIR := $(FLOW_OUT)/eco
ECO_ODB := $(ECO_DIR)/eco.odb
RECOVER_DIR := $(FLOW_OUT)/recover
RECOVER_ODB := $(RECOVER_DIR)/recover.odb
BASE_FINAL_DIR := $(FLOW_OUT)/final
BASE_FINAL_ODB := $(BASE_FINAL_DIR)/$(TOP).odb
BASE_FINAL_DEF := $(BASE_FINAL_DIR)/$(TOP).def
BASE_FINAL_GDS := $(BASE_FINAL_DIR)/$(TOP).gds
ECO_FINAL_DIR := $(FLOW_OUT)/eco_final
ECO_FINAL_ODB := $(ECO_FINAL_DIR)/$(TOP).odb
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/$(TOP).v
ECO_FINAL_SPEF := $(ECO_FINAL_DIR)/$(TOP).spef
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(TOP).gds

# What the views, checks and sign-off read: the frozen design's netlist and layout, or with ECO set its
# changed RTL's netlist and the patched layout
SYNTH_DIR := $(if $(ECO),$(FLOW_OUT)/eco_synth,$(BASE_SYNTH_DIR))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FINAL_DIR := $(if $(ECO),$(ECO_FINAL_DIR),$(BASE_FINAL_DIR))
FINAL_ODB := $(FINAL_DIR)/$(TOP).odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_SPEF := $(FINAL_DIR)/$(TOP).spef
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

FLOOR_CHECK := python3 scripts/check_floorplan.py $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

# KLayout streams the GDS from Python
PYTHON_EXE ?= python3

# Pictures are drawn by OpenROAD from a DEF, with no display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

.PHONY: synth synth-units floorplan place spares cts groute route eco recover final worst-endpoints clock-insertion clock-insertion-selftest \
	slvt-check-selftest floorplan-check-selftest floorplan-check-spare-selftest flow-clean FORCE \
	handoff-sdc-check handoff-sdc-check-selftest handoff-manifest handoff-manifest-selftest
.DELETE_ON_ERROR:

synth: $(BASE_SYNTH_NETLIST)
synth-units: $(UNITS_DIR)/units_summary.rpt
floorplan: $(SCAN_ODB)
place: $(PLACE_DEF)
spares: $(SPARES_DEF)
cts: $(CTS_ODB)
groute: $(GROUTE_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
recover: $(RECOVER_ODB)
final: $(FINAL_GDS)

# A stamp is rewritten only when the content of its files or settings changes, so a stage
# redoes only then, whatever the files' times say
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BASE_SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT),$(LANES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS) $(LIB_FILES_SS) $(MACRO_LIBS))

$(BASE_SYNTH_NETLIST): $(BASE_SYNTH_DIR)/inputs.sha256
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
		$(call synth_run,$(BASE_SYNTH_DIR)) > $(BASE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(BASE_SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/report_cells.py $(BASE_SYNTH_NETLIST) $(LIB_FILES_SS) $(MACRO_LIBS) > $(BASE_SYNTH_DIR)/cell_mix.rpt

# Cells by unit, from a synthesis that keeps the hierarchy and whose netlist is not laid out
$(UNITS_DIR)/units_summary.rpt: $(BASE_SYNTH_DIR)/inputs.sha256
	mkdir -p $(UNITS_DIR)
	SYNTH_UNITS=1 RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
		$(call synth_run,$(UNITS_DIR)) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }

# Floorplan, power grid and scan flops
$(FLOOR_DIR)/floorplan.sha256: $(BASE_SYNTH_NETLIST) FORCE
	$(call content_stamp,$(BASE_SYNTH_NETLIST) $(FUNC_SDC_FILES) flow/load.tcl flow/floorplan.tcl flow/pins.tcl flow/pin_places.tcl,$(DONT_USE_CELLS))

$(FLOOR_ODB): $(FLOOR_DIR)/floorplan.sha256
	STAGE_IN=$(BASE_SYNTH_NETLIST) STAGE_OUT=$@ FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/floorplan.tcl > $(FLOOR_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOOR_DIR)/floorplan.log; exit 1; }

$(FLOOR_DIR)/pdn.sha256: $(FLOOR_ODB) FORCE
	$(call content_stamp,$(FLOOR_ODB) flow/load.tcl flow/pdn.tcl,)

$(PDN_ODB): $(FLOOR_DIR)/pdn.sha256
	STAGE_IN=$(FLOOR_ODB) STAGE_OUT=$@ FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/pdn.tcl > $(FLOOR_DIR)/pdn.log 2>&1 || { tail -20 $(FLOOR_DIR)/pdn.log; exit 1; }

$(FLOOR_DIR)/scan.sha256: $(PDN_ODB) FORCE
	$(call content_stamp,$(PDN_ODB) $(FUNC_SDC_FILES) flow/load.tcl flow/scan_swap.tcl,)

$(SCAN_ODB): $(FLOOR_DIR)/scan.sha256
	STAGE_IN=$(PDN_ODB) STAGE_OUT=$@ FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/scan_swap.tcl > $(FLOOR_DIR)/scan_swap.log 2>&1 || { tail -20 $(FLOOR_DIR)/scan_swap.log; exit 1; }

# Placement with scan stitching
$(PLACE_DIR)/inputs.sha256: $(SCAN_ODB) FORCE
	$(call content_stamp,$(SCAN_ODB) $(FUNC_SDC_FILES) flow/load.tcl flow/place.tcl flow/pins.tcl flow/pin_places.tcl flow/timing_report.tcl,)

$(PLACE_DEF): $(PLACE_DIR)/inputs.sha256
	STAGE_IN=$(SCAN_ODB) STAGE_OUT=$(PLACE_ODB) STAGE_DEF=$@ FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	DEF=$@ IMAGE=$(PLACE_DIR)/place.png $(PICTURE_RUN) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	python3 scripts/report_cells.py $@ $(LIB_FILES_SS) $(MACRO_LIBS) > $(PLACE_DIR)/cell_mix.rpt

$(PLACE_ODB): $(PLACE_DEF)

# Spare-cell islands, placed among the legalized cells
$(SPARES_DIR)/inputs.sha256: $(PLACE_ODB) FORCE
	$(call content_stamp,$(PLACE_ODB) $(FUNC_SDC_FILES) flow/load.tcl flow/spares.tcl scripts/spare_map.py,)

$(SPARES_DEF): $(SPARES_DIR)/inputs.sha256
	STAGE_IN=$(PLACE_ODB) STAGE_OUT=$(SPARES_ODB) STAGE_DEF=$@ FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/spares.tcl > $(SPARES_DIR)/spares.log 2>&1 || { tail -20 $(SPARES_DIR)/spares.log; exit 1; }
	python3 scripts/spare_map.py --def $@ $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --out $(SPARES_DIR)/spares.png \
		> $(SPARES_DIR)/spare_map.log 2>&1 || { tail -5 $(SPARES_DIR)/spare_map.log; exit 1; }

$(SPARES_ODB): $(SPARES_DEF)

# Clock trees, with setup and hold repaired at SS and FF. The tree's buffers are of CLOCK_TREE_FLAVOUR, and
# those of its first CLOCK_TRUNK_LEVELS levels of CLOCK_TRUNK_FLAVOUR (flow/cts.tcl). The 1.5 GHz grade keeps
# a fifth level in SLVT, which brings the mean clock arrival, from which the port budgets count, closer to the
# output stage's snapshot gate and the map loader's ungated registers: its worst port path went from +3.4 to
# +12.0 ps at SS.
CLOCK_TREE_FLAVOUR ?= L
CLOCK_TRUNK_FLAVOUR ?= SL
CLOCK_TRUNK_LEVELS ?= $(if $(GRADE),5,$(if $(DERIVATIVE),8,4))
# The derivative also moves its clock gates to their registers before the tree is built (flow/cts.tcl). With
# its deeper tree, eight SLVT levels bring the latest pin at the tree stage from 372 to 351 ps.
CLOCK_GATE_MOVE_SLACK ?= $(if $(DERIVATIVE),250)
CLOCK_FLAVOURS := CLOCK_TREE_FLAVOUR=$(CLOCK_TREE_FLAVOUR) CLOCK_TRUNK_FLAVOUR=$(CLOCK_TRUNK_FLAVOUR) \
	CLOCK_TRUNK_LEVELS=$(CLOCK_TRUNK_LEVELS) CLOCK_GATE_MOVE_SLACK=$(CLOCK_GATE_MOVE_SLACK)

$(CTS_DIR)/inputs.sha256: $(SPARES_ODB) FORCE
	$(call content_stamp,$(SPARES_ODB) $(FUNC_SDC_FILES) flow/load_corners.tcl flow/cts.tcl flow/timing_report.tcl \
		flow/corner_report.tcl scripts/clock_insertion.tcl,$(LIB_FILES_FF) $(LIB_FILES_TT) $(CTS_ARGS) $(CLOCK_FLAVOURS))

$(CTS_ODB): $(CTS_DIR)/inputs.sha256
	STAGE_IN=$(SPARES_ODB) STAGE_OUT=$@ FUNC_SDC=$(FUNC_SDC) CTS_ARGS="$(CTS_ARGS)" $(CLOCK_FLAVOURS) \
		$(PNR_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	DESIGN=$@ REPORT=$(CTS_DIR)/clock_insertion.rpt FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) scripts/clock_insertion.tcl > $(CTS_DIR)/clock_insertion.log 2>&1 || { tail -5 $(CTS_DIR)/clock_insertion.rpt; exit 1; }

# Global route
$(GROUTE_DIR)/inputs.sha256: $(CTS_ODB) FORCE
	$(call content_stamp,$(CTS_ODB) $(FUNC_SDC_FILES) flow/load_corners.tcl flow/groute.tcl flow/routing_layers.tcl \
		flow/timing_report.tcl flow/corner_report.tcl,$(LIB_FILES_FF))

$(GROUTE_ODB): $(GROUTE_DIR)/inputs.sha256
	STAGE_IN=$(CTS_ODB) STAGE_OUT=$@ FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/groute.tcl > $(GROUTE_DIR)/groute.log 2>&1 || { tail -20 $(GROUTE_DIR)/groute.log; exit 1; }
	python3 scripts/congestion_map.py $(GROUTE_DIR)/$(TOP).def $(GROUTE_DIR)/congestion.rpt \
		$(GROUTE_DIR)/congestion.png > $(GROUTE_DIR)/overflow.rpt
	python3 scripts/spine_tracks.py --guide $(GROUTE_DIR)/groute.guide --def $(GROUTE_DIR)/$(TOP).def --lef $(TECH_LEF) \
		--layers flow/routing_layers.tcl --picture $(GROUTE_DIR)/spine_tracks.png > $(GROUTE_DIR)/spine_tracks.rpt
	DEF=$(GROUTE_DIR)/$(TOP).def IMAGE=$(GROUTE_DIR)/groute.png $(PICTURE_RUN) flow/picture.tcl > $(GROUTE_DIR)/picture.log 2>&1

# Detailed route, only from a global route without overflow, or with at most two gcell edges one track into
# the capacity held back for the detailed router. Fresh builds of the 1.5 GHz grade ended every global route
# with one such edge, each time at another M9 strap's via stack (three of four over or beside the east split
# macro), and rerouting from scratch, with the nets of the edge lifted to M4 and up, or with no timing weight,
# only moved it to the next stack. The detailed router's own violation count stays the judge.
$(ROUTE_DIR)/inputs.sha256: $(GROUTE_ODB) FORCE
	$(call content_stamp,$(GROUTE_ODB) $(FUNC_SDC_FILES) flow/load_corners.tcl flow/route.tcl flow/routing_layers.tcl,$(LIB_FILES_FF))

$(ROUTE_ODB): $(ROUTE_DIR)/inputs.sha256
	@awk '/overflowing gcells, worst overflow/ { found = 1; ok = ($$1 == 0 || ($$1 <= 2 && $$6 == "1,")) } \
		END { exit !(found && ok) }' $(GROUTE_DIR)/overflow.rpt || { echo "global route: $$(cat $(GROUTE_DIR)/overflow.rpt)"; exit 1; }
	STAGE_IN=$(GROUTE_ODB) STAGE_OUT=$@ FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }

# Timing ECO on the routed database, which passes it on unchanged when timing is met
$(ECO_DIR)/inputs.sha256: $(ROUTE_ODB) FORCE
	$(call content_stamp,$(ROUTE_ODB) $(FUNC_SDC_FILES) flow/load_corners.tcl flow/eco.tcl flow/eco_view.tcl flow/extract.tcl \
		flow/routing_layers.tcl \
		flow/timing_report.tcl flow/corner_report.tcl,$(LIB_FILES_FF))

# Extraction, then the slack at each corner alone, then the ECO
eco_view = CORNER_LIBS="$(2)" STAGE_IN=$(ROUTE_ODB) SPEF=$(ECO_DIR)/route.spef FUNC_SDC=$(FUNC_SDC) \
	REPORT=$(ECO_DIR)/eco_view_$(1).rpt $(PNR_RUN) flow/eco_view.tcl > $(ECO_DIR)/eco_view_$(1).log 2>&1 \
	|| { tail -20 $(ECO_DIR)/eco_view_$(1).log; exit 1; }

$(ECO_ODB): $(ECO_DIR)/inputs.sha256
	STAGE_IN=$(ROUTE_ODB) SPEF=$(ECO_DIR)/route.spef $(PNR_RUN) flow/extract.tcl > $(ECO_DIR)/extract.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/extract.log; exit 1; }
	$(call eco_view,ss,$(LIB_FILES_SS))
	$(call eco_view,ff,$(LIB_FILES_FF))
	STAGE_IN=$(ROUTE_ODB) STAGE_OUT=$@ FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }

# Leakage recovery by threshold voltage on extracted wires of the ECO's result
$(RECOVER_DIR)/inputs.sha256: $(ECO_ODB) FORCE
	$(call content_stamp,$(ECO_ODB) $(FUNC_SDC_FILES) flow/extract.tcl flow/recover.tcl,$(LIB_FILES_FF))

$(RECOVER_ODB): $(RECOVER_DIR)/inputs.sha256
	STAGE_IN=$(ECO_ODB) SPEF=$(RECOVER_DIR)/eco.spef $(PNR_RUN) flow/extract.tcl > $(RECOVER_DIR)/extract.log 2>&1 \
		|| { tail -20 $(RECOVER_DIR)/extract.log; exit 1; }
	STAGE_IN=$(ECO_ODB) STAGE_OUT=$@ SPEF=$(RECOVER_DIR)/eco.spef FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/recover.tcl > $(RECOVER_DIR)/recover.log 2>&1 || { tail -20 $(RECOVER_DIR)/recover.log; exit 1; }

# Fill, final views and timing on extracted wires, then the GDS and a picture
$(BASE_FINAL_DIR)/inputs.sha256: $(RECOVER_ODB) FORCE
	$(call content_stamp,$(RECOVER_ODB) $(FUNC_SDC_FILES) flow/load_corners.tcl flow/final.tcl flow/routing_layers.tcl \
		flow/timing_report.tcl flow/corner_report.tcl flow/picture.tcl scripts/merge_gds.py scripts/clock_insertion.tcl \
		scripts/clock_vt_plan.py,\
		$(LIB_FILES_FF) $(LIB_FILES_TT) $(CELL_GDS))

$(BASE_FINAL_DEF): $(BASE_FINAL_DIR)/inputs.sha256
	STAGE_IN=$(RECOVER_ODB) STAGE_OUT=$(BASE_FINAL_ODB) FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) flow/final.tcl > $(BASE_FINAL_DIR)/final.log 2>&1 || { tail -20 $(BASE_FINAL_DIR)/final.log; exit 1; }

$(BASE_FINAL_ODB) $(BASE_FINAL_DIR)/$(TOP).v $(BASE_FINAL_DIR)/$(TOP).spef: $(BASE_FINAL_DEF)

# The fakeram macros have no layout, so they stay empty cells in the GDS, with their pins in the DEF
define final_views
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1)/$(TOP).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS),--gds $(gds)) --allow-empty 'fakeram.*' --out $(1)/$(TOP).gds > $(1)/merge_gds.log 2>&1 \
		|| { tail -5 $(1)/merge_gds.log; exit 1; }
	DEF=$(1)/$(TOP).def IMAGE=$(1)/final.png $(PICTURE_RUN) flow/picture.tcl > $(1)/picture.log 2>&1
	DESIGN=$(1)/$(TOP).odb SPEF=$(1)/$(TOP).spef REPORT=$(1)/clock_insertion.rpt FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) scripts/clock_insertion.tcl > $(1)/clock_insertion.log 2>&1 || { tail -5 $(1)/clock_insertion.rpt; exit 1; }
	python3 scripts/report_cells.py $(1)/$(TOP).def $(LIB_FILES_SS) $(MACRO_LIBS) > $(1)/cell_mix.rpt
	python3 scripts/clock_vt_plan.py --def $(1)/$(TOP).def $(foreach lib,$(LIB_FILES_TT),--lib $(lib)) \
		--picture $(1)/clock_tree.png $(foreach lef,$(MACRO_LEFS),--lef $(lef)) > $(1)/clock_network.rpt \
		|| { tail -5 $(1)/clock_network.rpt; exit 1; }
endef

$(BASE_FINAL_GDS): $(BASE_FINAL_DEF)
	$(call final_views,$(BASE_FINAL_DIR))

# Insertion delay and skew on the latest database with a tree: the final one with extracted wires once it
# exists, else the clock tree stage's with estimated ones
CLOCK_CHECK_DB = $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(CTS_ODB))
CLOCK_CHECK_SPEF = $(if $(wildcard $(FINAL_ODB)),$(FINAL_SPEF))
# Ten worst setup endpoints at SS and hold endpoints at FF of the final layout, one corner a session
worst-endpoints: $(FINAL_DEF)
	CORNER=ss CHECK=max DESIGN=$(FINAL_ODB) SPEF=$(FINAL_SPEF) FUNC_SDC=$(FUNC_SDC) REPORT=$(FINAL_DIR)/worst_setup_ss.rpt \
		$(PNR_RUN) scripts/worst_endpoints.tcl > $(FINAL_DIR)/worst_setup_ss.log 2>&1 || { tail -5 $(FINAL_DIR)/worst_setup_ss.log; exit 1; }
	CORNER=ff CHECK=min DESIGN=$(FINAL_ODB) SPEF=$(FINAL_SPEF) FUNC_SDC=$(FUNC_SDC) REPORT=$(FINAL_DIR)/worst_hold_ff.rpt \
		$(PNR_RUN) scripts/worst_endpoints.tcl > $(FINAL_DIR)/worst_hold_ff.log 2>&1 || { tail -5 $(FINAL_DIR)/worst_hold_ff.log; exit 1; }
	cat $(FINAL_DIR)/worst_setup_ss.rpt $(FINAL_DIR)/worst_hold_ff.rpt

clock-insertion: $(CTS_ODB)
	DESIGN=$(CLOCK_CHECK_DB) SPEF=$(CLOCK_CHECK_SPEF) REPORT=$(dir $(CLOCK_CHECK_DB))clock_insertion.rpt FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) scripts/clock_insertion.tcl > $(dir $(CLOCK_CHECK_DB))clock_insertion.log 2>&1 \
		|| { tail -5 $(dir $(CLOCK_CHECK_DB))clock_insertion.rpt; exit 1; }
	cat $(dir $(CLOCK_CHECK_DB))clock_insertion.rpt

# The insertion check must fail with its limit lowered to 200 ps
clock-insertion-selftest: $(CTS_ODB)
	DESIGN=$(CTS_ODB) REPORT=$(CTS_DIR)/clock_insertion_low.rpt INSERTION_LIMIT=200 FUNC_SDC=$(FUNC_SDC) \
		$(PNR_RUN) scripts/clock_insertion.tcl > $(CTS_DIR)/clock_insertion_low.log 2>&1; test $$? -eq 1
	grep -q '^FAIL' $(CTS_DIR)/clock_insertion_low.rpt

# The cell report must fail the final layout's SLVT share against a limit of 1 %, which release 1.4's
# leakage recovery took the share close to (7.7 % in the 1.41 GHz part)
slvt-check-selftest: $(FINAL_GDS)
	python3 scripts/report_cells.py --slvt-limit 1 $(FINAL_DEF) $(LIB_FILES_SS) $(MACRO_LIBS) > $(FINAL_DIR)/cell_mix_low.rpt 2>&1; \
		test $$? -eq 1
	grep -q 'is over the limit' $(FINAL_DIR)/cell_mix_low.rpt

# The floorplan check must fail on the placed DEF with one surfel macro turned to R270
floorplan-check-selftest: $(PLACE_DEF)
	sed -E '0,/(fakeram_256x128 \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) [A-Z]+ ;/s//\1 FE ;/' $(PLACE_DEF) > $(PLACE_DIR)/turned.def
	$(FLOOR_CHECK) $(PLACE_DIR)/turned.def > $(PLACE_DIR)/turned.check; test $$? -eq 1
	grep -q 'FAIL .* is FE, not' $(PLACE_DIR)/turned.check

# The same check must fail on the final DEF with one spare flop's scan data taken off its tie
floorplan-check-spare-selftest: $(FINAL_DEF)
	sed -E '0,/ \( spare_00_sdff_0 SI \)/s///' $(FINAL_DEF) > $(FINAL_DIR)/untied_spare.def
	! cmp -s $(FINAL_DEF) $(FINAL_DIR)/untied_spare.def
	$(FLOOR_CHECK) $(FINAL_DIR)/untied_spare.def > $(FINAL_DIR)/untied_spare.check; test $$? -eq 1
	grep -q 'FAIL 1 scan flops are on no chain' $(FINAL_DIR)/untied_spare.check

.PHONY: base-check base-check-selftest

# An ECO's frozen layout must be the level's signed-off release, file for file: its synthesized netlist and its
# routed DEF against the committed manifest of that release (BASE_MANIFEST), by the top's file names
base_compare = for pair in $(TOP)_synth.v:$(BASE_SYNTH_NETLIST) $(TOP).def:$(BASE_FINAL_DEF); do \
		name=$$(echo $$pair | cut -d: -f1); built=$$(echo $$pair | cut -d: -f2); \
		want=$$(awk -v name=$$name '$$1 == "file" && $$2 == name {print $$4}' $(1)); \
		have=$$(sha256sum $$built | cut -d' ' -f1); \
		if [ -z "$$want" ]; then echo "FAIL $(1) lists no $$name"; status=1; \
		elif [ "$$want" != "$$have" ]; then echo "FAIL $$built differs from $$name of $(1)"; status=1; \
		else echo "PASS $$built equals $$name of $(1) ($$(echo $$have | cut -c1-16))"; fi; \
	done

base-check: $(BASE_FINAL_DEF)
	@status=0; $(call base_compare,$(BASE_MANIFEST)); exit $$status

# The comparison must fail against a copy of the manifest with the DEF's checksum changed in one digit
base-check-selftest: $(BASE_FINAL_DEF)
	@mkdir -p $(BASE_FINAL_DIR)
	awk -v name=$(TOP).def '$$1 == "file" && $$2 == name { $$4 = ($$4 ~ /^0/ ? "1" : "0") substr($$4, 2) } { print }' \
		$(BASE_MANIFEST) > $(BASE_FINAL_DIR)/altered_manifest.txt
	@status=0; ( $(call base_compare,$(BASE_FINAL_DIR)/altered_manifest.txt) ) > $(BASE_FINAL_DIR)/altered_manifest.check; \
		cat $(BASE_FINAL_DIR)/altered_manifest.check; grep -q '^FAIL .*$(TOP).def' $(BASE_FINAL_DIR)/altered_manifest.check

ifneq ($(ECO),)
include flow/patch.mk
endif

flow-clean:
	rm -rf $(FLOW_OUT)

# Hand-off views: GDS and DEF, LEF abstract, both netlists, SPEF, and the Liberty view and the constraints of
# each mode at each corner. Only delivered files go into build/handoff, logs and scratch files into
# build/flow/handoff.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(FLOW_OUT)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_COMBINATIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDCS := $(foreach combination,$(HANDOFF_COMBINATIONS),$(HANDOFF_DIR)/$(TOP)_$(combination).sdc)
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .def .v _synth.v .spef)
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST

# The kit's Liberty files of a corner, and the mode and corner of a name such as func_ss
corner_libs = $(LIB_FILES_$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# A file left from an earlier set of views goes, and so does a manifest older than any view
handoff: $(HANDOFF_FILES)
	@find $(HANDOFF_DIR) -maxdepth 1 -type f $(foreach file,$(HANDOFF_FILES) $(HANDOFF_MANIFEST),! -path $(file)) -print -delete
	@if [ -f $(HANDOFF_MANIFEST) ] && [ -n "$$(find $(HANDOFF_FILES) -newer $(HANDOFF_MANIFEST))" ]; then \
		rm -v $(HANDOFF_MANIFEST); fi

# The GDS, DEF and synthesized netlist are the files that the sign-off reads
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
$(HANDOFF_DIR)/$(TOP).def: $(FINAL_DEF)
$(HANDOFF_DIR)/$(TOP)_synth.v: $(SYNTH_NETLIST)
$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
$(HANDOFF_DIR)/$(TOP).spef: $(FINAL_SPEF)
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Liberty views, and the LEF abstract with the one at SS, from the functional constraints without the port
# drivers: a grade's own settings, then the shared file
$(HANDOFF_WORK)/view.sdc: $(FUNC_SDC_FILES) $(FINAL_GDS)
	@mkdir -p $(@D)
	{ grep -h '^set core_\(period\|path\) ' $(FUNC_SDC_FILES) || true; grep -v '^set_driving_cell' constraints/func.sdc; } > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/view.sdc flow/handoff.tcl
	@mkdir -p $(@D)
	CORNER=$* CORNER_LIBS="$(call corner_libs,$*)" FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) VIEW_SDC=$< \
		HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/handoff_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_ss.lib

# Constraints that need no file outside the hand-off
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(FUNC_SDC_FILES) $(SHIFT_SDC_FILES) $(FINAL_GDS) scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) CORNER_LIBS="$(call corner_libs,$(call corner_of,$*))" \
		MODE_SDC=$(MODE_SDC_$(call mode_of,$*)) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
		RAW_SDC=$(HANDOFF_WORK)/$*_written.sdc OUT=$@ $(PNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# Each mode and corner timed under the hand-off constraints and under the flow's own, in separate sessions,
# and compared
HANDOFF_CHECK := $(HANDOFF_WORK)/sdc_check
port_timing = CORNER_LIBS="$(call corner_libs,$(2))" FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) SDC=$(1) \
	REPORT=$(3).rpt $(PNR_RUN) scripts/port_timing.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

handoff-sdc-check: $(addprefix sdc-compare-,$(HANDOFF_COMBINATIONS))

sdc-compare-%: $(HANDOFF_SDCS) scripts/port_timing.tcl scripts/compare_port_timing.py FORCE
	@mkdir -p $(HANDOFF_CHECK)
	$(call port_timing,$(MODE_SDC_$(call mode_of,$*)),$(call corner_of,$*),$(HANDOFF_CHECK)/$*_flow)
	$(call port_timing,$(HANDOFF_DIR)/$(TOP)_$*.sdc,$(call corner_of,$*),$(HANDOFF_CHECK)/$*_handoff)
	@python3 scripts/compare_port_timing.py $(HANDOFF_CHECK)/$*_flow.rpt $(HANDOFF_CHECK)/$*_handoff.rpt \
		> $(HANDOFF_CHECK)/$*.cmp; status=$$?; echo "$* constraints, flow's against hand-off"; \
		cat $(HANDOFF_CHECK)/$*.cmp; exit $$status

# The comparison must fail when the hand-off constraints give sum_tready its bare budget as input delay
handoff-sdc-check-selftest: $(HANDOFF_DIR)/$(TOP)_func_ss.sdc scripts/port_timing.tcl
	@mkdir -p $(HANDOFF_CHECK)
	sed -E 's/^(set_input_delay -clock clk -max )[0-9.]+( \[get_ports sum_tready\])$$/\1355\2/' $< \
		> $(HANDOFF_CHECK)/altered_func_ss.sdc
	! cmp -s $< $(HANDOFF_CHECK)/altered_func_ss.sdc
	$(call port_timing,$(FUNC_SDC),ss,$(HANDOFF_CHECK)/selftest_flow)
	$(call port_timing,$(HANDOFF_CHECK)/altered_func_ss.sdc,ss,$(HANDOFF_CHECK)/selftest_altered)
	python3 scripts/compare_port_timing.py $(HANDOFF_CHECK)/selftest_flow.rpt $(HANDOFF_CHECK)/selftest_altered.rpt \
		> $(HANDOFF_CHECK)/altered.cmp; test $$? -eq 1
	grep -q '^FAIL setup sums_in' $(HANDOFF_CHECK)/altered.cmp

# Manifest of the hand-off folder against the sign-off run's report
write_manifest = python3 scripts/handoff_manifest.py --handoff $(1) --report $(SIGNOFF_OUT)/report.json \
	--config $(CONFIG) --signed-off gds=$(TOP).gds --signed-off def=$(TOP).def \
	--signed-off synth=$(TOP)_synth.v --stamps $(FLOW_OUT) --out $(1)/MANIFEST $(MANIFEST_MADE) \
	$(notdir $(HANDOFF_FILES))
# Under an ECO the sign-off also reads the copy of the sources that the patch changed, and the frozen layout
# that the frozen table compares with, which make base-check holds to the frozen release's manifest. The
# texts hold no comma, which would end the condition's branch.
MANIFEST_MADE = $(if $(ECO),--stamps $(ECO_SRC) \
	--made "$(ECO_SRC)/=the frozen sources with eco/$(ECO).patch applied (make eco-source)" \
	--made "$(BASE_FINAL_DEF)=the frozen layout under the patch as make rebuilt it and held it to $(BASE_MANIFEST) (make base-check)")

handoff-manifest: $(HANDOFF_FILES)
	$(call write_manifest,$(HANDOFF_DIR))

# The manifest must refuse a delivered synthesized netlist with one line more than the signed-off one
handoff-manifest-selftest: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_WORK)/altered
	mkdir -p $(HANDOFF_WORK)/altered
	ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF_WORK)/altered/
	rm $(HANDOFF_WORK)/altered/$(TOP)_synth.v
	{ echo '// altered'; cat $(HANDOFF_DIR)/$(TOP)_synth.v; } > $(HANDOFF_WORK)/altered/$(TOP)_synth.v
	$(call write_manifest,$(HANDOFF_WORK)/altered) > $(HANDOFF_WORK)/altered.log 2>&1; test $$? -eq 1
	grep -q '^FAIL $(TOP)_synth.v differs from the signed-off' $(HANDOFF_WORK)/altered.log

# Context file: placed area of its storage and the worst slack of each kind of port, on the final database.
# The flat layout keeps no name on the ports' logic, so the whole file's area, port logic included, comes
# from the synthesis that keeps every module.
CONTEXT_REPORT := $(FINAL_DIR)/context_file.rpt
CONTEXT_UNITS_REPORT := $(UNITS_DIR)/context_file_area.rpt

$(CONTEXT_UNITS_REPORT): $(UNITS_DIR)/units_summary.rpt tools/unit_area.tcl
	tclsh tools/unit_area.tcl $(UNITS_DIR)/units.rpt context_file > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

context-file: $(FINAL_GDS) $(CONTEXT_UNITS_REPORT)
	DESIGN=$(FINAL_ODB) SPEF=$(FINAL_SPEF) FUNC_SDC=$(FUNC_SDC) REPORT=$(CONTEXT_REPORT) \
		$(PNR_RUN) scripts/context_file_report.tcl > $(FINAL_DIR)/context_file.log 2>&1 \
		|| { cat $(CONTEXT_REPORT); exit 1; }
	cat $(CONTEXT_REPORT) $(CONTEXT_UNITS_REPORT)

# The context file report must fail when every port is asked for 500 ps of slack
context-file-selftest: $(FINAL_GDS) $(CONTEXT_UNITS_REPORT)
	DESIGN=$(FINAL_ODB) SPEF=$(FINAL_SPEF) FUNC_SDC=$(FUNC_SDC) REPORT=$(FINAL_DIR)/context_file_high.rpt SLACK_FLOOR=500 \
		$(PNR_RUN) scripts/context_file_report.tcl > $(FINAL_DIR)/context_file_high.log 2>&1; test $$? -eq 1
	grep -q '^FAIL read port' $(FINAL_DIR)/context_file_high.rpt
	grep -v "Chip area for module '.context_file'" $(UNITS_DIR)/units.rpt > $(UNITS_DIR)/no_context_area.rpt
	tclsh tools/unit_area.tcl $(UNITS_DIR)/no_context_area.rpt context_file > $(UNITS_DIR)/no_context_area.check; \
		test $$? -eq 1
	grep -q '^FAIL context_file has no area line' $(UNITS_DIR)/no_context_area.check
