BACKEND_THREADS := 6
PYTHON_EXE ?= python3

# $(call backend_layout,SCRIPT,LOG)
# The back half pins its own thread count, whatever the front half uses.
backend_run = FLOW_THREADS=$(BACKEND_THREADS) $(LAYOUT_TOOL) -exit -no_init -threads $(BACKEND_THREADS) \
	-log $(2) $(1) > /dev/null 2>&1
backend_layout = $(backend_run) || { tail -20 $(2); exit 1; }

# $(call measure,SCRIPT,LOG,FIGURE) prints the script's figure line from its log
measure = $(call backend_layout,$(1),$(2)); grep '^$(3):' $(2)

# ECO = 1 finishes the routed database after the ECO stage
ECO ?= 0
ROUTED_DB := $(BUILD_DIR)/$(if $(filter 1,$(ECO)),eco,routed).odb

EXTRACTION_RULES := $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYOUT_LEFS := $(call view,lef,sg13g2_tech.lef) $(call view,lef,sg13g2_stdcell.lef) \
	$(foreach macro,$(MACROS),$(call view,lef,$(macro).lef))
KIT_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
KLAYOUT_TECH := $(KIT)/libs.tech/klayout/tech/sg13g2.lyt
FAST_LIBS := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib) \
	$(foreach macro,$(MACROS),$(call view,lib,$(macro)_fast_1p32V_m55C.lib))
BACKEND_INPUTS := $(STAGE_INPUTS) $(SETUP) $(CONSTRAINTS) $(FAST_LIBS) $(EXTRACTION_RULES) \
	flow/stage_timing.tcl flow/margins.tcl tools/layout_hooks.tcl
FINAL := $(addprefix $(BUILD_DIR)/final/bsu_final,.odb .def .v _pg.v .spef _slow.spef _fast.spef)

# sign-off's own extraction, once a sign-off run has made it; the
# typical corner's is nominal, as the global-route estimate is
SIGNOFF_SPEF := build/signoff/bsu/parasitics/typ_1p20V_25C.spef
EXTRACTED_SPEF = $(firstword $(wildcard $(SIGNOFF_SPEF)) $(BUILD_DIR)/final/bsu_final.spef)

.PHONY: cts route eco finish gds power-sources margins figures picture-final \
	measure-clock measure-utilization measure-rc measure-wns measure-hold test-backend-checks

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/routed.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(FINAL)
gds: $(BUILD_DIR)/final/bsu_final.gds
power-sources: signoff/power_sources.toml
figures: measure-clock measure-utilization measure-rc measure-wns measure-hold margins

$(call stamp,cts): flow/cts.tcl flow/clock_arrival.tcl $(BACKEND_INPUTS) $(BUILD_DIR)/placed.odb
$(call stamp,route): flow/route.tcl flow/clock_arrival.tcl $(BACKEND_INPUTS) $(BUILD_DIR)/cts.odb
$(call stamp,eco): flow/eco.tcl $(BACKEND_INPUTS) $(BUILD_DIR)/routed.odb
$(call stamp,finish): flow/finish.tcl $(BACKEND_INPUTS) $(ROUTED_DB)
$(call stamp,gds): flow/gds.py $(BUILD_DIR)/final/bsu_final.def $(LAYOUT_LEFS) $(KIT_GDS) $(KLAYOUT_TECH)
$(call stamp,record_synth): flow/stage_record.tcl $(BACKEND_INPUTS) $(BUILD_DIR)/synth/bsu_synth.v
$(call stamp,record_place): flow/stage_record.tcl $(BACKEND_INPUTS) $(BUILD_DIR)/placed.odb

# clock tree, routing, ECO and fill
$(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.def &: $(call stamp,cts)
	$(call backend_layout,flow/cts.tcl,$(BUILD_DIR)/cts.log)
$(BUILD_DIR)/route_global.odb $(BUILD_DIR)/routed.odb $(BUILD_DIR)/route_global_slow.spef &: $(call stamp,route)
	$(call backend_layout,flow/route.tcl,$(BUILD_DIR)/route.log)
$(BUILD_DIR)/eco.odb: $(call stamp,eco)
	$(call backend_layout,flow/eco.tcl,$(BUILD_DIR)/eco.log)
$(FINAL) &: $(call stamp,finish)
	mkdir -p $(BUILD_DIR)/final
	ROUTED_DB=$(ROUTED_DB) $(call backend_layout,flow/finish.tcl,$(BUILD_DIR)/finish.log)

# GDS from the kit's cell and macro layouts
$(BUILD_DIR)/final/bsu_final.gds: $(call stamp,gds)
	$(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/final/bsu_final.def --tech $(KLAYOUT_TECH) \
		--lef $(LAYOUT_LEFS) --gds $(KIT_GDS) --out $@ > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }

# feed points for the static IR-drop check
signoff/power_sources.toml: flow/power_sources.py $(BUILD_DIR)/final/bsu_final.def
	$(PYTHON_EXE) flow/power_sources.py --def $(BUILD_DIR)/final/bsu_final.def --out $@

# setup margin of each stage
$(BUILD_DIR)/reports/synth.txt: $(call stamp,record_synth)
	STAGE=synth $(call backend_layout,flow/stage_record.tcl,$(BUILD_DIR)/record_synth.log)
$(BUILD_DIR)/reports/place.txt: $(call stamp,record_place)
	STAGE=place $(call backend_layout,flow/stage_record.tcl,$(BUILD_DIR)/record_place.log)
margins: $(BUILD_DIR)/reports/synth.txt $(BUILD_DIR)/reports/place.txt $(FINAL)
	$(PYTHON_EXE) flow/margins.py --reports $(BUILD_DIR)/reports --out $(BUILD_DIR)/reports/margins.txt

# the project's own figures
measure-clock: $(FINAL)
	$(call measure,flow/measure_clock.tcl,$(BUILD_DIR)/measure_clock.log,clock tree\|^clock skew)
measure-hold: $(FINAL)
	$(call measure,flow/measure_hold.tcl,$(BUILD_DIR)/measure_hold.log,hold cells)
measure-utilization: $(BUILD_DIR)/stitch.odb
	$(call measure,flow/measure_utilization.tcl,$(BUILD_DIR)/measure_utilization.log,utilization)
measure-rc: $(FINAL) $(BUILD_DIR)/route_global_slow.spef
	$(PYTHON_EXE) flow/measure_rc.py --estimate $(BUILD_DIR)/route_global_slow.spef \
		--extracted $(EXTRACTED_SPEF) --def $(BUILD_DIR)/final/bsu_final.def
measure-wns: $(FINAL)
	$(PYTHON_EXE) flow/measure_wns.py --global-route $(BUILD_DIR)/reports/route_repaired.txt \
		$(if $(wildcard build/signoff/bsu/report.json),--signoff build/signoff/bsu/report.json,--extracted $(BUILD_DIR)/reports/final.txt)

# layout picture of the final design
picture-final: $(BUILD_DIR)/final/bsu_final.def
	PICTURE_DEF=$(BUILD_DIR)/final/bsu_final.def PICTURE_PREFIX=$(realpath $(BUILD_DIR))/final/bsu_final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/picture_final.log; exit 1; }

# each figure script must reject a broken input
test-backend-checks: $(FINAL) $(BUILD_DIR)/route_global_slow.spef $(BUILD_DIR)/stitch.odb
	mkdir -p $(BUILD_DIR)/tests
	CASE_DB=$(BUILD_DIR)/final/bsu_final.odb CASE_OUT=$(BUILD_DIR)/tests \
		$(call backend_layout,tests/cases/bad_clock_tree.tcl,$(BUILD_DIR)/tests/bad_clock_tree.log)
	if MEASURE_DB=$(BUILD_DIR)/tests/no_clock_tree.odb MEASURE_REPORT=$(BUILD_DIR)/tests/clock_tree.txt $(call backend_run,flow/measure_clock.tcl,$(BUILD_DIR)/tests/measure_clock.log); \
		then echo "the clock figure passed registers without a tree"; exit 1; fi
	grep -q "is not behind a buffer of the clk tree" $(BUILD_DIR)/tests/measure_clock.log
	if MEASURE_DB=$(BUILD_DIR)/tests/skewed_clock_tree.odb MEASURE_REPORT=$(BUILD_DIR)/tests/clock_tree.txt $(call backend_run,flow/measure_clock.tcl,$(BUILD_DIR)/tests/measure_skew.log); \
		then echo "the clock figure passed a tree with a slowed branch"; exit 1; fi
	grep -q "is over the bound" $(BUILD_DIR)/tests/measure_skew.log
	CASE_DB=$(BUILD_DIR)/final/bsu_final.odb CASE_OUT=$(BUILD_DIR)/tests \
		$(call backend_layout,tests/cases/hold_on_critical.tcl,$(BUILD_DIR)/tests/hold_on_critical.log)
	if MEASURE_DB=$(BUILD_DIR)/tests/hold_on_critical.odb MEASURE_REPORT=$(BUILD_DIR)/tests/hold_cells.txt $(call backend_run,flow/measure_hold.tcl,$(BUILD_DIR)/tests/measure_hold.log); \
		then echo "the hold figure passed a delay cell on the worst setup path"; exit 1; fi
	grep -q "sit on setup-critical paths" $(BUILD_DIR)/tests/measure_hold.log
	if MEASURE_DB=$(BUILD_DIR)/tests/unplaced.odb $(call backend_run,flow/measure_utilization.tcl,$(BUILD_DIR)/tests/measure_utilization.log); \
		then echo "the utilization figure passed unplaced cells"; exit 1; fi
	grep -q "cells of .* are not placed" $(BUILD_DIR)/tests/measure_utilization.log
	CASE_DB=$(BUILD_DIR)/stitch.odb CASE_OUT=$(BUILD_DIR)/tests \
		$(call backend_layout,tests/cases/sparse_placement.tcl,$(BUILD_DIR)/tests/sparse_placement.log)
	if MEASURE_DB=$(BUILD_DIR)/tests/sparse.odb $(call backend_run,flow/measure_utilization.tcl,$(BUILD_DIR)/tests/measure_sparse.log); \
		then echo "the utilization figure passed a core a fifth emptier"; exit 1; fi
	grep -q "off the starting utilization" $(BUILD_DIR)/tests/measure_sparse.log
	sed -f tests/cases/bad_estimate.sed $(BUILD_DIR)/route_global_slow.spef > $(BUILD_DIR)/tests/bad_estimate.spef
	if $(PYTHON_EXE) flow/measure_rc.py --estimate $(BUILD_DIR)/tests/bad_estimate.spef --extracted $(EXTRACTED_SPEF) \
		--def $(BUILD_DIR)/final/bsu_final.def > $(BUILD_DIR)/tests/measure_rc.log 2>&1; \
		then echo "the RC figure passed a halved estimate"; exit 1; fi
	grep -q "FAIL$$" $(BUILD_DIR)/tests/measure_rc.log
	if $(PYTHON_EXE) flow/measure_wns.py --global-route tests/cases/bad_stage_record.txt \
		--extracted $(BUILD_DIR)/reports/final.txt > $(BUILD_DIR)/tests/measure_wns.log 2>&1; \
		then echo "the WNS figure passed a record without figures"; exit 1; fi
	grep -q "does not begin with a stage record" $(BUILD_DIR)/tests/measure_wns.log
	@echo "figure scripts reject the broken inputs"

# worst setup paths at global route against the same paths extracted
# Sign-off's slow-corner extraction is taken once a sign-off run has made
# it, else the flow's own. The flow's own is the second column either way.
SIGNOFF_SLOW_SPEF := build/signoff/bsu/parasitics/slow_1p08V_125C.spef
EXTRACTED_SLOW_SPEF = $(firstword $(wildcard $(SIGNOFF_SLOW_SPEF)) $(BUILD_DIR)/final/bsu_final_slow.spef)
PATHS_DIR = $(BUILD_DIR)/paths
PATHS_THREADS := 4

# $(call paths_layout,SIDE,SPEF,NAME) times one side of the comparison
paths_run = PATHS_SIDE=$(1) PATHS_SPEF=$(2) PATHS_LIST=$(PATHS_DIR)/paths.txt PATHS_OUT=$(PATHS_DIR)/$(3).txt \
	FLOW_THREADS=$(PATHS_THREADS) $(LAYOUT_TOOL) -exit -no_init -threads $(PATHS_THREADS) -log $(PATHS_DIR)/$(3).log \
	flow/compare_paths.tcl > /dev/null 2>&1
paths_layout = $(paths_run) || { tail -5 $(PATHS_DIR)/$(3).log; exit 1; }
compare_paths = $(PYTHON_EXE) flow/compare_paths.py --global-route $(PATHS_DIR)/global.txt \
	--extracted $(PATHS_DIR)/$(1).txt --second $(PATHS_DIR)/flow.txt --out $(2)

.PHONY: compare-paths test-compare-paths
compare-paths: $(BUILD_DIR)/reports/compare_paths.txt
$(BUILD_DIR)/reports/compare_paths.txt: flow/compare_paths.tcl flow/compare_paths.py $(BACKEND_INPUTS) \
		$(BUILD_DIR)/route_global.odb $(FINAL) $(EXTRACTED_SLOW_SPEF)
	mkdir -p $(PATHS_DIR) $(@D)
	$(call paths_layout,global,,global)
	$(call paths_layout,final,$(EXTRACTED_SLOW_SPEF),extracted)
	$(call paths_layout,final,$(BUILD_DIR)/final/bsu_final_slow.spef,flow)
	$(call compare_paths,extracted,$@)

# the comparison must reject an extraction cut between two nets
test-compare-paths: $(BUILD_DIR)/reports/compare_paths.txt
	awk '/^\*D_NET/ && ++nets > 100 { exit } { print }' $(EXTRACTED_SLOW_SPEF) > $(PATHS_DIR)/cut.spef
	if $(call paths_run,final,$(PATHS_DIR)/cut.spef,cut); then \
		echo "the path comparison timed a cut extraction"; exit 1; fi
	grep -q "has no parasitics in" $(PATHS_DIR)/cut.log
	@echo "the path comparison rejects a cut extraction"
