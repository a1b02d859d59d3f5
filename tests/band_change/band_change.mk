# band_change with the frame-follow correction of the 150 MHz grade's bench
# (eco/tb_follow.patch, locked), on the patched sources of release 1.1

BAND_CHANGE_SOURCES := build/eco/src
BAND_CHANGE_DIR := build/band_change

.PHONY: band-change-lead

# seeds 1 to 10 at 6.667 and 7.5 ns with the correction
band-change-lead: $(BAND_CHANGE_SOURCES)/applied eco/tb_follow.patch
	SIMULATE="$(CHECK_SIMULATE)" BAND_CHANGE_SOURCES=$(BAND_CHANGE_SOURCES) \
		tests/band_change/run.sh $(BAND_CHANGE_DIR)/lead

# the trial's own check must reject a frame A that ends after the commit
.PHONY: band-change-lead-bad
band-change-lead-bad: $(BAND_CHANGE_SOURCES)/applied eco/tb_follow.patch tests/band_change/end_after_commit.patch
	if SIMULATE="$(CHECK_SIMULATE)" BAND_CHANGE_SOURCES=$(BAND_CHANGE_SOURCES) \
		BAND_CHANGE_PATCH="eco/tb_follow.patch tests/band_change/end_after_commit.patch" \
		tests/band_change/run.sh $(BAND_CHANGE_DIR)/bad > $(BAND_CHANGE_DIR)/bad.log 2>&1; then \
		cat $(BAND_CHANGE_DIR)/bad.log; echo "band_change passed with frame A ending after the commit"; exit 1; fi
	test "$$(grep -c '^FAIL seed' $(BAND_CHANGE_DIR)/bad.log)" -eq 20
	test "$$(grep -l 'cycles before the commit, outside 1 to 6' $(BAND_CHANGE_DIR)/bad/*.log | wc -l)" -eq 20
	@echo "band_change rejects frame A ending 2 cycles after the commit in all 20 runs"
