# 150 MHz speed grade of release 1.1 (bsu150)
# The grade is laid out by the release flow in a make of its own, on the
# patched sources, with its constraints, margins, wire estimate, spare
# cells and skew bound.
GRADE_BUILD := build/bsu150
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(sort $(wildcard eco/rtl150*.patch))
GRADE_PIN_SOURCE := build/bsu/floorplan.def
GRADE_FILES := flow/floorplan150.tcl flow/margins150.tcl flow/place150.tcl flow/spares.tcl flow/repair150.tcl \
	$(GRADE_PIN_SOURCE)
GRADE_SKEW_BOUND := 0.33
GRADE_FINAL := $(addprefix $(GRADE_BUILD)/final/bsu_final,.odb .def .v _pg.v .spef _slow.spef _fast.spef)
GRADE_THREADS ?= 8

grade_make = GRADE_FLOORPLAN=flow/floorplan150.tcl GRADE_PIN_SOURCE=$(GRADE_PIN_SOURCE) GRADE_MARGINS=flow/margins150.tcl \
	GRADE_PLACE=flow/place150.tcl GRADE_REPAIR=flow/repair150.tcl \
	SKEW_BOUND=$(GRADE_SKEW_BOUND) $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_BUILD) RTL_DIR=$(GRADE_SRC)/rtl \
	SDC_NAME=bsu150 GRADE_INPUTS="$(GRADE_FILES)" FLOW_THREADS=$(GRADE_THREADS) BACKEND_THREADS=$(GRADE_THREADS)

.PHONY: grade-sources grade-synth grade-place grade-route grade-final grade-gds grade-equiv grade-records

# release 1.1's patched sources, and the grade's own RTL patches on top
grade-sources: $(GRADE_SRC)/applied
$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

# layout stages, each in the grade's make
grade-synth: $(GRADE_SRC)/applied $(GRADE_PIN_SOURCE)
	+$(grade_make) $(GRADE_BUILD)/synth/bsu_synth.v
# The placed-design check must fail on the two band densities alone, which
# release 1.1's function and the spares put over 65% on the frozen outline
# (signoff/pending). Any other miss, or a pass, stops the build.
GRADE_PLACED_MISSES := density band 01, density band 23
grade-place: grade-synth
	+$(grade_make) $(GRADE_BUILD)/placed.odb
	+if $(grade_make) check-placed > $(GRADE_BUILD)/check_placed.out 2>&1; then \
		echo "check-placed passed: take the band densities out of signoff/pending"; exit 1; fi; \
	failed="$$(sed -n 's/^Error: .*floorplan check failed: //p' $(GRADE_BUILD)/check_placed.log)"; \
	if [ "$$failed" != "$(GRADE_PLACED_MISSES)" ]; then tail -30 $(GRADE_BUILD)/check_placed.out; exit 1; fi; \
	grep -E "^density band|^spare flops" $(GRADE_BUILD)/check_placed.log
grade-route: grade-place
	+$(grade_make) $(GRADE_BUILD)/routed.odb
grade-final: grade-route
	+$(grade_make) $(GRADE_FINAL)
grade-gds: grade-final
	+$(grade_make) $(GRADE_BUILD)/final/bsu_final.gds
grade-equiv: grade-place
	+$(grade_make) equiv
grade-records: grade-final
	+$(grade_make) margins

# design file of the grade, for sign-off
# The bench runs as released, with the core clock at the grade's period.
$(GRADE_BUILD)/design.json: $(GRADE_SRC)/applied flow/eco_design.py
	$(PYTHON_EXE) flow/eco_design.py --design $(GRADE_SRC)/design.json --root $(GRADE_SRC) --out $@ \
		--clock clk=6.667 --plusarg +period_ns=6.667
grade-design: $(GRADE_BUILD)/design.json

# spare clusters against the bound, and starting utilization with and without them
.PHONY: grade-design grade-spares test-grade-spares
# The starting utilization misses 53% by release 1.1's function on the
# frozen outline (signoff/pending), so its FAIL line is printed and kept.
grade-spares: $(GRADE_FINAL)
	BUILD_DIR=$(GRADE_BUILD) $(call measure,flow/measure_utilization.tcl,$(GRADE_BUILD)/measure_utilization.log,utilization) \
		|| grep '^utilization: .*FAIL$$' $(GRADE_BUILD)/measure_utilization.log
	BUILD_DIR=$(GRADE_BUILD) $(call measure,flow/measure_spares.tcl,$(GRADE_BUILD)/measure_spares.log,spares)
	without=$$(sed -n 's/^utilization: \([0-9.]*\)%.*/\1/p' $(GRADE_BUILD)/measure_utilization.log); \
	spares=$$(sed -n 's/^spares: .*(\([0-9.]*\)% of the free core).*/\1/p' $(GRADE_BUILD)/measure_spares.log); \
	test -n "$$without" -a -n "$$spares" || { echo "no utilization or spare figure"; exit 1; }; \
	echo "starting utilization: $$without% without spares, $$(awk "BEGIN { print $$without + $$spares }")% with them"

# the distance figure must reject a layout without spares
test-grade-spares: $(GRADE_FINAL)
	if BUILD_DIR=$(GRADE_BUILD) MEASURE_DB=build/eco/final/bsu_final.odb MEASURE_REPORT=$(GRADE_BUILD)/tests/spares.txt \
		$(call backend_run,flow/measure_spares.tcl,$(GRADE_BUILD)/tests/measure_spares.log); \
		then echo "the spare figure passed a layout without spares"; exit 1; fi
	grep -q "holds no spare cluster" $(GRADE_BUILD)/tests/measure_spares.log
	@echo "the spare figure rejects a layout without spares"
