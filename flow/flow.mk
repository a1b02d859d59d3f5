BUILD_DIR := build/bsu
FLOW_THREADS ?= 8
export BUILD_DIR FLOW_THREADS

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT must name the folder of the installed kits)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow folder whose platform views sign-off reads)
endif

# views as sign-off reads them, platform copies first
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_NAMES := $(MACROS)
export MACRO_NAMES
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2) $(KIT)/libs.ref/sg13g2_sram/$(1)/$(2)))
SLOW_LIBS := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib) \
	$(foreach macro,$(MACROS),$(call view,lib,$(macro)_slow_1p08V_125C.lib))
KIT_FILES := $(call view,lef,sg13g2_tech.lef) $(call view,lef,sg13g2_stdcell.lef) $(SLOW_LIBS) \
	$(foreach macro,$(MACROS),$(call view,lef,$(macro).lef)) \
	$(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	$(KIT)/libs.tech/librelane/sg13g2_stdcell/tracks.info \
	$(KIT)/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells
# sources and constraints; a speed grade names its own
RTL_DIR ?= rtl
SDC_NAME ?= bsu
export SDC_NAME
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/$(SDC_NAME)_*.sdc))
SETUP := $(BUILD_DIR)/setup/cells.tcl $(BUILD_DIR)/setup/rc.tcl $(BUILD_DIR)/setup/tracks.tcl

# content stamps
# A stage runs again when the checksum of its inputs changes, whatever
# their dates. The stamp is rewritten only when its content differs, from
# a file of the make's own, so that makes side by side may check it.
stamp = $(BUILD_DIR)/stamps/$(1).sum
$(BUILD_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
FORCE:

include tools/tools.mk

.PHONY: synth floorplan place flow-ci check-floorplan check-placed check-constraints equiv signoff-early picture test-flow-checks test-level-constraints FORCE

synth: $(BUILD_DIR)/synth/bsu_synth.v
floorplan: $(BUILD_DIR)/grid.odb
place: $(BUILD_DIR)/placed.odb check-placed
flow-ci: check-floorplan check-constraints test-flow-checks equiv signoff-early

STAGE_INPUTS := flow/kit.tcl $(TOOL_VERSIONS) $(GRADE_INPUTS)
$(call stamp,setup): flow/setup.tcl $(STAGE_INPUTS) $(KIT_FILES)
$(call stamp,synth): $(SYNTHESIS_SCRIPT) $(STAGE_INPUTS) $(SETUP) $(RTL) $(CONSTRAINTS)
$(call stamp,floorplan): flow/floorplan.tcl $(STAGE_INPUTS) $(SETUP) $(BUILD_DIR)/synth/bsu_synth.v
$(call stamp,scan): flow/scan_swap.tcl $(STAGE_INPUTS) $(BUILD_DIR)/floorplan.odb
$(call stamp,grid): flow/grid.tcl $(STAGE_INPUTS) $(BUILD_DIR)/scan.odb
$(call stamp,global_place): flow/global_place.tcl $(STAGE_INPUTS) $(SETUP) $(CONSTRAINTS) $(BUILD_DIR)/grid.odb
$(call stamp,stitch): flow/stitch.tcl $(STAGE_INPUTS) $(SETUP) $(BUILD_DIR)/global_place.odb
$(call stamp,place): flow/place.tcl flow/margins.tcl flow/reset_tree.tcl $(STAGE_INPUTS) $(SETUP) $(CONSTRAINTS) $(BUILD_DIR)/stitch.odb
$(call stamp,equiv): $(TOOL_VERSIONS) $(BUILD_DIR)/stitch_no_scan_out.v $(BUILD_DIR)/synth/bsu_synth.v

# technology set-up from the kit
$(SETUP) &: $(call stamp,setup)
	@mkdir -p $(BUILD_DIR)/setup
	$(call layout,flow/setup.tcl,$(BUILD_DIR)/setup.log)

# synthesis
# The sources are copied first, so that the equivalence proof reads the
# RTL that was synthesized even while rtl/ is being edited.
SYNTH_RTL = $(addprefix $(BUILD_DIR)/synth/rtl/,$(notdir $(RTL)))
$(BUILD_DIR)/synth/bsu_synth.v: $(call stamp,synth)
	rm -rf $(BUILD_DIR)/synth
	mkdir -p $(BUILD_DIR)/synth/rtl
	cp $(RTL) $(BUILD_DIR)/synth/rtl/
	$(call synthesize,$(BUILD_DIR)/synth,$(SYNTH_RTL))

# layout stages
$(BUILD_DIR)/floorplan.odb: $(call stamp,floorplan)
	$(call layout,flow/floorplan.tcl,$(BUILD_DIR)/floorplan.log)
$(BUILD_DIR)/scan.odb: $(call stamp,scan)
	$(call layout,flow/scan_swap.tcl,$(BUILD_DIR)/scan.log)
$(BUILD_DIR)/grid.odb: $(call stamp,grid)
	$(call layout,flow/grid.tcl,$(BUILD_DIR)/grid.log)
$(BUILD_DIR)/global_place.odb: $(call stamp,global_place)
	$(call layout,flow/global_place.tcl,$(BUILD_DIR)/global_place.log)
$(BUILD_DIR)/stitch.odb $(BUILD_DIR)/stitch.def $(BUILD_DIR)/stitch_no_scan_out.v &: $(call stamp,stitch)
	$(call layout,flow/stitch.tcl,$(BUILD_DIR)/stitch.log)
$(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.def &: $(call stamp,place)
	$(call layout,flow/place.tcl,$(BUILD_DIR)/place.log)

# checks of the trial flow
check-floorplan: $(BUILD_DIR)/stitch.odb
	CHECK_DB=$(BUILD_DIR)/stitch.odb $(call layout,flow/check_floorplan.tcl,$(BUILD_DIR)/check_floorplan.log)
check-placed: $(BUILD_DIR)/placed.odb
	CHECK_DB=$(BUILD_DIR)/placed.odb CHECK_REPAIRED=1 $(call layout,flow/check_floorplan.tcl,$(BUILD_DIR)/check_placed.log)
check-constraints: $(BUILD_DIR)/stitch.odb
	CHECK_DB=$(BUILD_DIR)/stitch.odb CHECK_MODE=func $(call layout,flow/check_constraints.tcl,$(BUILD_DIR)/check_constraints_func.log)
	CHECK_DB=$(BUILD_DIR)/stitch.odb CHECK_MODE=shift $(call layout,flow/check_constraints.tcl,$(BUILD_DIR)/check_constraints_shift.log)
equiv: $(BUILD_DIR)/equiv/passed
SIGNOFF_CONFIG ?= signoff/bsu.toml
signoff-early: $(BUILD_DIR)/stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/stitch.def

# layout and density pictures
picture: $(BUILD_DIR)/placed.def
	PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE_PREFIX=$(realpath $(BUILD_DIR))/placed QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/picture.log; exit 1; }

# the checks must reject a broken floorplan, a stale name and open ports
test-flow-checks: $(BUILD_DIR)/stitch.odb
	mkdir -p $(BUILD_DIR)/tests
	CHECK_DB=$(BUILD_DIR)/stitch.odb $(call layout,tests/cases/bad_floorplan.tcl,$(BUILD_DIR)/tests/bad_floorplan.log)
	if CHECK_DB=$(BUILD_DIR)/bad_floorplan.odb $(LAYOUT) -log $(BUILD_DIR)/tests/floorplan.log \
		flow/check_floorplan.tcl > /dev/null 2>&1; then echo "the floorplan check passed a broken floorplan"; exit 1; fi
	for item in "macro L1 pos orientation" "cells in keep-out" "pins on their sides"; do \
		grep -q "^$$item .*FAIL$$" $(BUILD_DIR)/tests/floorplan.log || { echo "the floorplan check missed: $$item"; exit 1; }; done
	if CHECK_DB=$(BUILD_DIR)/stitch.odb CHECK_MODE=func CHECK_SDC=tests/cases/bad_constraints.sdc \
		$(LAYOUT) -log $(BUILD_DIR)/tests/constraints.log flow/check_constraints.tcl > /dev/null 2>&1; \
		then echo "the constraint check passed a stale port name"; exit 1; fi
	grep -q "get_ports wt_strobe" $(BUILD_DIR)/tests/constraints.log || { echo "the constraint check missed wt_strobe"; exit 1; }
	if CHECK_DB=$(BUILD_DIR)/stitch.odb CHECK_MODE=func CHECK_SDC=tests/cases/unconstrained.sdc \
		$(LAYOUT) -log $(BUILD_DIR)/tests/unconstrained.log flow/check_constraints.tcl > /dev/null 2>&1; \
		then echo "the constraint check passed unconstrained ports"; exit 1; fi
	grep -q "timing set-up is not clean" $(BUILD_DIR)/tests/unconstrained.log || { echo "the constraint check missed the open ports"; exit 1; }
	@echo "flow checks reject the broken inputs"

# the constraint check must read the level's own SDC: a copy of the
# constraints in which only this level's functional SDC names a stale port
LEVEL_CHECK := $(BUILD_DIR)/tests/level_constraints
test-level-constraints: $(BUILD_DIR)/stitch.odb
	rm -rf $(LEVEL_CHECK)
	mkdir -p $(LEVEL_CHECK)/constraints
	cp constraints/*.sdc $(LEVEL_CHECK)/constraints/
	mkdir -p $(LEVEL_CHECK)/build
	ln -s $(CURDIR)/flow $(LEVEL_CHECK)/flow
	ln -s $(abspath $(BUILD_DIR))/setup $(LEVEL_CHECK)/build/setup
	echo 'set_output_delay {*}$$core -max 2.7 [get_ports {wt_valid wt_strobe}]' >> $(LEVEL_CHECK)/constraints/$(SDC_NAME)_func.sdc
	if cd $(LEVEL_CHECK) && BUILD_DIR=build CHECK_DB=$(abspath $(BUILD_DIR))/stitch.odb CHECK_MODE=func \
		$(LAYOUT) -log check.log flow/check_constraints.tcl > /dev/null 2>&1; \
		then echo "the constraint check passed $(SDC_NAME)_func.sdc with a stale port name"; exit 1; fi
	grep -q "get_ports wt_strobe ($(SDC_NAME)_func.sdc)" $(LEVEL_CHECK)/check.log \
		|| { tail -5 $(LEVEL_CHECK)/check.log; echo "the constraint check did not read $(SDC_NAME)_func.sdc"; exit 1; }
	@echo "the constraint check reads $(SDC_NAME)_func.sdc and rejects its stale port name"
