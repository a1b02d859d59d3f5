# mask diff of the 150 MHz grade's final layout against edited copies

MASK_DIFF_DIR := build/mask_diff
MASK_DIFF_GDS := build/bsu150/final/bsu_final.gds
MASK_DIFF_TEST := $(MASK_DIFF_DIR)/test
MASK_DIFF_OFFSET ?= 0.05

.PHONY: test-mask-diff

# A Metal3 wire moved by MASK_DIFF_OFFSET um must show as one removed and
# one added shape on 30/0 alone, a plain copy as no change, and a missing
# file, a missing top cell or a file that is no layout must fail the script.
test-mask-diff: $(MASK_DIFF_GDS) flow/mask_diff.py tests/mask_diff/move_shape.py
	rm -rf $(MASK_DIFF_TEST)
	mkdir -p $(MASK_DIFF_TEST)
	$(PYTHON_EXE) tests/mask_diff/move_shape.py --gds $(MASK_DIFF_GDS) --layer 30/0 --dx $(MASK_DIFF_OFFSET) \
		--out $(MASK_DIFF_TEST)/moved.gds
	cp $(MASK_DIFF_GDS) $(MASK_DIFF_TEST)/copy.gds
	for copy in moved copy; do \
		$(PYTHON_EXE) flow/mask_diff.py --before $(MASK_DIFF_GDS) --after $(MASK_DIFF_TEST)/$$copy.gds \
			--out $(MASK_DIFF_TEST)/$$copy.txt > $(MASK_DIFF_TEST)/$$copy.log 2>&1 \
			|| { tail -20 $(MASK_DIFF_TEST)/$$copy.log; exit 1; }; done
	grep -E "^layer |^Metal3\.drawing " $(MASK_DIFF_TEST)/moved.txt
	tail -1 $(MASK_DIFF_TEST)/moved.txt
	tail -1 $(MASK_DIFF_TEST)/copy.txt
	test "$$(tail -1 $(MASK_DIFF_TEST)/moved.txt)" = "mask diff: 1 layers differ" \
		|| { echo "the moved wire did not change exactly one layer"; exit 1; }
	awk '$$2 == "30/0" && $$3 == "shapes" && $$6 == 1 && $$7 == 1 && $$8 == 2 { found = 1 } END { exit !found }' \
		$(MASK_DIFF_TEST)/moved.txt || { echo "the moved wire is not 1 removed and 1 added shape on 30/0"; exit 1; }
	test "$$(tail -1 $(MASK_DIFF_TEST)/copy.txt)" = "mask diff: 0 layers differ" \
		|| { echo "the copy does not compare equal"; exit 1; }
	if $(PYTHON_EXE) flow/mask_diff.py --before $(MASK_DIFF_TEST)/missing.gds --after $(MASK_DIFF_TEST)/copy.gds \
		> $(MASK_DIFF_TEST)/missing.log 2>&1; then echo "the mask diff passed a missing file"; exit 1; fi
	if $(PYTHON_EXE) flow/mask_diff.py --before $(MASK_DIFF_GDS) --after $(MASK_DIFF_TEST)/copy.gds --top no_such_cell \
		> $(MASK_DIFF_TEST)/top.log 2>&1; then echo "the mask diff passed a missing top cell"; exit 1; fi
	if $(PYTHON_EXE) flow/mask_diff.py --before $(MASK_DIFF_GDS) --after $(MASK_DIFF_TEST)/copy.txt \
		> $(MASK_DIFF_TEST)/unreadable.log 2>&1; then echo "the mask diff passed a report as a layout"; exit 1; fi
	grep -q "missing.gds is missing" $(MASK_DIFF_TEST)/missing.log || { cat $(MASK_DIFF_TEST)/missing.log; exit 1; }
	grep -q "has no cell no_such_cell" $(MASK_DIFF_TEST)/top.log || { cat $(MASK_DIFF_TEST)/top.log; exit 1; }
	grep -q "copy.txt cannot be read" $(MASK_DIFF_TEST)/unreadable.log || { cat $(MASK_DIFF_TEST)/unreadable.log; exit 1; }
	@echo "the mask diff finds the moved wire alone and rejects the bad inputs"
