SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/backend.mk
include flow/defaults.mk
include tests/checks.mk
include tests/band_load/band_load.mk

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
	@echo "signoff           every stage to GDS and the whole sign-off run, release 1.0 and the 1.1 ECO"
	@echo "views             hand-off views: LEF, Liberty by corner, netlist, SPEF, SDC, GDS"
	@echo "check-views       every view read back: LEF and Liberty timed, GDS, pins against the netlist"
	@echo "defaults          cell lists, layer RC, tracks and stage margins for the blocks that follow"

# model and unit benches
model-test:
	python3 model/test_filter.py
	python3 model/test_lanes.py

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

# every stage to GDS, the whole sign-off run, then the project's own checks of the layout;
# then the same for the release 1.1 ECO on that layout
signoff:
	$(MAKE) gds power-sources picture-final views defaults eco-synth eco-gds eco-picture
	status=0; \
	signoff run signoff/bsu.toml || status=1; \
	$(MAKE) -k figures compare-paths check-views scan-check x-check || status=1; \
	signoff run signoff/bsu_band_eco.toml || status=1; \
	$(MAKE) -k eco-figures eco-scan-check eco-x-check || status=1; \
	exit $$status

include flow/views.mk
include flow/eco.mk
include flow/grade150.mk
