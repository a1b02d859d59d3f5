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
	@echo "signoff           every stage to GDS and the whole sign-off runs: release 1.0, the 1.1 ECO, the 150 MHz grade"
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

# every stage to GDS, the whole sign-off runs, then the project's own checks
# of each layout: release 1.0, the release 1.1 ECO on it, and the 150 MHz
# grade of release 1.1. The layouts are built two at a time and the three
# sign-off runs go side by side, each with its log in build/.
signoff:
	$(MAKE) -j2 gds power-sources picture-final views defaults eco-synth eco-gds eco-picture \
		grade-gds grade-design grade-picture
	status=0; \
	signoff run signoff/bsu.toml > build/signoff_bsu.log 2>&1 & release=$$!; \
	signoff run signoff/bsu_band_eco.toml > build/signoff_bsu_band_eco.log 2>&1 & eco=$$!; \
	signoff run signoff/bsu150.toml > build/signoff_bsu150.log 2>&1 & grade=$$!; \
	wait $$release || status=1; wait $$eco || status=1; wait $$grade || status=1; \
	tail -n 3 build/signoff_bsu.log build/signoff_bsu_band_eco.log build/signoff_bsu150.log; \
	$(MAKE) -k figures compare-paths check-views scan-check x-check || status=1; \
	$(MAKE) -k eco-figures eco-scan-check eco-x-check || status=1; \
	$(MAKE) -k grade-figures grade-spares test-grade-spares grade-gating-trial grade-scan-check grade-x-check \
		band-load-check band-load-check-bad band-load-check-150 band-load-check-150-ratio || status=1; \
	exit $$status

include flow/views.mk
include flow/eco.mk
include flow/grade150.mk
