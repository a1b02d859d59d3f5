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
	bsu2-figures bsu2-read-paths bsu2-scan-check bsu2-x-check bsu2-picture bsu2-flow-ci bsu2-rc bsu2-skew bsu2-bench bsu2-pin-order test-bsu2-pin-order bsu2-frozen-start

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
	+CHECK_LANES=2 $(bsu2_make) check-floorplan check-constraints equiv signoff-early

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
	$(PYTHON_EXE) flow/measure_wns.py --global-route $(BSU2_BUILD)/reports/route_repaired.txt \
		$(if $(wildcard $(BSU2_SIGNOFF)/report.json),--signoff $(BSU2_SIGNOFF)/report.json,--extracted $(BSU2_BUILD)/reports/final.txt)
bsu2-rc: $(BSU2_FINAL)
	$(PYTHON_EXE) flow/measure_rc.py --estimate $(BSU2_BUILD)/route_global_slow.spef \
		--extracted $(BSU2_EXTRACTED_SPEF) --def $(BSU2_BUILD)/final/bsu_final.def
bsu2-skew: $(BSU2_FINAL)
	$(call bsu2_measure,flow/measure_clock.tcl,$(BSU2_BUILD)/measure_clock.log,clock tree\|^clock skew)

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
