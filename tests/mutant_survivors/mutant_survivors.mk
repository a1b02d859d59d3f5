# proofs on sign-off's surviving mutants of release 1.0 in the two-lane derivative

ifndef BSU2_SRC
$(error tests/mutant_survivors/mutant_survivors.mk must be included after flow/bsu2.mk)
endif

SURVIVOR_DIR := build/mutant_survivors
SURVIVOR_PROOF = LANES2_SOURCES=$(BSU2_SRC) tests/mutant_survivors/shadow.sh
SURVIVORS := stall accumulate solution

# Each wrong claim asks the mutant's copies to agree also where the design does not read them, and
# the mutant does change them there.
SURVIVOR_BAD_stall := mutant_stall == stall
SURVIVOR_BAD_accumulate := mutant_agrees
SURVIVOR_BAD_solution := mutant_agrees

.PHONY: bsu2-survivor-proofs bsu2-survivor-proofs-bad $(SURVIVORS:%=bsu2-survivor-%) $(SURVIVORS:%=bsu2-survivor-%-bad)

bsu2-survivor-proofs: $(SURVIVORS:%=bsu2-survivor-%)
bsu2-survivor-proofs-bad: $(SURVIVORS:%=bsu2-survivor-%-bad)

# the mutant's copy agrees wherever the design reads it
$(SURVIVORS:%=bsu2-survivor-%): bsu2-survivor-%: $(BSU2_SRC)/applied tests/mutant_survivors/shadow.sh
	$(SURVIVOR_PROOF) $(SURVIVOR_DIR)/$* $*

$(SURVIVORS:%=bsu2-survivor-%-bad): bsu2-survivor-%-bad: $(BSU2_SRC)/applied tests/mutant_survivors/shadow.sh
	mkdir -p $(SURVIVOR_DIR)
	if $(SURVIVOR_PROOF) $(SURVIVOR_DIR)/$*_bad $* "$(SURVIVOR_BAD_$*)" > $(SURVIVOR_DIR)/$*_bad.log 2>&1; then \
		cat $(SURVIVOR_DIR)/$*_bad.log; echo "the proof passed the wrong claim $(SURVIVOR_BAD_$*)"; exit 1; fi
	cat $(SURVIVOR_DIR)/$*_bad.log
	grep -q 'returned FAIL' $(SURVIVOR_DIR)/$*_bad.log \
		|| { echo "the proof failed on something else than a counterexample"; exit 1; }
	@echo "the $* proof refutes the claim $(SURVIVOR_BAD_$*)"
