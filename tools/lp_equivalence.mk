# equivalence of bsu-lp's RTL with release 1.1's, from reset

# The sources come from flow/lp.mk and flow/grade150.mk, so this file must be included after them.
ifndef LP_SRC
$(error tools/lp_equivalence.mk must be included after flow/lp.mk)
endif

LP_EQUIVALENCE_DIR := $(LP_BUILD)/rtl_equivalence
LP_EQUIVALENCE_BAD_DIR := $(LP_BUILD)/rtl_equivalence_bad
lp_equivalence = SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" RELEASE_SOURCES=$(GRADE_SRC) LP_SOURCES=$(1) \
	tools/lp_equivalence.sh $(2)

.PHONY: lp-rtl-equivalence lp-rtl-equivalence-bad

lp-rtl-equivalence: $(LP_SRC)/applied $(GRADE_SRC)/applied tools/lp_equivalence.sh
	$(call lp_equivalence,$(LP_SRC),$(LP_EQUIVALENCE_DIR))

# The bad copy returns bit 0 of every local register inverted, which a single bus read shows a few
# hclk cycles after reset. Either a difference or no answer is recorded, and a pass fails the target.
lp-rtl-equivalence-bad: $(LP_SRC)/applied $(GRADE_SRC)/applied tools/lp_equivalence.sh
	rm -rf $(LP_EQUIVALENCE_BAD_DIR)
	mkdir -p $(LP_EQUIVALENCE_BAD_DIR)/src
	cp -r $(LP_SRC)/rtl $(LP_SRC)/design.json $(LP_EQUIVALENCE_BAD_DIR)/src/
	sed -i 's/^\( *hrdata <= \)local_rdata;$$/\1{local_rdata[31:1], !local_rdata[0]};/' \
		$(LP_EQUIVALENCE_BAD_DIR)/src/rtl/bsu_ahb.sv
	diff $(LP_SRC)/rtl/bsu_ahb.sv $(LP_EQUIVALENCE_BAD_DIR)/src/rtl/bsu_ahb.sv > $(LP_EQUIVALENCE_BAD_DIR)/change.diff; \
		[ "$$(grep -c '^>' $(LP_EQUIVALENCE_BAD_DIR)/change.diff)" -eq 1 ] \
		|| { echo "bsu_ahb.sv has no single local read to invert"; exit 1; }
	if $(call lp_equivalence,$(LP_EQUIVALENCE_BAD_DIR)/src,$(LP_EQUIVALENCE_BAD_DIR)/proof) \
		> $(LP_EQUIVALENCE_BAD_DIR)/proof.log 2>&1; then \
		cat $(LP_EQUIVALENCE_BAD_DIR)/proof.log; echo "the proof passed a copy whose local reads invert bit 0"; exit 1; fi
	cat $(LP_EQUIVALENCE_BAD_DIR)/proof.log
	point=$$(sed -n 's/.*found a difference (exit 1) at \([^ ]*\) .*/\1/p' $(LP_EQUIVALENCE_BAD_DIR)/proof.log); \
	if [ "$$point" = "hrdata[0]" ]; then \
		echo "bad copy: the checker found the inverted read bit (hrdata[0])"; \
	elif [ -n "$$point" ]; then \
		echo "bad copy: the checker found a difference at $$point, not at the inverted read bit"; \
	elif grep -q 'FAIL no answer' $(LP_EQUIVALENCE_BAD_DIR)/proof.log; then \
		echo "bad copy: no answer from the checker, so the difference went unfound"; \
	else echo "the proof of the bad copy could not run"; exit 1; fi | tee $(LP_EQUIVALENCE_BAD_DIR)/result.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ]
