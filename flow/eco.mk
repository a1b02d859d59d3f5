# functional ECO of release 1.1 on the routed database of release 1.0
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-sources eco-synth eco-design band-eco eco-finish eco-gds

eco-sources: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/synth/bsu_synth.v

# patched copy of the released sources
$(call stamp,eco_sources): $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/*.svh tb/*.sh tb/*.py tb/data/* tb/models/*) design.json
$(ECO_SRC)/applied: $(call stamp,eco_sources)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL by the release script
$(call stamp,eco_synth): $(SYNTHESIS_SCRIPT) $(STAGE_INPUTS) $(SETUP) $(CONSTRAINTS) $(ECO_SRC)/applied
$(ECO_BUILD)/synth/bsu_synth.v: $(call stamp,eco_synth)
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth/rtl
	cp $(ECO_RTL) $(ECO_BUILD)/synth/rtl/
	$(call synthesize,$(ECO_BUILD)/synth,$(addprefix $(ECO_BUILD)/synth/,$(RTL)))

# ECO stage on the release's final database, then fill, checks and views
ECO_START := $(BUILD_DIR)/final/bsu_final.odb
ECO_FINAL := $(addprefix $(ECO_BUILD)/final/bsu_final,.odb .def .v _pg.v .spef _slow.spef _fast.spef)

$(ECO_BUILD)/setup/cells.tcl: $(SETUP)
	rm -rf $(ECO_BUILD)/setup
	mkdir -p $(ECO_BUILD)
	cp -r $(BUILD_DIR)/setup $(ECO_BUILD)/setup

$(call stamp,band_eco): flow/band_eco.tcl $(BACKEND_INPUTS) $(ECO_START) $(ECO_BUILD)/setup/cells.tcl
$(ECO_BUILD)/eco.odb $(ECO_BUILD)/scan_chains.txt &: $(call stamp,band_eco)
	BUILD_DIR=$(ECO_BUILD) ECO_START_DB=$(ECO_START) $(call backend_layout,flow/band_eco.tcl,$(ECO_BUILD)/eco.log)

$(call stamp,eco_finish): flow/finish.tcl $(BACKEND_INPUTS) $(ECO_BUILD)/eco.odb
$(ECO_FINAL) &: $(call stamp,eco_finish)
	mkdir -p $(ECO_BUILD)/final
	BUILD_DIR=$(ECO_BUILD) ROUTED_DB=$(ECO_BUILD)/eco.odb $(call backend_layout,flow/finish.tcl,$(ECO_BUILD)/finish.log)

band-eco: $(ECO_BUILD)/eco.odb
eco-finish: $(ECO_FINAL)

# design file of the patched copy, for sign-off
# Sources and bench data are taken from the copy, so every path in it and
# the bench's data folder point there.
$(ECO_BUILD)/design.json: $(ECO_SRC)/applied flow/eco_design.py
	$(PYTHON_EXE) flow/eco_design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $@

# GDS of the ECO layout
$(call stamp,eco_gds): flow/gds.py $(ECO_BUILD)/final/bsu_final.def $(LAYOUT_LEFS) $(KIT_GDS) $(KLAYOUT_TECH)
$(ECO_BUILD)/final/bsu_final.gds: $(call stamp,eco_gds)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final/bsu_final.def --tech $(KLAYOUT_TECH) \
		--lef $(LAYOUT_LEFS) --gds $(KIT_GDS) --out $@ > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
eco-gds: $(ECO_BUILD)/final/bsu_final.gds $(ECO_BUILD)/design.json
eco-design: $(ECO_BUILD)/design.json

# hand-off views of the ECO; the abstract must equal the release's
ECO_VIEW_FILES := $(call view_files,$(ECO_BUILD))
$(ECO_VIEW_FILES) &: $(ECO_FINAL) $(ECO_BUILD)/final/bsu_final.gds flow/views.tcl flow/lef_abstract.py flow/views.mk $(CONSTRAINTS)
	$(call build_views,$(ECO_BUILD),bsu)
views: $(ECO_VIEW_FILES)

.PHONY: eco-check-views eco-figures eco-scan-check eco-x-check
check-views: eco-check-views
eco-check-views: $(ECO_VIEW_FILES) $(VIEW_FILES)
	$(call check_views,$(ECO_BUILD)/views,$(ECO_BUILD)/views_run/check)
	# the first line names the folder that the abstract was written from
	cmp <(tail -n +2 $(VIEWS_DIR)/bsu.lef) <(tail -n +2 $(ECO_BUILD)/views/bsu.lef)
	@echo "the ECO's abstract equals the release's"

# the project's own figures on the ECO layout
eco_measure = BUILD_DIR=$(ECO_BUILD) $(call measure,$(1),$(2),$(3))
ECO_SIGNOFF_SPEF := build/signoff/bsu-band_eco/parasitics/typ_1p20V_25C.spef
ECO_EXTRACTED_SPEF = $(firstword $(wildcard $(ECO_SIGNOFF_SPEF)) $(ECO_BUILD)/final/bsu_final.spef)
eco-figures: $(ECO_FINAL)
	$(call eco_measure,flow/measure_clock.tcl,$(ECO_BUILD)/measure_clock.log,clock tree\|^clock skew)
	$(call eco_measure,flow/measure_hold.tcl,$(ECO_BUILD)/measure_hold.log,hold cells)
	$(PYTHON_EXE) flow/measure_wns.py --global-route $(ECO_BUILD)/reports/route_repaired.txt \
		$(if $(wildcard build/signoff/bsu-band_eco/report.json),--signoff build/signoff/bsu-band_eco/report.json,--extracted $(ECO_BUILD)/reports/final.txt)
	$(PYTHON_EXE) flow/measure_rc.py --estimate $(ECO_BUILD)/route_global_slow.spef \
		--extracted $(ECO_EXTRACTED_SPEF) --def $(ECO_BUILD)/final/bsu_final.def

# scan shift through every chain of the ECO netlist, and the four-state
# check of the patched RTL
eco-scan-check: $(ECO_FINAL)
	SIMULATE="$(CHECK_SIMULATE)" tests/scan/run.sh $(ECO_BUILD)/final/bsu_final.v $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/dft/scan
eco-x-check: $(ECO_SRC)/applied
	SIMULATE="$(CHECK_SIMULATE)" tests/xcheck/run.sh rtl $(ECO_SRC)/rtl $(ECO_BUILD)/dft/xcheck

# the ECO layout, and the lanes' changed area with the new cells marked
ECO_CHANGED_AREA := 1000 100 1600 760
ECO_NEW_CELLS := eco_* *region_*_odd* *mult_a_scale* *mult_b_scale* *tag?2??0?*
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final/bsu_final.def
	PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(ECO_BUILD))/final/bsu_final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/picture.log; exit 1; }
	PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(ECO_BUILD))/final/changed_area PICTURE_AREA="$(ECO_CHANGED_AREA)" \
		PICTURE_HIGHLIGHT="$(ECO_NEW_CELLS)" PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(ECO_BUILD)/picture_changed.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/picture_changed.log; exit 1; }

# worst paths from, to and through the new cells
.PHONY: eco-paths
eco-paths: $(ECO_FINAL)
	BUILD_DIR=$(ECO_BUILD) PATHS_SPEF=$(realpath $(ECO_BUILD))/final/bsu_final_%s.spef \
		$(call measure,flow/eco_paths.tcl,$(ECO_BUILD)/eco_paths.log,eco paths)

# launch clock of the ECO's worst global-route path, stage by stage, on
# release 1.0's and the ECO's global routes, on both final layouts and on
# the ECO's global route estimated again with and without the kit's rules
CLOCK_COMPARE := $(ECO_BUILD)/clock_compare
clock_case = BUILD_DIR=$(2) FLOW_THREADS=4 COMPARE_DB=$(3) COMPARE_PARASITICS=$(4) COMPARE_OUT=$(CLOCK_COMPARE)/$(1) \
	$(LAYOUT_TOOL) -exit -no_init -threads 4 -log $(CLOCK_COMPARE)/$(1).log flow/eco_clock_compare.tcl > /dev/null 2>&1 \
	|| { tail -5 $(CLOCK_COMPARE)/$(1).log; exit 1; }
.PHONY: eco-clock-compare
eco-clock-compare: $(ECO_FINAL) $(FINAL)
	rm -rf $(CLOCK_COMPARE)
	mkdir -p $(CLOCK_COMPARE)
	$(call clock_case,a,$(BUILD_DIR),$(BUILD_DIR)/route_global.odb,$(BUILD_DIR)/route_global)
	$(call clock_case,b,$(ECO_BUILD),$(ECO_BUILD)/route_global.odb,$(ECO_BUILD)/route_global)
	$(call clock_case,c_release,$(BUILD_DIR),$(BUILD_DIR)/final/bsu_final.odb,$(BUILD_DIR)/final/bsu_final)
	$(call clock_case,c_eco,$(ECO_BUILD),$(ECO_BUILD)/final/bsu_final.odb,$(ECO_BUILD)/final/bsu_final)
	$(call clock_case,b_rules,$(ECO_BUILD),$(ECO_BUILD)/route_global.odb,rules)
	$(call clock_case,b_layers,$(ECO_BUILD),$(ECO_BUILD)/route_global.odb,layers)
	$(call clock_case,a_layers,$(BUILD_DIR),$(BUILD_DIR)/route_global.odb,layers)
	$(PYTHON_EXE) flow/eco_clock_compare.py --folder $(CLOCK_COMPARE) \
		--case a=$(BUILD_DIR)/route_global_slow.spef --case b=$(ECO_BUILD)/route_global_slow.spef \
		--case c_release=$(BUILD_DIR)/final/bsu_final_slow.spef --case c_eco=$(ECO_BUILD)/final/bsu_final_slow.spef \
		--case b_rules=$(CLOCK_COMPARE)/b_rules_slow.spef --case b_layers=$(CLOCK_COMPARE)/b_layers_slow.spef \
		--case a_layers=$(CLOCK_COMPARE)/a_layers_slow.spef \
		--deltas a:b --deltas a:b_rules --nets a:b --nets a:b_rules --nets b_layers:b \
		--rerouted $(ECO_BUILD)/reports/eco_changes.txt > $(CLOCK_COMPARE)/compare.txt
	grep -A12 "^stage-by-stage change, b less a" $(CLOCK_COMPARE)/compare.txt
