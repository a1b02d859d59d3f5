# release 1.3: metal-only ECO of the 150 MHz grade (bsu150-regen)
# The grade's base layers are fixed. The regeneration ceiling moves to 2,999
# cycles, built from spare cells and new metal on the grade's final layout.
REGEN_BUILD := build/bsu150_regen
REGEN_SRC := $(REGEN_BUILD)/src
REGEN_RTL_PATCH := eco/regen.patch
REGEN_BENCH_PATCH := eco/tb_regen.patch

REGEN_THREADS ?= 8
regen_make = $(MAKE) --no-print-directory BUILD_DIR=$(REGEN_BUILD) RTL_DIR=$(REGEN_SRC)/rtl SDC_NAME=bsu150 \
	GRADE_INPUTS="$(GRADE_FILES)" FLOW_THREADS=$(REGEN_THREADS) BACKEND_THREADS=$(REGEN_THREADS) \
	ROUTED_DB=$(REGEN_BUILD)/regen.odb
REGEN_START := $(GRADE_BUILD)/final/bsu_final.odb
REGEN_FINAL := $(addprefix $(REGEN_BUILD)/final/bsu_final,.odb .def .v _pg.v .spef _slow.spef _fast.spef)

# the ECO stage, in the ECO's own make
ifeq ($(BUILD_DIR),$(REGEN_BUILD))
$(call stamp,regen_eco): flow/regen_eco.tcl $(BACKEND_INPUTS) $(REGEN_START)
$(REGEN_BUILD)/regen.odb $(REGEN_BUILD)/regen_global.odb $(REGEN_BUILD)/regen_global_slow.spef &: $(call stamp,regen_eco)
	REGEN_START_DB=$(REGEN_START) $(call backend_layout,flow/regen_eco.tcl,$(REGEN_BUILD)/regen.log)
endif

# The synthesis of the new RTL runs in a make of its own, like the grade's.
ifeq ($(filter $(BUILD_DIR),$(GRADE_BUILD) $(REGEN_BUILD)),)

.PHONY: regen-sources regen-synth regen-eco regen-final regen-gds regen-design regen-figures regen-picture \
	regen-check-views regen-masks test-regen-eco regen-ci regen-scan-check regen-x-check regen-paths

# the grade's sources with the new ceiling and the bench that checks it
$(call stamp,regen_sources): $(GRADE_SRC)/applied $(REGEN_RTL_PATCH) $(REGEN_BENCH_PATCH)
$(REGEN_SRC)/applied: $(call stamp,regen_sources)
	rm -rf $(REGEN_SRC)
	mkdir -p $(REGEN_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/design.json $(REGEN_SRC)/
	for patch in $(REGEN_RTL_PATCH) $(REGEN_BENCH_PATCH); do \
		patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(REGEN_SRC) < $$patch || exit 1; done
	touch $@
regen-sources: $(REGEN_SRC)/applied

# the new RTL synthesized by the grade's script, the reference of equivalence
regen-synth: $(REGEN_SRC)/applied
	+$(regen_make) $(REGEN_BUILD)/synth/bsu_synth.v

# the ECO on the grade's final layout, then the final views and GDS
regen-eco: $(GRADE_FINAL)
	+$(regen_make) $(REGEN_BUILD)/regen.odb
$(REGEN_FINAL) $(REGEN_BUILD)/final/bsu_final.gds &: regen-eco
	+$(regen_make) $(REGEN_FINAL) $(REGEN_BUILD)/final/bsu_final.gds
regen-final: $(REGEN_FINAL)
regen-gds: $(REGEN_BUILD)/final/bsu_final.gds

# design file of the ECO, for sign-off: the new RTL and bench at the grade's clock
$(REGEN_BUILD)/design.json: $(REGEN_SRC)/applied flow/eco_design.py
	$(PYTHON_EXE) flow/eco_design.py --design $(REGEN_SRC)/design.json --root $(REGEN_SRC) --out $@ \
		--clock clk=6.667 --sdc constraints/bsu150_func.sdc
regen-design: $(REGEN_BUILD)/design.json

# the project's own figures on the ECO layout: clock tree, global-route WNS
# and net capacitance against sign-off's extraction
REGEN_SIGNOFF := build/signoff/bsu150-regen
REGEN_EXTRACTED_SPEF = $(firstword $(wildcard $(REGEN_SIGNOFF)/parasitics/typ_1p20V_25C.spef) $(REGEN_BUILD)/final/bsu_final.spef)
regen_measure = BUILD_DIR=$(REGEN_BUILD) SDC_NAME=bsu150 SKEW_BOUND=$(GRADE_SKEW_BOUND) $(call measure,$(1),$(2),$(3))
regen-figures: $(REGEN_FINAL)
	$(call regen_measure,flow/measure_clock.tcl,$(REGEN_BUILD)/measure_clock.log,clock tree\|^clock skew)
	$(PYTHON_EXE) flow/measure_wns.py --global-route $(REGEN_BUILD)/reports/route_repaired.txt \
		$(if $(wildcard $(REGEN_SIGNOFF)/report.json),--signoff $(REGEN_SIGNOFF)/report.json,--extracted $(REGEN_BUILD)/reports/final.txt)
	$(PYTHON_EXE) flow/measure_rc.py --estimate $(REGEN_BUILD)/regen_global_slow.spef \
		--extracted $(REGEN_EXTRACTED_SPEF) --def $(REGEN_BUILD)/final/bsu_final.def

# worst paths into the stored period's changed bits, before and after, on
# sign-off's extraction at each corner
SIGNOFF_CORNER_SPEF := slow_1p08V_125C.spef fast_1p32V_m40C.spef
regen_paths = BUILD_DIR=$(REGEN_BUILD) SDC_NAME=bsu150 PATHS_DB=$(1)/final/bsu_final.odb \
	PATHS_SLOW_SPEF=$(2)/parasitics/$(word 1,$(SIGNOFF_CORNER_SPEF)) PATHS_FAST_SPEF=$(2)/parasitics/$(word 2,$(SIGNOFF_CORNER_SPEF)) \
	PATHS_OUT=$(REGEN_BUILD)/reports/$(3).txt PATHS_NETS=$(REGEN_BUILD)/reports/rerouted_nets.txt \
	$(call measure,flow/regen_paths.tcl,$(REGEN_BUILD)/$(3).log,regen paths)
regen-paths: $(REGEN_FINAL) $(GRADE_FINAL)
	awk '/^nets rerouted/ { listed = 1; next } /^spares left/ { listed = 0 } listed { print $$1 }' \
		$(REGEN_BUILD)/reports/regen_changes.txt | sed 's/\\//g' > $(REGEN_BUILD)/reports/rerouted_nets.txt
	$(call regen_paths,$(GRADE_BUILD),build/signoff/bsu150,paths_release_1_2)
	$(call regen_paths,$(REGEN_BUILD),$(REGEN_SIGNOFF),paths_release_1_3)

# layers that differ from release 1.2's GDS, with their shape counts
regen-masks: $(REGEN_BUILD)/final/bsu_final.gds $(GRADE_BUILD)/final/bsu_final.gds
	$(PYTHON_EXE) flow/mask_diff.py --before $(GRADE_BUILD)/final/bsu_final.gds --after $(REGEN_BUILD)/final/bsu_final.gds \
		--out $(REGEN_BUILD)/reports/masks.txt

# layout picture, with the used spares and the stored period marked in the
# changed area
REGEN_AREA := 720 930 960 1130
regen-picture: $(REGEN_BUILD)/final/bsu_final.def
	PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(REGEN_BUILD))/final/bsu_final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(REGEN_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(REGEN_BUILD)/picture.log; exit 1; }
	PICTURE_DEF=$< PICTURE_PREFIX=$(realpath $(REGEN_BUILD))/final/changed_area PICTURE_AREA="$(REGEN_AREA)" \
		PICTURE_HIGHLIGHT="$$(awk '/^spares used/ { used = 1; next } /^nets rerouted/ { used = 0 } used { print $$3 }' \
		$(REGEN_BUILD)/reports/regen_changes.txt) u_regs.regen_period*" PICTURE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(REGEN_BUILD)/picture_changed.log 2>&1 \
		|| { tail -20 $(REGEN_BUILD)/picture_changed.log; exit 1; }

# hand-off views of the ECO; the abstract must equal release 1.2's
REGEN_VIEW_FILES := $(call view_files,$(REGEN_BUILD))
$(REGEN_VIEW_FILES) &: $(REGEN_FINAL) $(REGEN_BUILD)/final/bsu_final.gds flow/views.tcl flow/lef_abstract.py flow/views.mk \
		$(wildcard constraints/bsu150_*.sdc)
	export SDC_NAME=bsu150; $(call build_views,$(REGEN_BUILD),bsu150)
views: $(REGEN_VIEW_FILES)
check-views: regen-check-views
regen-check-views: $(REGEN_VIEW_FILES) $(GRADE_VIEW_FILES)
	export SDC_NAME=bsu150; $(call check_views,$(REGEN_BUILD)/views,$(REGEN_BUILD)/views_run/check)
	# the first line names the folder that the abstract was written from
	cmp <(tail -n +2 $(GRADE_BUILD)/views/bsu.lef) <(tail -n +2 $(REGEN_BUILD)/views/bsu.lef)
	@echo "the ECO's abstract equals release 1.2's: pins, obstructions and antenna figures"

# the stage must stop on an input net wired above Metal4, whose masks it keeps
test-regen-eco: $(GRADE_FINAL)
	rm -rf $(REGEN_BUILD)/tests
	mkdir -p $(REGEN_BUILD)/tests/setup
	cp $(REGEN_BUILD)/setup/*.tcl $(REGEN_BUILD)/tests/setup/
	BUILD_DIR=$(REGEN_BUILD) CASE_DB=$(REGEN_START) CASE_OUT=$(REGEN_BUILD)/tests \
		$(call backend_layout,tests/cases/upper_wire.tcl,$(REGEN_BUILD)/tests/upper_wire.log)
	if BUILD_DIR=$(REGEN_BUILD)/tests REGEN_START_DB=$(REGEN_BUILD)/tests/upper_wire.odb SDC_NAME=bsu150 \
		$(call backend_run,flow/regen_eco.tcl,$(REGEN_BUILD)/tests/regen.log); \
		then echo "the ECO stage rerouted a net wired on Metal5"; exit 1; fi
	grep -q "has wires above Metal4 and would change those masks" $(REGEN_BUILD)/tests/regen.log
	@echo "the ECO stage stops on an input net wired above Metal4"

# scan shift through every chain of the ECO netlist, whose chains are the
# grade's, and the four-state check of the new RTL
regen-scan-check: $(REGEN_FINAL)
	SIMULATE="$(CHECK_SIMULATE)" tests/scan/run.sh $(REGEN_BUILD)/final/bsu_final.v $(GRADE_BUILD)/scan_chains.txt $(REGEN_BUILD)/dft/scan
regen-x-check: $(REGEN_SRC)/applied
	SIMULATE="$(CHECK_SIMULATE)" tests/xcheck/run.sh rtl $(REGEN_SRC)/rtl $(REGEN_BUILD)/dft/xcheck

# continuous integration of the ECO: lock, design and bench
regen-ci: $(REGEN_BUILD)/design.json
	signoff run signoff/bsu150_regen.toml --only lock,design,bench --out build/ci/regen

endif
