SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/backend.mk
include flow/defaults.mk
include tests/checks.mk

SIGNOFF_OUT := build/signoff

.PHONY: help model-test unit-tests bench function-signoff ci signoff

help:
	@echo "model-test        reference model and filter checks"
	@echo "unit-tests        unit benches of the engine, datapath and control side"
	@echo "bench             the top-level testbench, every run, in both simulators"
	@echo "function-signoff  sign-off of design, bench and mutants"
	@echo "synth floorplan place    the flow to the placed design"
	@echo "scan-check        shift through every chain of the placed netlist"
	@echo "x-check           control outputs known after reset, four-state, from an unknown start"
	@echo "ci                what continuous integration runs"
	@echo "signoff           every stage to GDS and the whole sign-off run"
	@echo "views             hand-off views: LEF, Liberty by corner, netlist, SPEF, SDC, GDS"
	@echo "defaults          cell lists, layer RC, tracks and stage margins for the blocks that follow"

# model and unit benches
model-test:
	python3 model/test_filter.py

unit-tests:
	tests/engine/run.sh
	tests/datapath/run.sh
	tests/control/run.sh

bench:
	SIMULATE="$(BENCH_SIMULATE)" tb/run_bench.sh

# sign-off groups that need only the sources
function-signoff:
	signoff run signoff/bsu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci:
	.ci/checks.sh

# every stage to GDS, the whole sign-off run, then the project's own checks of the layout
signoff:
	$(MAKE) gds power-sources picture-final views
	signoff run signoff/bsu.toml
	$(MAKE) -k figures scan-check x-check

# hand-off views: abstract, one Liberty view a corner, netlist, parasitics, constraints, GDS
VIEW_CORNERS := slow typ fast
VIEWS_DIR := $(BUILD_DIR)/views

.PHONY: views
views: $(FINAL) $(BUILD_DIR)/final/bsu_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(call backend_layout,flow/views.tcl,$(VIEWS_DIR)/views_$$corner.log) || exit 1; done
	cp $(BUILD_DIR)/final/bsu_final.v $(VIEWS_DIR)/bsu.v
	cp $(BUILD_DIR)/final/bsu_final.gds $(VIEWS_DIR)/bsu.gds
	cp $(BUILD_DIR)/final/bsu_final_slow.spef $(VIEWS_DIR)/bsu_slow.spef
	cp $(BUILD_DIR)/final/bsu_final.spef $(VIEWS_DIR)/bsu_typ.spef
	cp $(BUILD_DIR)/final/bsu_final_fast.spef $(VIEWS_DIR)/bsu_fast.spef
	cp constraints/*.sdc $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)
