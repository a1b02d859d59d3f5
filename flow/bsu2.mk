# two-lane derivative (bsu2)
# Release 1.1's function at two lanes on four 512-word macros, laid out by
# the grade's flow in a make of its own, on an outline of its own.
BSU2_BUILD := build/bsu2
BSU2_SRC := $(BSU2_BUILD)/src
BSU2_RTL_PATCH := eco/lanes2.patch
BSU2_BENCH_PATCH := eco/tb_lanes2.patch
BSU2_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
BSU2_PIN_SOURCE := build/bsu/floorplan.def
BSU2_FILES := flow/settings2.tcl flow/pins2.tcl flow/place2.tcl flow/spares.tcl flow/repair150.tcl $(BSU2_PIN_SOURCE)
BSU2_FINAL := $(addprefix $(BSU2_BUILD)/final/bsu_final,.odb .def .v _pg.v .spef _slow.spef _fast.spef)
BSU2_THREADS ?= 8

bsu2_make = FLOW_SETTINGS=flow/settings2.tcl GRADE_FLOORPLAN=flow/pins2.tcl GRADE_PIN_SOURCE=$(BSU2_PIN_SOURCE) \
	GRADE_PLACE=flow/place2.tcl GRADE_REPAIR=flow/repair150.tcl \
	$(MAKE) --no-print-directory BUILD_DIR=$(BSU2_BUILD) RTL_DIR=$(BSU2_SRC)/rtl SDC_NAME=bsu2 MACROS="$(BSU2_MACROS)" \
	GRADE_INPUTS="$(BSU2_FILES)" FLOW_THREADS=$(BSU2_THREADS) BACKEND_THREADS=$(BSU2_THREADS) \
	SIGNOFF_CONFIG=signoff/bsu2.toml ECO=1

ifneq ($(BUILD_DIR),$(BSU2_BUILD))

.PHONY: bsu2-sources bsu2-synth bsu2-floorplan bsu2-place bsu2-route bsu2-final bsu2-gds bsu2-design bsu2-equiv \
	bsu2-early bsu2-check-floorplan bsu2-check-placed bsu2-ci bsu2-utilization bsu2-crossings bsu2-margins \
	bsu2-figures bsu2-read-paths bsu2-scan-check bsu2-x-check bsu2-picture bsu2-flow-ci bsu2-rc bsu2-skew bsu2-bench bsu2-pin-order test-bsu2-pin-order bsu2-frozen-start bsu2-branches bsu2-strict-antenna bsu2-paths test-antenna-report

# release 1.1's sources with the grade's bench, then the derivative's RTL
# and bench patches
$(call stamp,bsu2_sources): $(GRADE_SRC)/applied $(BSU2_RTL_PATCH) $(BSU2_BENCH_PATCH)
$(BSU2_SRC)/applied: $(call stamp,bsu2_sources)
	rm -rf $(BSU2_SRC)
	mkdir -p $(BSU2_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/design.json $(BSU2_SRC)/
	for patch in $(BSU2_RTL_PATCH) $(BSU2_BENCH_PATCH); do \
		patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(BSU2_SRC) < $$patch || exit 1; done
	touch $@
bsu2-sources: $(BSU2_SRC)/applied

# layout stages, each in the derivative's make
# Release 1.0's floorplan gives the pin order, and every stage reads it.
bsu2-synth: $(BSU2_SRC)/applied $(BUILD_DIR)/floorplan.odb
	+$(bsu2_make) $(BSU2_BUILD)/synth/bsu_synth.v
$(BSU2_BUILD)/synth/bsu_synth.v: bsu2-synth ;
bsu2-floorplan: bsu2-synth
	+$(bsu2_make) $(BSU2_BUILD)/stitch.odb
bsu2-place: bsu2-floorplan
	+$(bsu2_make) $(BSU2_BUILD)/placed.odb
bsu2-route: bsu2-place
	+$(bsu2_make) $(BSU2_BUILD)/routed.odb
BSU2_OUTPUTS := $(BSU2_FINAL) $(BSU2_BUILD)/final/bsu_final.gds
$(BSU2_OUTPUTS) &: bsu2-place
	+$(bsu2_make) $(BSU2_OUTPUTS)
bsu2-final: $(BSU2_FINAL)
bsu2-gds: $(BSU2_BUILD)/final/bsu_final.gds

# checks of the floorplan and of the netlist through global placement
bsu2-check-floorplan: bsu2-floorplan
	+CHECK_LANES=2 $(bsu2_make) check-floorplan
bsu2-check-placed: bsu2-place
	+CHECK_LANES=2 $(bsu2_make) check-placed
bsu2-equiv: bsu2-floorplan
	+$(bsu2_make) equiv
bsu2-early: bsu2-floorplan $(BSU2_BUILD)/design.json
	+$(bsu2_make) signoff-early
bsu2-flow-ci: bsu2-floorplan $(BSU2_BUILD)/design.json
	+CHECK_LANES=2 $(bsu2_make) check-floorplan check-constraints test-level-constraints equiv signoff-early

# starting utilization by the project's script, on the stitched design
bsu2-utilization: bsu2-floorplan
	BUILD_DIR=$(BSU2_BUILD) MACRO_NAMES="$(BSU2_MACROS)" \
		$(call measure,flow/measure_utilization.tcl,$(BSU2_BUILD)/measure_utilization.log,utilization)

# design file of the derivative, for sign-off
$(BSU2_BUILD)/design.json: $(BSU2_SRC)/applied flow/eco_design.py
	$(PYTHON_EXE) flow/eco_design.py --design $(BSU2_SRC)/design.json --root $(BSU2_SRC) --out $@ \
		--sdc constraints/bsu2_func.sdc --spec doc/lanes2.rst
bsu2-design: $(BSU2_BUILD)/design.json

# lock, design and bench of the derivative
bsu2-ci: $(BSU2_BUILD)/design.json
	signoff run signoff/bsu2.toml --only lock,design,bench --out build/ci/bsu2

# the derivative's own bench runs: sample spacing at and below 1,280 cycles,
# memory-test flags with each macro held wrong, band settings bank loads
bsu2-bench: $(BSU2_SRC)/applied tests/lanes2/run.sh
	SIMULATE="$(CHECK_SIMULATE)" LANES2_SOURCES=$(BSU2_SRC) tests/lanes2/run.sh build/bsu2_bench

# the project's own figures on the derivative's layout; the RC correlation
# and the clock skew miss their bars (signoff/pending)
bsu2_measure = BUILD_DIR=$(BSU2_BUILD) SDC_NAME=bsu2 MACRO_NAMES="$(BSU2_MACROS)" FLOW_SETTINGS=flow/settings2.tcl \
	$(call measure,$(1),$(2),$(3))
BSU2_SIGNOFF := build/signoff/bsu2
BSU2_EXTRACTED_SPEF = $(firstword $(wildcard $(BSU2_SIGNOFF)/parasitics/typ_1p20V_25C.spef) $(BSU2_BUILD)/final/bsu_final.spef)
bsu2-figures: $(BSU2_FINAL)
	$(call bsu2_measure,flow/measure_hold.tcl,$(BSU2_BUILD)/measure_hold.log,hold cells)
	$(call bsu2_measure,flow/measure_trees.tcl,$(BSU2_BUILD)/measure_trees.log,clock tree\|^reset tree)
	$(call bsu2_measure,flow/measure_spares.tcl,$(BSU2_BUILD)/measure_spares.log,spares)
	$(call bsu2_measure,flow/measure_resets.tcl,$(BSU2_BUILD)/measure_resets.log,reset slack)
	$(PYTHON_EXE) flow/measure_wns.py --global-route $(BSU2_BUILD)/reports/route_repaired.txt \
		$(if $(wildcard $(BSU2_SIGNOFF)/report.json),--signoff $(BSU2_SIGNOFF)/report.json,--extracted $(BSU2_BUILD)/reports/final.txt)
bsu2-rc: $(BSU2_FINAL)
	$(PYTHON_EXE) flow/measure_rc.py --estimate $(BSU2_BUILD)/route_global_slow.spef \
		--extracted $(BSU2_EXTRACTED_SPEF) --def $(BSU2_BUILD)/final/bsu_final.def
bsu2-skew: $(BSU2_FINAL)
	$(call bsu2_measure,flow/measure_clock.tcl,$(BSU2_BUILD)/measure_clock.log,clock tree\|^clock skew)

# clock arrival, depth and skew by branch of the clk tree, with the macros'
# advance, at the clock tree stage and on the final layout
bsu2-branches: $(BSU2_FINAL)
	for stage in cts final; do \
		STAGE=$$stage $(call bsu2_measure,flow/measure_branches.tcl,$(BSU2_BUILD)/branches_$$stage.log,branch.*) || exit 1; done

# crossings of row L1 on the global routes, and the read paths of the four
# macros with their clock arrivals at placement, clock tree, global route
# and on the final layout
bsu2-crossings: $(BSU2_FINAL)
	$(call bsu2_measure,flow/measure_crossings.tcl,$(BSU2_BUILD)/measure_crossings.log,crossings)
bsu2-read-paths: $(BSU2_FINAL)
	for stage in place cts global_route final; do \
		STAGE=$$stage $(call bsu2_measure,flow/read_paths.tcl,$(BSU2_BUILD)/read_paths_$$stage.log,read path) || exit 1; done

# setup margin of each stage
bsu2-margins: $(BSU2_FINAL)
	+$(bsu2_make) margins

# scan shift through every chain of the final netlist, and the four-state
# check of the derivative's sources
bsu2-scan-check: $(BSU2_FINAL)
	MACRO_NAMES="$(BSU2_MACROS)" SIMULATE="$(CHECK_SIMULATE)" tests/scan/run.sh $(BSU2_BUILD)/final/bsu_final.v \
		$(BSU2_BUILD)/scan_chains.txt $(BSU2_BUILD)/dft/scan
bsu2-x-check: $(BSU2_SRC)/applied
	MACRO_NAMES="$(BSU2_MACROS)" DESIGN_FILE=$(BSU2_SRC)/design.json SIMULATE="$(CHECK_SIMULATE)" \
		tests/xcheck/run.sh rtl $(BSU2_SRC)/rtl $(BSU2_BUILD)/dft/xcheck

# release 1.0's final layout as the start of sign-off's frozen check, in a
# database that carries release 1.0's macro views (flow/frozen_start.tcl)
BSU2_FROZEN_START := $(BSU2_BUILD)/frozen/release_1_0.odb
$(BSU2_FROZEN_START): flow/frozen_start.tcl flow/kit.tcl $(BUILD_DIR)/final/bsu_final.def
	mkdir -p $(@D)
	FROZEN_DEF=$(BUILD_DIR)/final/bsu_final.def FROZEN_DB=$@.new \
		openroad -no_splash -no_init -exit flow/frozen_start.tcl > $(@D)/frozen_start.log 2>&1 \
		|| { tail -20 $(@D)/frozen_start.log; exit 1; }
	mv $@.new $@
bsu2-frozen-start: $(BSU2_FROZEN_START)

# release 1.0's pin order on the derivative's final layout, the project's own
# check beside sign-off's frozen pin order, and its rejection of two swapped
# pins
bsu2-pin-order: $(BSU2_BUILD)/final/bsu_final.def $(FINAL)
	$(PYTHON_EXE) flow/check_pin_order.py --reference $(BUILD_DIR)/final/bsu_final.def --def $(BSU2_BUILD)/final/bsu_final.def
test-bsu2-pin-order: $(BSU2_BUILD)/final/bsu_final.def $(FINAL)
	mkdir -p $(BSU2_BUILD)/tests
	sed -e 's/^\(    - haddr\)\[0\] /\1[swap] /' -e 's/^\(    - haddr\)\[1\] /\1[0] /' -e 's/^\(    - haddr\)\[swap\] /\1[1] /' \
		$(BSU2_BUILD)/final/bsu_final.def > $(BSU2_BUILD)/tests/swapped_pins.def
	if $(PYTHON_EXE) flow/check_pin_order.py --reference $(BUILD_DIR)/final/bsu_final.def \
		--def $(BSU2_BUILD)/tests/swapped_pins.def > $(BSU2_BUILD)/tests/pin_order.log; then \
		echo "the pin order check passed two swapped pins"; exit 1; fi
	grep "FAIL" $(BSU2_BUILD)/tests/pin_order.log
	@echo "the pin order check rejects two swapped pins"

# hand-off views
# BSU2_VIEWS_FROM names the folder whose final/ layout the views are written
# from, into its views/. A snapshot folder has no rule for its final files,
# so no layout stage runs for it, and its views are checked against release
# 1.0's abstract as that stands.
BSU2_VIEWS_FROM ?= $(BSU2_BUILD)
BSU2_VIEW_FILES := $(call view_files,$(BSU2_VIEWS_FROM))
BSU2_VIEW_SOURCES := $(addprefix $(BSU2_VIEWS_FROM)/final/bsu_final,.odb .def .v _pg.v .spef _slow.spef _fast.spef .gds)
BSU2_MACRO_LEFS := $(foreach macro,$(BSU2_MACROS),$(call view,lef,$(macro).lef))
BSU2_OUTLINE := 1648.32 1103.76
BSU2_PIN_REFERENCE := $(VIEWS_DIR)/bsu.lef
BSU2_REFERENCE_SOURCES := $(if $(filter $(BSU2_BUILD),$(BSU2_VIEWS_FROM)),$(BSU2_PIN_REFERENCE))

.PHONY: bsu2-views bsu2-check-views test-bsu2-check-views

$(BSU2_VIEW_FILES) &: $(BSU2_VIEW_SOURCES) flow/views.tcl flow/lef_abstract.py flow/views.mk $(wildcard constraints/bsu2_*.sdc)
	export MACRO_NAMES="$(BSU2_MACROS)" SDC_NAME=bsu2; $(call build_views,$(BSU2_VIEWS_FROM),bsu2)
bsu2-views: $(BSU2_VIEW_FILES)

# read-back on the derivative's macros and outline, then release 1.0's pin
# order along each edge of the abstract
# Memory-test flags 2, 3, 6 and 7 have no macro and read 0 (doc/lanes2.rst).
# The timing models carry no arc for them, and the read-back then warns of
# those pins. Such a warning is let through only where it names one of
# them, and the file check proves them tied off and alone without arcs.
BSU2_CONSTANT_OUTPUTS := mbist_fail[2] mbist_fail[3] mbist_fail[6] mbist_fail[7]
BSU2_KNOWN_WARNINGS := WARNING.* ($(subst $() ,|,$(subst [,\[,$(subst ],\],$(BSU2_CONSTANT_OUTPUTS)))))( |$$)
BSU2_OUTLINE_OPTIONS := --settings flow/settings2.tcl --outline $(BSU2_OUTLINE)
BSU2_CHECK_OPTIONS := $(BSU2_OUTLINE_OPTIONS) --constant-outputs $(BSU2_CONSTANT_OUTPUTS)
bsu2_check_views = export MACRO_NAMES="$(BSU2_MACROS)"; \
	$(call check_views,$(1),$(2),$(BSU2_MACRO_LEFS),$(BSU2_CHECK_OPTIONS),$(BSU2_KNOWN_WARNINGS)) && \
	$(PYTHON_EXE) flow/check_pin_order.py --reference $(BSU2_PIN_REFERENCE) --lef $(1)/bsu.lef
bsu2-check-views: $(BSU2_VIEW_FILES) $(BSU2_REFERENCE_SOURCES)
	$(call bsu2_check_views,$(BSU2_VIEWS_FROM)/views,$(BSU2_VIEWS_FROM)/views_run/check)

# The read-back must reject an abstract that lost a pin, the pin order check
# two swapped pins, the outline check a wider abstract, and the file check
# a driven flag given as constant. The outline taken from release 1.0's
# floorplan numbers must not fit the derivative.
BSU2_BROKEN_VIEWS := $(BSU2_VIEWS_FROM)/views_run/broken
BSU2_WRONG_CONSTANTS := $(BSU2_OUTLINE_OPTIONS) --constant-outputs mbist_fail[2] mbist_fail[3] mbist_fail[5] mbist_fail[6]
test-bsu2-check-views: $(BSU2_VIEW_FILES) $(BSU2_REFERENCE_SOURCES)
	rm -rf $(BSU2_BROKEN_VIEWS)
	mkdir -p $(BSU2_BROKEN_VIEWS)/views $(BSU2_BROKEN_VIEWS)/wide
	for file in $(BSU2_VIEW_FILES); do ln -s $$(realpath $$file) $(BSU2_BROKEN_VIEWS)/views/; \
		ln -s $$(realpath $$file) $(BSU2_BROKEN_VIEWS)/wide/; done
	rm $(BSU2_BROKEN_VIEWS)/views/bsu.lef $(BSU2_BROKEN_VIEWS)/wide/bsu.lef

	sed -f tests/cases/bad_views.sed $(BSU2_VIEWS_FROM)/views/bsu.lef > $(BSU2_BROKEN_VIEWS)/views/bsu.lef
	if cmp -s $(BSU2_VIEWS_FROM)/views/bsu.lef $(BSU2_BROKEN_VIEWS)/views/bsu.lef; then echo "the pin to remove was not found"; exit 1; fi
	if ( $(call bsu2_check_views,$(BSU2_BROKEN_VIEWS)/views,$(BSU2_BROKEN_VIEWS)/check) ) > $(BSU2_BROKEN_VIEWS)/check.log 2>&1; \
		then echo "the read-back passed an abstract without wt_last"; exit 1; fi
	grep "^MISS bsu_pg.v: port wt_last of the netlist is missing from the LEF$$" $(BSU2_BROKEN_VIEWS)/check.log \
		|| { tail -20 $(BSU2_BROKEN_VIEWS)/check.log; echo "the read-back missed the lost pin"; exit 1; }

	sed -e 's/^\(  \(PIN\|END\) haddr\)\[0\]$$/\1[swap]/' -e 's/^\(  \(PIN\|END\) haddr\)\[1\]$$/\1[0]/' \
		-e 's/^\(  \(PIN\|END\) haddr\)\[swap\]$$/\1[1]/' $(BSU2_VIEWS_FROM)/views/bsu.lef > $(BSU2_BROKEN_VIEWS)/swapped_pins.lef
	if cmp -s $(BSU2_VIEWS_FROM)/views/bsu.lef $(BSU2_BROKEN_VIEWS)/swapped_pins.lef; then echo "the pins to swap were not found"; exit 1; fi
	if $(PYTHON_EXE) flow/check_pin_order.py --reference $(BSU2_PIN_REFERENCE) --lef $(BSU2_BROKEN_VIEWS)/swapped_pins.lef \
		> $(BSU2_BROKEN_VIEWS)/pin_order.log 2>&1; then echo "the pin order check passed two swapped pins"; exit 1; fi
	grep "^pin order north: position [0-9]* holds haddr\[[01]\] where the reference has haddr\[[01]\], FAIL$$" \
		$(BSU2_BROKEN_VIEWS)/pin_order.log || { cat $(BSU2_BROKEN_VIEWS)/pin_order.log; echo "the pin order check missed the swap"; exit 1; }

	sed 's/^  SIZE 1648.32 BY 1103.76 ;$$/  SIZE 1648.8 BY 1103.76 ;/' $(BSU2_VIEWS_FROM)/views/bsu.lef > $(BSU2_BROKEN_VIEWS)/wide/bsu.lef
	if cmp -s $(BSU2_VIEWS_FROM)/views/bsu.lef $(BSU2_BROKEN_VIEWS)/wide/bsu.lef; then echo "the outline to widen was not found"; exit 1; fi
	if $(call check_view_files,$(BSU2_BROKEN_VIEWS)/wide,$(BSU2_BROKEN_VIEWS)/wide_check,$(BSU2_MACRO_LEFS),$(BSU2_CHECK_OPTIONS)) \
		> $(BSU2_BROKEN_VIEWS)/wide.log 2>&1; then echo "the read-back passed a wider abstract"; exit 1; fi
	grep "^MISS bsu.lef: SIZE 1648.8 BY 1103.76 is not the frozen outline 1648.32 BY 1103.76$$" $(BSU2_BROKEN_VIEWS)/wide.log \
		|| { tail -20 $(BSU2_BROKEN_VIEWS)/wide.log; echo "the outline check missed the wider abstract"; exit 1; }

	if $(call check_view_files,$(BSU2_VIEWS_FROM)/views,$(BSU2_BROKEN_VIEWS)/constant_check,$(BSU2_MACRO_LEFS),$(BSU2_WRONG_CONSTANTS)) \
		> $(BSU2_BROKEN_VIEWS)/constant.log 2>&1; then echo "the read-back passed a driven flag given as constant"; exit 1; fi
	grep "^MISS bsu.v: mbist_fail\[5\] is given as a constant output but is not driven by a tie cell$$" $(BSU2_BROKEN_VIEWS)/constant.log \
		|| { tail -20 $(BSU2_BROKEN_VIEWS)/constant.log; echo "the read-back missed the driven flag"; exit 1; }
	grep "^MISS bsu_slow.lib: output mbist_fail\[7\] has no timing arc$$" $(BSU2_BROKEN_VIEWS)/constant.log \
		|| { tail -20 $(BSU2_BROKEN_VIEWS)/constant.log; echo "the read-back missed the flag without arcs"; exit 1; }

	if $(call check_view_files,$(BSU2_VIEWS_FROM)/views,$(BSU2_BROKEN_VIEWS)/release_check,$(BSU2_MACRO_LEFS),--constant-outputs $(BSU2_CONSTANT_OUTPUTS)) \
		> $(BSU2_BROKEN_VIEWS)/release_outline.log 2>&1; then echo "release 1.0's outline numbers fit the derivative"; exit 1; fi
	grep "^MISS bsu.lef: the width 1648.32 um is not the floorplan's core and margins$$" $(BSU2_BROKEN_VIEWS)/release_outline.log \
		|| { tail -20 $(BSU2_BROKEN_VIEWS)/release_outline.log; echo "the read-back took the derivative's outline without its settings"; exit 1; }

	export MACRO_NAMES="$(BSU2_MACROS)"; $(call test_blocked_corner,$(BSU2_VIEWS_FROM),$(BSU2_BROKEN_VIEWS),$(BSU2_MACRO_LEFS),$(BSU2_CHECK_OPTIONS))
	@echo "the derivative's read-back rejects the lost pin, the swapped pins, the wider outline, the wrong constant flags, release 1.0's outline and the blocked corner"

# the kit's antenna deck made stricter
# The kit's deck passes a gate whose net reaches a diode only through a
# higher metal. The copy counts a diode only where the net's own area has
# one, and the derivative's final GDS is run through it. The deck takes a
# relative report path from the input's folder and exits 0 where it cannot
# write the report, so the path is absolute and the report is read back.
ANTENNA_DECKS := $(KIT)/libs.tech/klayout/tech/drc/rule_decks
BSU2_ANTENNA := $(BSU2_BUILD)/antenna
$(BSU2_ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "the antenna deck did not take the four changes"; exit 1; }
	mv $@.new $@
bsu2-strict-antenna: $(BSU2_ANTENNA)/strict.drc $(BSU2_BUILD)/final/bsu_final.gds
	rm -f $(BSU2_ANTENNA)/strict.lyrdb
	klayout -b -r $(BSU2_ANTENNA)/strict.drc -rd input=$(abspath $(BSU2_BUILD))/final/bsu_final.gds -rd topcell=bsu \
		-rd report=$(abspath $(BSU2_ANTENNA))/strict.lyrdb > $(BSU2_ANTENNA)/strict.log 2>&1 || { tail -20 $(BSU2_ANTENNA)/strict.log; exit 1; }
	$(PYTHON_EXE) flow/antenna_report.py $(BSU2_ANTENNA)/strict.lyrdb

# worst paths of the last sign-off run and the read paths by stage, for the
# run record
BSU2_TIMING := $(BSU2_SIGNOFF)/timing
bsu2-paths: $(BSU2_FINAL)
	+$(MAKE) --no-print-directory bsu2-read-paths > /dev/null
	{ echo "Paths of the two-lane derivative, written by make bsu2-paths from sign-off's reports in $(BSU2_TIMING)"; \
		echo "and the read paths of make bsu2-read-paths"; echo; \
		$(PYTHON_EXE) flow/paths_excerpt.py --title "worst setup path, slow corner, sign-off" \
			$(BSU2_TIMING)/*/slow_1p08V_125C/setup.rpt && \
		$(PYTHON_EXE) flow/paths_excerpt.py --title "worst hold path, every mode and corner, sign-off" \
			$(BSU2_TIMING)/*/*/hold.rpt && \
		echo "== read paths of the four macros by stage, slow corner: clock arrival at the macro and at the capture register, advance and slack (ns)" && \
		sed -n 's/^read path: //p' $(foreach stage,place cts global_route final,$(BSU2_BUILD)/read_paths_$(stage).log); \
	} > runs/bsu2_paths.txt.new
	test $$(grep -c '^== ' runs/bsu2_paths.txt.new) -eq 3 && test $$(grep -c 'u_macro' runs/bsu2_paths.txt.new) -ge 16
	mv runs/bsu2_paths.txt.new runs/bsu2_paths.txt

# the antenna report reader fails on a report with an item and on one that
# cannot be read
test-antenna-report:
	mkdir -p $(BSU2_BUILD)/tests
	if $(PYTHON_EXE) flow/antenna_report.py tests/cases/antenna_one.lyrdb > $(BSU2_BUILD)/tests/antenna_report.log 2>&1; \
		then echo "the antenna report passed a report with an item"; exit 1; fi
	grep -q "^strict antenna: 1 items in 2 rules (Ant.b_Metal2 1)$$" $(BSU2_BUILD)/tests/antenna_report.log
	if $(PYTHON_EXE) flow/antenna_report.py README.md > $(BSU2_BUILD)/tests/antenna_report.log 2>&1; \
		then echo "the antenna report passed a file that is no report"; exit 1; fi
	@echo "the antenna report rejects an item and a file that is no report"

# layout picture
bsu2-picture: $(BSU2_BUILD)/final/bsu_final.def
	MACRO_NAMES="$(BSU2_MACROS)" PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(BSU2_BUILD))/final/bsu_final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(BSU2_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(BSU2_BUILD)/picture.log; exit 1; }
	MACRO_NAMES="$(BSU2_MACROS)" PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(BSU2_BUILD))/final/bsu_final_small PICTURE_WIDTH=600 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(BSU2_BUILD)/picture_small.log 2>&1 \
		|| { tail -20 $(BSU2_BUILD)/picture_small.log; exit 1; }

endif

# feed points of the derivative's grid for the static IR-drop check
ifneq ($(BUILD_DIR),$(BSU2_BUILD))
signoff/bsu2_power_sources.toml: flow/power_sources.py $(BSU2_BUILD)/final/bsu_final.def
	$(PYTHON_EXE) flow/power_sources.py --def $(BSU2_BUILD)/final/bsu_final.def --out $@
endif
