# release 1.3 bench: the regeneration ceiling of 2,999 cycles at the grade's period

# The sources come from flow/regen150.mk, and a prerequisite is expanded where it is read, so this file
# must be included after that one.
ifndef REGEN_SRC
$(error tests/regen/regen.mk must be included after flow/regen150.mk)
endif

REGEN_BENCH_DIR := build/regen_bench

.PHONY: regen-bench regen-bench-old

# the register and regeneration runs on the release 1.3 sources
regen-bench: $(REGEN_SRC)/applied tests/regen/run.sh
	SIMULATE="$(CHECK_SIMULATE)" REGEN_SOURCES=$(REGEN_SRC) tests/regen/run.sh $(REGEN_BENCH_DIR)/ceiling

# the same runs on release 1.2's RTL must fail, on the ceiling checks alone
regen-bench-old: $(REGEN_SRC)/applied tests/regen/run.sh
	SIMULATE="$(CHECK_SIMULATE)" REGEN_SOURCES=$(REGEN_SRC) REGEN_RTL=$(GRADE_SRC)/rtl \
		tests/regen/run.sh --old $(REGEN_BENCH_DIR)/old_ceiling
