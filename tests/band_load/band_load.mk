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

# the same check on the 150 MHz grade's sources
.PHONY: band-load-check-150 band-load-check-150-ratio
band-load-check-150: $(BAND_LOAD_SOURCES)/applied build/bsu150/src/applied
	SIMULATE="$(CHECK_SIMULATE)" BAND_LOAD_BENCH=$(BAND_LOAD_SOURCES) \
		tests/band_load/run.sh build/bsu150/src/rtl $(BAND_LOAD_DIR)/check150

# At the grade's period the bench's band_change run fails on seeds 1, 2 and
# 5: its second frame-follow trial issues the frame request for the write
# delay at 7.5 ns, the first frame's last word then leaves one cycle before
# the measurement solution, and the request and the solution start a single
# frame, as the interface specification requires, where the trial expects an
# aborted one. The target holds that miss as it stands: the run must fail in
# exactly those runs, with that message first, and the bank load check must
# pass in every run.
BAND_LOAD_RATIO := $(BAND_LOAD_DIR)/check150_ratio
band-load-check-150-ratio: $(BAND_LOAD_SOURCES)/applied build/bsu150/src/applied
	if SIMULATE="$(CHECK_SIMULATE)" BAND_LOAD_BENCH=$(BAND_LOAD_SOURCES) BAND_LOAD_PERIOD=6.667 \
		tests/band_load/run.sh build/bsu150/src/rtl $(BAND_LOAD_RATIO) > $(BAND_LOAD_RATIO).log 2>&1; then \
		cat $(BAND_LOAD_RATIO).log; echo "band_change passes at 6.667 ns: take the miss out of the records"; exit 1; fi
	test "$$(grep -c '^FAIL ' $(BAND_LOAD_RATIO).log)" -eq 3
	for seed in 1 2 5; do grep -q "^FAIL test=band_change,seed=$$seed " $(BAND_LOAD_RATIO).log || exit 1; \
		grep -m1 ERROR $(BAND_LOAD_RATIO)/test_band_change_seed_$$seed.log | grep -q "ended 0 frames without wt_last" || exit 1; done
	test "$$(grep -l '^band load check: PASS$$' $(BAND_LOAD_RATIO)/*.log | wc -l)" -eq 15
	@echo "band_change fails at 6.667 ns on seeds 1, 2 and 5 only, by the trial's timing; the bank load check passes in all 15 runs"
