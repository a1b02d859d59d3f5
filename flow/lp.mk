# power recovery of release 1.1 (bsu-lp)
# Release 1.1's function with clock gates on its enable groups and lane
# stages, laid out anew on release 1.1's floorplan, pins and outline, in a
# make of its own.
LP_BUILD ?= build/lp
LP_SRC := $(LP_BUILD)/src
LP_RTL_PATCH := eco/lp.patch
LP_PIN_SOURCE := build/bsu/floorplan.def
LP_FILES := flow/settings_lp.tcl flow/floorplan150.tcl flow/place_lp.tcl flow/spares.tcl flow/repair150.tcl $(LP_PIN_SOURCE)
LP_FINAL := $(addprefix $(LP_BUILD)/final/bsu_final,.odb .def .v _pg.v .spef _slow.spef _fast.spef)
LP_THREADS ?= 8

lp_make = FLOW_SETTINGS=flow/settings_lp.tcl GRADE_FLOORPLAN=flow/floorplan150.tcl GRADE_PIN_SOURCE=$(LP_PIN_SOURCE) \
	GRADE_PLACE=flow/place_lp.tcl GRADE_REPAIR=flow/repair150.tcl SKEW_BOUND=0.35 \
	$(MAKE) --no-print-directory BUILD_DIR=$(LP_BUILD) RTL_DIR=$(LP_SRC)/rtl SDC_NAME=bsu \
	GRADE_INPUTS="$(LP_FILES)" FLOW_THREADS=$(LP_THREADS) BACKEND_THREADS=$(LP_THREADS) \
	SIGNOFF_CONFIG=signoff/bsu_lp.toml ECO=1

ifneq ($(BUILD_DIR),$(LP_BUILD))

.PHONY: lp-sources lp-synth lp-floorplan lp-place lp-route lp-final lp-gds lp-design lp-equiv lp-ci lp-function

# release 1.1's sources with the grade's bench, then the power patch
$(LP_BUILD)/stamps/lp_sources.sum: $(GRADE_SRC)/applied $(LP_RTL_PATCH) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(LP_SRC)/applied: $(LP_BUILD)/stamps/lp_sources.sum
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/design.json $(LP_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $(LP_RTL_PATCH)
	touch $@
lp-sources: $(LP_SRC)/applied

# design file, for sign-off
$(LP_BUILD)/design.json: $(LP_SRC)/applied flow/eco_design.py
	$(PYTHON_EXE) flow/eco_design.py --design $(LP_SRC)/design.json --root $(LP_SRC) --out $@
lp-design: $(LP_BUILD)/design.json

# layout stages, each in the level's make
# Release 1.0's floorplan gives the pin positions, and every stage reads it.
lp-synth: $(LP_SRC)/applied $(BUILD_DIR)/floorplan.odb
	+$(lp_make) $(LP_BUILD)/synth/bsu_synth.v
$(LP_BUILD)/synth/bsu_synth.v: lp-synth ;
lp-floorplan: lp-synth
	+$(lp_make) $(LP_BUILD)/stitch.odb
lp-place: lp-floorplan
	+$(lp_make) $(LP_BUILD)/placed.odb
lp-route: lp-place
	+$(lp_make) $(LP_BUILD)/routed.odb
LP_OUTPUTS := $(LP_FINAL) $(LP_BUILD)/final/bsu_final.gds
$(LP_OUTPUTS) &: lp-place
	+$(lp_make) $(LP_OUTPUTS)
lp-final: $(LP_FINAL)
lp-gds: $(LP_BUILD)/final/bsu_final.gds
lp-equiv: lp-floorplan
	+$(lp_make) equiv

# lock, design and bench; then coverage and mutants of the changed RTL
lp-ci: $(LP_BUILD)/design.json
	signoff run signoff/bsu_lp.toml -D lp=$(LP_BUILD) --only lock,design,bench --out $(LP_BUILD)/ci
lp-function: $(LP_BUILD)/design.json
	signoff run signoff/bsu_lp.toml -D lp=$(LP_BUILD) --only lock,design,bench,coverage,mutants --out $(LP_BUILD)/function

# checks of the floorplan and of the netlist through global placement, and
# the starting utilization by the project's script on the stitched design
.PHONY: lp-check-floorplan lp-check-placed lp-early lp-flow-ci lp-utilization
lp-check-floorplan: lp-floorplan
	+$(lp_make) check-floorplan
# The placed-design check must fail on the two band densities alone, which
# release 1.1's function and the spares put over 65% on the frozen outline
# (signoff/pending). Any other miss, or a pass, fails the target.
LP_PLACED_MISSES := density band 01, density band 23
lp-check-placed: lp-place
	+if $(lp_make) check-placed > $(LP_BUILD)/check_placed.out 2>&1; then \
		echo "check-placed passed: take the band densities out of signoff/pending"; exit 1; fi; \
	failed="$$(sed -n 's/^Error: .*floorplan check failed: //p' $(LP_BUILD)/check_placed.log)"; \
	if [ "$$failed" != "$(LP_PLACED_MISSES)" ]; then tail -30 $(LP_BUILD)/check_placed.out; exit 1; fi; \
	grep -E "^density band|^chain|^flops in chains|^utilization" $(LP_BUILD)/check_placed.log
lp-early: lp-floorplan $(LP_BUILD)/design.json
	+$(lp_make) signoff-early
lp-flow-ci: lp-floorplan $(LP_BUILD)/design.json
	+$(lp_make) check-floorplan check-constraints equiv signoff-early
lp-utilization: lp-floorplan
	BUILD_DIR=$(LP_BUILD) $(call measure,flow/measure_utilization.tcl,$(LP_BUILD)/measure_utilization.log,utilization)

# the project's own figures on the final layout: hold cells, trees, spares,
# reset slacks, skew and insertion by branch, the GR WNS and RC correlations
.PHONY: lp-figures lp-branches lp-rc lp-margins lp-scan-check lp-x-check lp-picture
lp_measure = BUILD_DIR=$(LP_BUILD) SDC_NAME=bsu SKEW_BOUND=0.35 FLOW_SETTINGS=flow/settings_lp.tcl $(call measure,$(1),$(2),$(3))
LP_SIGNOFF := build/signoff/bsu-lp
LP_EXTRACTED_SPEF = $(firstword $(wildcard $(LP_SIGNOFF)/parasitics/typ_1p20V_25C.spef) $(LP_BUILD)/final/bsu_final.spef)
lp-figures: $(LP_FINAL)
	$(call lp_measure,flow/measure_clock.tcl,$(LP_BUILD)/measure_clock.log,clock tree\|^clock skew)
	$(call lp_measure,flow/measure_hold.tcl,$(LP_BUILD)/measure_hold.log,hold cells)
	$(call lp_measure,flow/measure_trees.tcl,$(LP_BUILD)/measure_trees.log,clock tree\|^reset tree)
	$(call lp_measure,flow/measure_spares.tcl,$(LP_BUILD)/measure_spares.log,spares)
	$(call lp_measure,flow/measure_resets.tcl,$(LP_BUILD)/measure_resets.log,reset slack)
	$(PYTHON_EXE) flow/measure_wns.py --global-route $(LP_BUILD)/reports/route_repaired.txt \
		$(if $(wildcard $(LP_SIGNOFF)/report.json),--signoff $(LP_SIGNOFF)/report.json,--extracted $(LP_BUILD)/reports/final.txt)
lp-branches: $(LP_FINAL)
	for stage in cts final; do \
		STAGE=$$stage $(call lp_measure,flow/measure_branches.tcl,$(LP_BUILD)/branches_$$stage.log,branch.*) || exit 1; done
lp-rc: $(LP_FINAL)
	$(PYTHON_EXE) flow/measure_rc.py --estimate $(LP_BUILD)/route_global_slow.spef \
		--extracted $(LP_EXTRACTED_SPEF) --def $(LP_BUILD)/final/bsu_final.def
lp-margins: $(LP_FINAL)
	+$(lp_make) margins

# scan shift through every chain of the final netlist, and the four-state
# check of the level's sources
lp-scan-check: $(LP_FINAL)
	SIMULATE="$(CHECK_SIMULATE)" tests/scan/run.sh $(LP_BUILD)/final/bsu_final.v $(LP_BUILD)/scan_chains.txt $(LP_BUILD)/dft/scan
lp-x-check: $(LP_SRC)/applied
	DESIGN_FILE=$(LP_SRC)/design.json SIMULATE="$(CHECK_SIMULATE)" tests/xcheck/run.sh rtl $(LP_SRC)/rtl $(LP_BUILD)/dft/xcheck

# layout picture
lp-picture: $(LP_BUILD)/final/bsu_final.def
	PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(LP_BUILD))/final/bsu_final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(LP_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(LP_BUILD)/picture.log; exit 1; }
	PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(LP_BUILD))/final/bsu_final_small PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(LP_BUILD)/picture_small.log 2>&1 \
		|| { tail -20 $(LP_BUILD)/picture_small.log; exit 1; }

# worst paths of the last sign-off run, for the run record
.PHONY: lp-paths
LP_TIMING := $(LP_SIGNOFF)/timing
lp-paths: $(LP_FINAL)
	{ echo "Paths of the power recovery level, written by make lp-paths from sign-off's reports in $(LP_TIMING)"; echo; \
		$(PYTHON_EXE) flow/paths_excerpt.py --title "worst setup path, slow corner, sign-off" \
			$(LP_TIMING)/*/slow_1p08V_125C/setup.rpt && \
		$(PYTHON_EXE) flow/paths_excerpt.py --title "worst hold path, every mode and corner, sign-off" \
			$(LP_TIMING)/*/*/hold.rpt; } > runs/lp_paths.txt.new
	test $$(grep -c '^== ' runs/lp_paths.txt.new) -eq 2
	mv runs/lp_paths.txt.new runs/lp_paths.txt

# hand-off views; the abstract must equal release 1.1's but for each pin's
# antenna figures, which the router writes from the wiring
.PHONY: lp-views lp-check-views lp-strict-antenna
LP_VIEW_FILES := $(call view_files,$(LP_BUILD))
$(LP_VIEW_FILES) &: $(LP_FINAL) $(LP_BUILD)/final/bsu_final.gds flow/views.tcl flow/lef_abstract.py flow/views.mk $(wildcard constraints/bsu_*.sdc)
	export SDC_NAME=bsu; $(call build_views,$(LP_BUILD),bsu)
lp-views: $(LP_VIEW_FILES)
lp-check-views: $(LP_VIEW_FILES) $(ECO_VIEW_FILES)
	export SDC_NAME=bsu; $(call check_views,$(LP_BUILD)/views,$(LP_BUILD)/views_run/check)
	# the first line names the folder that the abstract was written from
	diff <(tail -n +2 $(ECO_BUILD)/views/bsu.lef | grep -v ANTENNA) <(tail -n +2 $(LP_BUILD)/views/bsu.lef | grep -v ANTENNA)
	$(PYTHON_EXE) flow/check_pin_order.py --reference $(ECO_BUILD)/views/bsu.lef --lef $(LP_BUILD)/views/bsu.lef
	@echo "the level's abstract equals release 1.1's but for the antenna lines: \
		$$(grep -c ANTENNA $(ECO_BUILD)/views/bsu.lef) in release 1.1, $$(grep -c ANTENNA $(LP_BUILD)/views/bsu.lef) here, \
		$$(diff <(grep ANTENNA $(ECO_BUILD)/views/bsu.lef) <(grep ANTENNA $(LP_BUILD)/views/bsu.lef) | grep -c '^>') differing"

# the kit's antenna deck made stricter, as for the two-lane derivative
LP_ANTENNA := $(LP_BUILD)/antenna
lp-strict-antenna: $(BSU2_ANTENNA)/strict.drc $(LP_BUILD)/final/bsu_final.gds
	rm -rf $(LP_ANTENNA)
	mkdir -p $(LP_ANTENNA)
	klayout -b -r $(BSU2_ANTENNA)/strict.drc -rd input=$(abspath $(LP_BUILD))/final/bsu_final.gds -rd topcell=bsu \
		-rd report=$(abspath $(LP_ANTENNA))/strict.lyrdb > $(LP_ANTENNA)/strict.log 2>&1 || { tail -20 $(LP_ANTENNA)/strict.log; exit 1; }
	$(PYTHON_EXE) flow/antenna_report.py $(LP_ANTENNA)/strict.lyrdb

# power by group of a layout of the level
# The final layout's table reads sign-off's power report. Sign-off's power
# group stops at extraction on a placed layout, once it has simulated the
# workload on the placed netlist, so the placed table reads the estimate of
# flow/power_estimate.tcl with that activity and placement parasitics, and
# holds no clock tree. Any other stop of the group fails the target.
LP_POWER_PLACED := $(LP_BUILD)/power_placed
LP_POWER_FINAL := $(LP_BUILD)/power_final
.PHONY: lp-power-placed lp-power-final
lp-power-placed: $(LP_BUILD)/design.json $(LP_BUILD)/placed.def
	rm -rf $(LP_POWER_PLACED)
	mkdir -p $(LP_POWER_PLACED)
	if signoff run signoff/bsu_lp.toml -D lp=$(LP_BUILD) -D layout=placed --only power \
		--out $(LP_POWER_PLACED)/signoff > $(LP_POWER_PLACED)/signoff.log 2>&1; then \
		echo "sign-off's power group passed a placed layout"; exit 1; fi
	grep -q "extraction found no routed net" $(LP_POWER_PLACED)/signoff.log || { tail -5 $(LP_POWER_PLACED)/signoff.log; exit 1; }
	BUILD_DIR=$(LP_BUILD) POWER_DEF=$(LP_BUILD)/placed.def POWER_ACTIVITY=$(LP_POWER_PLACED)/signoff/activity/activity.tcl \
		POWER_REPORT=$(LP_POWER_PLACED)/instances.tsv openroad -exit -no_init -no_splash \
		-log $(LP_POWER_PLACED)/estimate.log flow/power_estimate.tcl > /dev/null 2>&1 || { tail -5 $(LP_POWER_PLACED)/estimate.log; exit 1; }
	$(PYTHON_EXE) flow/power_groups.py --power $(LP_POWER_PLACED)/instances.tsv --netlist $(LP_BUILD)/placed.v \
		--label "bsu-lp placed" --generated-by "make lp-power-placed" --out runs/power_lp_placed.txt
# power with frames stopped, the project's own figure: the bench's bus run
# (every register written and read back, no frame) on the final layout
LP_POWER_IDLE := $(LP_BUILD)/power_idle
.PHONY: lp-power-idle
lp-power-idle: $(LP_BUILD)/design.json $(LP_FINAL)
	rm -rf $(LP_POWER_IDLE)
	mkdir -p $(LP_POWER_IDLE)
	signoff run signoff/bsu_lp.toml -D lp=$(LP_BUILD) -D workload=test=ahb,seed=1,data=data --only power \
		--out $(LP_POWER_IDLE)/signoff > $(LP_POWER_IDLE)/signoff.log 2>&1 || { tail -5 $(LP_POWER_IDLE)/signoff.log; exit 1; }
	$(PYTHON_EXE) flow/power_groups.py --power $(LP_POWER_IDLE)/signoff/power/instances.tsv \
		--netlist $(LP_BUILD)/final/bsu_final.v --label "bsu-lp final, frames stopped" \
		--generated-by "make lp-power-idle" --out runs/power_lp_idle.txt
lp-power-final: $(LP_BUILD)/design.json $(LP_FINAL)
	rm -rf $(LP_POWER_FINAL)
	mkdir -p $(LP_POWER_FINAL)
	signoff run signoff/bsu_lp.toml -D lp=$(LP_BUILD) --only power --out $(LP_POWER_FINAL)/signoff \
		> $(LP_POWER_FINAL)/signoff.log 2>&1 || { tail -5 $(LP_POWER_FINAL)/signoff.log; exit 1; }
	$(PYTHON_EXE) flow/power_groups.py --power $(LP_POWER_FINAL)/signoff/power/instances.tsv \
		--netlist $(LP_BUILD)/final/bsu_final.v --label "bsu-lp final" --generated-by "make lp-power-final" \
		--out runs/power_lp_final.txt

endif
