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
	@echo "check-views       every view read back: LEF and Liberty timed, GDS, pins against the netlist"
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
	$(MAKE) gds power-sources picture-final views defaults
	signoff run signoff/bsu.toml
	$(MAKE) -k figures compare-paths check-views scan-check x-check

include flow/views.mk
include flow/eco.mk
