# 150 MHz speed grade of release 1.1 (bsu150)
# The grade is laid out by the release flow in a make of its own, on the
# patched sources, with its constraints, margins, wire estimate, spare
# cells and skew bound.
GRADE_BUILD := build/bsu150
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(sort $(wildcard eco/rtl150*.patch))
# the grade's bench: release 1.1's, with the frame-follow correction (locked)
GRADE_BENCH_PATCHES := eco/tb_follow.patch
GRADE_PIN_SOURCE := build/bsu/floorplan.def
GRADE_FILES := flow/floorplan150.tcl flow/margins150.tcl flow/place150.tcl flow/spares.tcl flow/repair150.tcl \
	$(GRADE_PIN_SOURCE)
GRADE_SKEW_BOUND := 0.33
GRADE_FINAL := $(addprefix $(GRADE_BUILD)/final/bsu_final,.odb .def .v _pg.v .spef _slow.spef _fast.spef)
GRADE_THREADS ?= 8

grade_make = GRADE_FLOORPLAN=flow/floorplan150.tcl GRADE_PIN_SOURCE=$(GRADE_PIN_SOURCE) GRADE_MARGINS=flow/margins150.tcl \
	GRADE_PLACE=flow/place150.tcl GRADE_REPAIR=flow/repair150.tcl \
	SKEW_BOUND=$(GRADE_SKEW_BOUND) $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_BUILD) RTL_DIR=$(GRADE_SRC)/rtl \
	SDC_NAME=bsu150 GRADE_INPUTS="$(GRADE_FILES)" FLOW_THREADS=$(GRADE_THREADS) BACKEND_THREADS=$(GRADE_THREADS)

# The grade's own make and that of its metal-only ECO read this file too,
# and take their rules from the release flow alone.
ifeq ($(filter $(BUILD_DIR),$(GRADE_BUILD) build/bsu150_regen),)

.PHONY: grade-sources grade-synth grade-place grade-route grade-final grade-gds grade-equiv grade-records

# release 1.1's patched sources (tb/ with eco/tb.patch), the frame-follow
# correction of the bench, and the grade's own RTL patches on top; the RTL
# stays release 1.1's while no RTL patch of the grade exists
grade-sources: $(GRADE_SRC)/applied
$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(GRADE_BENCH_PATCHES) $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(GRADE_SRC)/
	for patch in $(GRADE_BENCH_PATCHES) $(GRADE_PATCHES); do \
		patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

# layout stages, each in the grade's make
grade-synth: $(GRADE_SRC)/applied $(BUILD_DIR)/floorplan.odb
	+$(grade_make) $(GRADE_BUILD)/synth/bsu_synth.v
# The placed-design check must fail on the two band densities alone, which
# release 1.1's function and the spares put over 65% on the frozen outline
# (signoff/pending). Any other miss, or a pass, stops the build.
GRADE_PLACED_MISSES := density band 01, density band 23
grade-place: grade-synth
	+$(grade_make) $(GRADE_BUILD)/placed.odb
	+if $(grade_make) check-placed > $(GRADE_BUILD)/check_placed.out 2>&1; then \
		echo "check-placed passed: take the band densities out of signoff/pending"; exit 1; fi; \
	failed="$$(sed -n 's/^Error: .*floorplan check failed: //p' $(GRADE_BUILD)/check_placed.log)"; \
	if [ "$$failed" != "$(GRADE_PLACED_MISSES)" ]; then tail -30 $(GRADE_BUILD)/check_placed.out; exit 1; fi; \
	grep -E "^density band|^spare flops" $(GRADE_BUILD)/check_placed.log
grade-route: grade-place
	+$(grade_make) $(GRADE_BUILD)/routed.odb

# The grade's files are made in its own make, which redoes a stage only when
# its inputs change, so the rule always asks it.
GRADE_OUTPUTS := $(GRADE_FINAL) $(GRADE_BUILD)/final/bsu_final.gds
$(GRADE_OUTPUTS) &: grade-place
	+$(grade_make) $(GRADE_OUTPUTS)
grade-final: $(GRADE_FINAL)
grade-gds: $(GRADE_BUILD)/final/bsu_final.gds
grade-equiv: grade-place
	+$(grade_make) equiv
grade-records: grade-final
	+$(grade_make) margins

# design file of the grade, for sign-off
# The bench is release 1.1's with the frame-follow correction, and runs with
# clk at the grade's period. Release 1.1's bench, unchanged, is run at that
# period by band-load-check-150-ratio, where one trial of band_change times
# its frame request one cycle too late for its own expectation.
$(GRADE_BUILD)/design.json: $(GRADE_SRC)/applied flow/eco_design.py
	$(PYTHON_EXE) flow/eco_design.py --design $(GRADE_SRC)/design.json --root $(GRADE_SRC) --out $@ \
		--clock clk=6.667 --sdc constraints/bsu150_func.sdc
grade-design: $(GRADE_BUILD)/design.json

# spare clusters against the bound, and starting utilization with and without them
.PHONY: grade-design grade-spares test-grade-spares
# The starting utilization misses 53% by release 1.1's function on the
# frozen outline (signoff/pending), so its FAIL line is printed and kept.
grade-spares: $(GRADE_FINAL)
	BUILD_DIR=$(GRADE_BUILD) $(call backend_run,flow/measure_utilization.tcl,$(GRADE_BUILD)/measure_utilization.log) || true
	grep '^utilization:' $(GRADE_BUILD)/measure_utilization.log
	BUILD_DIR=$(GRADE_BUILD) $(call measure,flow/measure_spares.tcl,$(GRADE_BUILD)/measure_spares.log,spares)
	without=$$(sed -n 's/^utilization: \([0-9.]*\)%.*/\1/p' $(GRADE_BUILD)/measure_utilization.log); \
	spares=$$(sed -n 's/^spares: .*(\([0-9.]*\)% of the free core).*/\1/p' $(GRADE_BUILD)/measure_spares.log); \
	test -n "$$without" -a -n "$$spares" || { echo "no utilization or spare figure"; exit 1; }; \
	echo "starting utilization: $$without% without spares, $$(awk "BEGIN { print $$without + $$spares }")% with them"

# the distance figure must reject a layout without spares
test-grade-spares: $(GRADE_FINAL)
	mkdir -p $(GRADE_BUILD)/tests
	if BUILD_DIR=$(GRADE_BUILD) MEASURE_DB=build/eco/final/bsu_final.odb MEASURE_REPORT=$(GRADE_BUILD)/tests/spares.txt \
		$(call backend_run,flow/measure_spares.tcl,$(GRADE_BUILD)/tests/measure_spares.log); \
		then echo "the spare figure passed a layout without spares"; exit 1; fi
	grep -q "holds no spare cluster" $(GRADE_BUILD)/tests/measure_spares.log
	@echo "the spare figure rejects a layout without spares"

# the project's own figures on the grade's layout
.PHONY: grade-figures grade-scan-check grade-x-check grade-picture
grade_measure = BUILD_DIR=$(GRADE_BUILD) SDC_NAME=bsu150 SKEW_BOUND=$(GRADE_SKEW_BOUND) $(call measure,$(1),$(2),$(3))
GRADE_SIGNOFF := build/signoff/bsu150
GRADE_EXTRACTED_SPEF = $(firstword $(wildcard $(GRADE_SIGNOFF)/parasitics/typ_1p20V_25C.spef) $(GRADE_BUILD)/final/bsu_final.spef)
grade-figures: $(GRADE_FINAL)
	$(call grade_measure,flow/measure_clock.tcl,$(GRADE_BUILD)/measure_clock.log,clock tree\|^clock skew)
	$(call grade_measure,flow/measure_hold.tcl,$(GRADE_BUILD)/measure_hold.log,hold cells)
	$(PYTHON_EXE) flow/measure_wns.py --global-route $(GRADE_BUILD)/reports/route_repaired.txt \
		$(if $(wildcard $(GRADE_SIGNOFF)/report.json),--signoff $(GRADE_SIGNOFF)/report.json,--extracted $(GRADE_BUILD)/reports/final.txt)
	$(PYTHON_EXE) flow/measure_rc.py --estimate $(GRADE_BUILD)/route_global_slow.spef \
		--extracted $(GRADE_EXTRACTED_SPEF) --def $(GRADE_BUILD)/final/bsu_final.def

# scan shift through every chain of the grade's netlist, and the four-state
# check of its sources
grade-scan-check: $(GRADE_FINAL)
	SIMULATE="$(CHECK_SIMULATE)" tests/scan/run.sh $(GRADE_BUILD)/final/bsu_final.v $(GRADE_BUILD)/scan_chains.txt $(GRADE_BUILD)/dft/scan
grade-x-check: $(GRADE_SRC)/applied
	SIMULATE="$(CHECK_SIMULATE)" tests/xcheck/run.sh rtl $(GRADE_SRC)/rtl $(GRADE_BUILD)/dft/xcheck

# layout picture
grade-picture: $(GRADE_BUILD)/final/bsu_final.def
	PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(GRADE_BUILD))/final/bsu_final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(GRADE_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(GRADE_BUILD)/picture.log; exit 1; }
	PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(GRADE_BUILD))/final/spares PICTURE_HIGHLIGHT="spare_*" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(GRADE_BUILD)/picture_spares.log 2>&1 \
		|| { tail -20 $(GRADE_BUILD)/picture_spares.log; exit 1; }

# hand-off views of the grade; the abstract must equal release 1.1's but
# for each pin's antenna figures, which the router writes from the wiring
GRADE_VIEW_FILES := $(call view_files,$(GRADE_BUILD))
$(GRADE_VIEW_FILES) &: $(GRADE_FINAL) $(GRADE_BUILD)/final/bsu_final.gds flow/views.tcl flow/lef_abstract.py flow/views.mk \
		$(wildcard constraints/bsu150_*.sdc)
	export SDC_NAME=bsu150; $(call build_views,$(GRADE_BUILD),bsu150)
views: $(GRADE_VIEW_FILES)

.PHONY: grade-check-views
check-views: grade-check-views
grade-check-views: $(GRADE_VIEW_FILES) $(ECO_VIEW_FILES)
	export SDC_NAME=bsu150; $(call check_views,$(GRADE_BUILD)/views,$(GRADE_BUILD)/views_run/check)
	# the first line names the folder that the abstract was written from
	diff <(tail -n +2 $(ECO_BUILD)/views/bsu.lef | grep -v ANTENNA) <(tail -n +2 $(GRADE_BUILD)/views/bsu.lef | grep -v ANTENNA)
	@echo "the grade's abstract equals release 1.1's but for the antenna lines: \
		$$(grep -c ANTENNA $(ECO_BUILD)/views/bsu.lef) in release 1.1, $$(grep -c ANTENNA $(GRADE_BUILD)/views/bsu.lef) in the grade, \
		$$(diff <(grep ANTENNA $(ECO_BUILD)/views/bsu.lef) <(grep ANTENNA $(GRADE_BUILD)/views/bsu.lef) | grep -c '^>') differing"

# continuous integration of the grade: lock, design and bench, since the
# grade's bench carries the frame-follow correction that release 1.1's lacks
.PHONY: grade-ci
grade-ci: $(GRADE_BUILD)/design.json
	signoff run signoff/bsu150.toml --only lock,design,bench --out build/ci/grade

# list of the spare clusters for the integration notes, written from the
# spare report of the final layout
.PHONY: grade-spare-list
grade-spare-list: grade-spares
	{ echo ".. generated by make grade-spare-list from $(GRADE_BUILD)/reports/spares.txt"; echo; \
	  echo ".. list-table::"; echo "   :header-rows: 1"; echo; \
	  echo "   * - Cluster"; echo "     - Centre x um"; echo "     - Centre y um"; \
	  awk '$$2 == "centre" { printf "   * - %s\n     - %s\n     - %s\n", $$1, $$3, $$4 }' $(GRADE_BUILD)/reports/spares.txt; \
	} > doc/spares150.rst
	test "$$(grep -c '^   \* - spare_' doc/spares150.rst)" -gt 0

# the global-route estimate of release 1.0 end by end against sign-off's
# extraction, nominal and with the slow corner's capacitance, which gave the
# grade's global-route margin (run record Release 1.2); needs the release's
# sign-off run
ESTIMATE_STUDY := build/estimate_study
RELEASE_SLOW_SPEF := build/signoff/bsu/parasitics/slow_1p08V_125C.spef
study_layout = BUILD_DIR=$(BUILD_DIR) FLOW_THREADS=4 $(LAYOUT_TOOL) -exit -no_init -threads 4
.PHONY: grade-estimate-study
grade-estimate-study: $(FINAL) $(BUILD_DIR)/route_global.odb $(RELEASE_SLOW_SPEF)
	rm -rf $(ESTIMATE_STUDY)
	mkdir -p $(ESTIMATE_STUDY)
	BIAS_SIDE=estimate BIAS_OUT=$(ESTIMATE_STUDY)/base $(study_layout) -log $(ESTIMATE_STUDY)/base.log flow/estimate_bias.tcl > /dev/null
	BIAS_SIDE=estimate BIAS_CAP_SCALE=1.12 BIAS_OUT=$(ESTIMATE_STUDY)/scaled $(study_layout) -log $(ESTIMATE_STUDY)/scaled.log \
		flow/estimate_bias.tcl > /dev/null
	for side in signoff:$(BUILD_DIR)/final/bsu_final.odb:$(RELEASE_SLOW_SPEF) \
		base:$(BUILD_DIR)/route_global.odb:$(ESTIMATE_STUDY)/base_slow.spef \
		scaled:$(BUILD_DIR)/route_global.odb:$(ESTIMATE_STUDY)/scaled_slow.spef; do \
		IFS=: read name database parasitics <<< "$$side"; \
		BIAS_SIDE=time BIAS_CORNER=slow BIAS_DB=$$database BIAS_SPEF=$$parasitics BIAS_OUT=$(ESTIMATE_STUDY)/$$name \
		$(study_layout) -log $(ESTIMATE_STUDY)/time_$$name.log flow/estimate_bias.tcl > /dev/null || exit 1; done
	$(PYTHON_EXE) flow/estimate_bias.py endpoints --estimate $(ESTIMATE_STUDY)/base.endpoints $(ESTIMATE_STUDY)/scaled.endpoints \
		--extracted $(ESTIMATE_STUDY)/signoff.endpoints | tee $(ESTIMATE_STUDY)/endpoints.txt

# the gating-end sizing of flow/repair150.tcl, tried on the grade's clock
# tree database against a margin above its worst gating slack
.PHONY: grade-gating-trial
grade-gating-trial: $(GRADE_FINAL)
	BUILD_DIR=$(GRADE_BUILD) SDC_NAME=bsu150 $(call measure,flow/gating_trial.tcl,$(GRADE_BUILD)/gating_trial.log,gating trial)

endif
