# hand-off views: abstract, Liberty by corner, netlists, parasitics, constraints, GDS

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_SCRATCH := $(BUILD_DIR)/views_run
VIEW_SOURCES := $(FINAL) $(BUILD_DIR)/final/bsu_final.gds
VIEW_SPEF := slow:bsu_final_slow.spef typ:bsu_final.spef fast:bsu_final_fast.spef
view_files = $(addprefix $(1)/views/,bsu.lef bsu.gds bsu.v bsu_pg.v bsu_common.sdc \
	$(foreach corner,$(VIEW_CORNERS),bsu_$(corner).lib bsu_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),bsu_$(mode).sdc bsu_$(mode)_resolved.sdc))
VIEW_FILES := $(call view_files,$(BUILD_DIR))
TECH_LEF := $(call view,lef,sg13g2_tech.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef,$(macro).lef))
COVERED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
CHIP_LAYERS := TopVia2 TopMetal2
# the cells beside the keep-out reach 0.24 um into it from the west and
# 0.22 um from the south, so those strips stay with the block
KEEPOUT_HALO := 0.24 0.22

.PHONY: views check-views test-check-views

views: $(VIEW_FILES)

# Each timing view is written in a session of its own, so that no corner
# takes another's arcs.
# $(call build_views,BUILD,SDC) writes BUILD/views from the layout in BUILD/final,
# with the constraints constraints/SDC_*.sdc under the view names bsu_*.sdc.
build_views = rm -rf $(1)/views $(1)/views_run && \
	mkdir -p $(1)/views $(1)/views_run && \
	for corner in $(VIEW_CORNERS); do \
		BUILD_DIR=$(1) VIEWS_DIR=$(1)/views VIEWS_SCRATCH=$(1)/views_run VIEW_CORNER=$$corner \
		$(call backend_layout,flow/views.tcl,$(1)/views_run/views_$$corner.log) || exit 1; done && \
	for mode in $(VIEW_MODES); do \
		BUILD_DIR=$(1) VIEWS_DIR=$(1)/views VIEWS_SCRATCH=$(1)/views_run VIEW_MODE=$$mode \
		$(call backend_layout,flow/views.tcl,$(1)/views_run/views_$$mode.log) || exit 1; done && \
	$(PYTHON_EXE) flow/lef_abstract.py --lef $(1)/views_run/bsu_written.lef --tech $(TECH_LEF) \
		--keepout $$(cat $(1)/views_run/keepout.txt) --halo $(KEEPOUT_HALO) --cover $(COVERED_LAYERS) --chip $(CHIP_LAYERS) \
		--out $(1)/views/bsu.lef && \
	cp $(1)/final/bsu_final.v $(1)/views/bsu.v && \
	cp $(1)/final/bsu_final_pg.v $(1)/views/bsu_pg.v && \
	cp $(1)/final/bsu_final.gds $(1)/views/bsu.gds && \
	$(foreach pair,$(VIEW_SPEF),cp $(1)/final/$(word 2,$(subst :, ,$(pair))) $(1)/views/bsu_$(word 1,$(subst :, ,$(pair))).spef &&) \
	$(foreach name,common $(VIEW_MODES),sed 's#constraints/$(2)_#constraints/bsu_#' constraints/$(2)_$(name).sdc \
		> $(1)/views/bsu_$(name).sdc &&) \
	ls -l $(1)/views

$(VIEW_FILES) &: $(VIEW_SOURCES) flow/views.tcl flow/lef_abstract.py flow/views.mk $(CONSTRAINTS)
	$(call build_views,$(BUILD_DIR),bsu)

# read-back of a views folder
# $(call check_views,VIEWS,SCRATCH) reads every view back and fails on the
# first step that finds a miss. A warning of the layout tool in a read-back
# session counts as a miss. A block on macros of its own gives their LEFs
# as a third argument, and further options of flow/check_views.py as a
# fourth; the timing sessions then need MACRO_NAMES set to match. A fifth
# argument is a pattern of warnings that the block is known to raise.
check_session = $(call backend_layout,flow/check_views.tcl,$(1)) || exit 1; \
	if grep WARNING $(1) $(if $(2),| grep -v -E '$(2)') | grep -q .; then grep WARNING $(1); echo "warnings in $(1)"; exit 1; fi; \
	$(if $(2),grep WARNING $(1) | sed 's/^/known: /';) grep '^check views:' $(1)
check_view_files = $(PYTHON_EXE) flow/check_views.py files --views $(1) --floorplan flow/floorplan.tcl --tech $(TECH_LEF) \
	--macro-lefs $(or $(3),$(MACRO_LEFS)) --map $(KIT)/libs.tech/klayout/tech/sg13g2.map \
	--cover $(COVERED_LAYERS) --chip $(CHIP_LAYERS) --halo $(KEEPOUT_HALO) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	--wrapper $(2)/views_top.v $(4)
check_views = mkdir -p $(2) && \
	$(call check_view_files,$(1),$(2),$(3),$(4)) && \
	for corner in $(VIEW_CORNERS); do \
		CHECK_VIEWS_DIR=$(1) CHECK_SCRATCH=$(2) CHECK_CORNER=$$corner \
		$(call check_session,$(2)/check_$$corner.log,$(5)); \
		for mode in $(VIEW_MODES); do \
			CHECK_VIEWS_DIR=$(1) CHECK_SCRATCH=$(2) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
			$(call check_session,$(2)/check_$${corner}_$$mode.log,$(5)); done; done && \
	$(PYTHON_EXE) flow/check_views.py corners $(foreach corner,$(VIEW_CORNERS),$(2)/check_$(corner).txt)

check-views: $(VIEW_FILES)
	$(call check_views,$(VIEWS_DIR),$(VIEWS_SCRATCH)/check)

# $(call test_blocked_corner,BUILD,SCRATCH,MACRO_LEFS,OPTIONS) hands the file
# check the block's abstract with the chip's corner blocked on Metal3
test_blocked_corner = mkdir -p $(2)/blocked && \
	for file in $(1)/views/*; do ln -sf $$(realpath $$file) $(2)/blocked/; done && \
	rm $(2)/blocked/bsu.lef && \
	awk -v box="$$(cat $(1)/views_run/keepout.txt)" '{ print } /^  OBS$$/ { print "    LAYER Metal3 ;"; print "      RECT " box " ;" }' \
		$(1)/views/bsu.lef > $(2)/blocked/bsu.lef && \
	if $(call check_view_files,$(2)/blocked,$(2)/blocked_check,$(3),$(4)) > $(2)/blocked.log 2>&1; \
		then echo "the read-back passed an abstract that blocks the chip's corner"; exit 1; fi && \
	grep "^MISS bsu.lef: obstruction on Metal3 in the chip's corner" $(2)/blocked.log \
		|| { tail -20 $(2)/blocked.log; echo "the read-back missed the blocked corner"; exit 1; }

# the read-back must reject an abstract that lost a pin or blocks the chip's corner
BROKEN_VIEWS := $(VIEWS_SCRATCH)/broken
test-check-views: $(VIEW_FILES)
	rm -rf $(BROKEN_VIEWS)
	mkdir -p $(BROKEN_VIEWS)/views
	for file in $(VIEW_FILES); do ln -s $$(realpath $$file) $(BROKEN_VIEWS)/views/; done
	rm $(BROKEN_VIEWS)/views/bsu.lef
	sed -f tests/cases/bad_views.sed $(VIEWS_DIR)/bsu.lef > $(BROKEN_VIEWS)/views/bsu.lef
	if cmp -s $(VIEWS_DIR)/bsu.lef $(BROKEN_VIEWS)/views/bsu.lef; then echo "the pin to remove was not found"; exit 1; fi
	if ( $(call check_views,$(BROKEN_VIEWS)/views,$(BROKEN_VIEWS)/check) ) > $(BROKEN_VIEWS)/check.log 2>&1; \
		then echo "the read-back passed an abstract without wt_last"; exit 1; fi
	grep -q "^MISS bsu_pg.v: port wt_last of the netlist is missing from the LEF$$" $(BROKEN_VIEWS)/check.log \
		|| { tail -20 $(BROKEN_VIEWS)/check.log; echo "the read-back missed the lost pin"; exit 1; }
	$(call test_blocked_corner,$(BUILD_DIR),$(BROKEN_VIEWS))
	@echo "the read-back rejects the abstract without wt_last and the one that blocks the chip's corner"
