# bank load of the band settings at frame start, on the patched sources of release 1.1

BAND_LOAD_SOURCES := build/eco/src
BAND_LOAD_DIR := build/band_load
BAND_LOAD_RTL ?= $(BAND_LOAD_SOURCES)/rtl
BAND_LOAD_BAD := $(BAND_LOAD_DIR)/bad

.PHONY: band-load-check band-load-check-bad

# another RTL folder of the same function with BAND_LOAD_RTL=FOLDER
band-load-check: $(BAND_LOAD_SOURCES)/applied
	SIMULATE="$(CHECK_SIMULATE)" BAND_LOAD_BENCH=$(BAND_LOAD_SOURCES) \
		tests/band_load/run.sh $(BAND_LOAD_RTL) $(BAND_LOAD_DIR)/check

# the check must reject an odd bank that loads one cycle late
band-load-check-bad: $(BAND_LOAD_SOURCES)/applied tests/band_load/late_odd_bank.patch
	rm -rf $(BAND_LOAD_BAD)
	mkdir -p $(BAND_LOAD_BAD)
	cp -r $(BAND_LOAD_SOURCES)/rtl $(BAND_LOAD_BAD)/rtl
	patch -s -p1 -d $(BAND_LOAD_BAD) < tests/band_load/late_odd_bank.patch
	if SIMULATE="$(CHECK_SIMULATE)" BAND_LOAD_BENCH=$(BAND_LOAD_SOURCES) \
		tests/band_load/run.sh $(BAND_LOAD_BAD)/rtl $(BAND_LOAD_BAD)/run > $(BAND_LOAD_BAD)/run.log 2>&1; then \
		cat $(BAND_LOAD_BAD)/run.log; echo "the band load check passed the late odd bank"; exit 1; fi
	grep -v '^ ' $(BAND_LOAD_BAD)/run.log
	grep -q 'odd bank' $(BAND_LOAD_BAD)/run/*.log || { echo "the band load check failed on something else"; exit 1; }
	! grep -h 'even bank' $(BAND_LOAD_BAD)/run/*.log || { echo "the band load check also blamed the even bank"; exit 1; }
	@echo "bench verdict on band_change with the late odd bank: $$(grep -h '^BENCH' $(BAND_LOAD_BAD)/run/test_band_change_seed_1.log)"
	@echo "the band load check rejects the late odd bank"

# the same check on the 150 MHz grade's sources, at its period
.PHONY: band-load-check-150
band-load-check-150: $(BAND_LOAD_SOURCES)/applied build/bsu150/src/applied
	SIMULATE="$(CHECK_SIMULATE)" BAND_LOAD_BENCH=$(BAND_LOAD_SOURCES) BAND_LOAD_PERIOD=6.667 \
		tests/band_load/run.sh build/bsu150/src/rtl $(BAND_LOAD_DIR)/check150
