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
	SIGNOFF_CONFIG=signoff/bsu2.toml

ifneq ($(BUILD_DIR),$(BSU2_BUILD))

.PHONY: bsu2-sources bsu2-synth bsu2-floorplan bsu2-place bsu2-route bsu2-final bsu2-gds bsu2-design bsu2-equiv \
	bsu2-early bsu2-check-floorplan bsu2-check-placed bsu2-ci bsu2-utilization bsu2-crossings bsu2-margins \
	bsu2-figures bsu2-read-paths bsu2-scan-check bsu2-x-check bsu2-picture bsu2-flow-ci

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
bsu2-synth: $(BSU2_SRC)/applied
	+$(bsu2_make) $(BSU2_BUILD)/synth/bsu_synth.v
bsu2-floorplan: bsu2-synth $(BSU2_PIN_SOURCE)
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

endif
