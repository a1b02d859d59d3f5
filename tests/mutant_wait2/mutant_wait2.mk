# proofs on sign-off's surviving mutant of the lane pipeline enable (tag[WAIT2].read held at 0)

# The sources come from flow/bsu2.mk, so this file must be included after that one.
ifndef BSU2_SRC
$(error tests/mutant_wait2/mutant_wait2.mk must be included after flow/bsu2.mk)
endif

WAIT2_DIR := build/mutant_wait2
WAIT2_PROOF = SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" LANES2_SOURCES=$(BSU2_SRC) tools/mutant_equivalence.sh
WAIT2_INVARIANT = LANES2_SOURCES=$(BSU2_SRC) tests/mutant_wait2/invariant.sh

.PHONY: bsu2-wait2-proof bsu2-wait2-proof-bad bsu2-wait2-invariant bsu2-wait2-invariant-bad

# the mutant against the design, from reset
bsu2-wait2-proof: $(BSU2_SRC)/applied tools/mutant_equivalence.sh
	$(WAIT2_PROOF) $(WAIT2_DIR)/proof

# Dropping token_read instead loses the read that opens a frame, so the proof must find a difference.
bsu2-wait2-proof-bad: $(BSU2_SRC)/applied tools/mutant_equivalence.sh
	mkdir -p $(WAIT2_DIR)
	if $(WAIT2_PROOF) $(WAIT2_DIR)/proof_bad token_read > $(WAIT2_DIR)/proof_bad.log 2>&1; then \
		cat $(WAIT2_DIR)/proof_bad.log; echo "the proof passed a mutant that loses the opening read"; exit 1; fi
	cat $(WAIT2_DIR)/proof_bad.log
	grep -q 'the mutant differs from the design' $(WAIT2_DIR)/proof_bad.log \
		|| { echo "the proof failed on something else than a difference"; exit 1; }
	@echo "the proof rejects the mutant without token_read"

# the invariant that makes the term redundant
bsu2-wait2-invariant: $(BSU2_SRC)/applied tests/mutant_wait2/invariant.sh
	$(WAIT2_INVARIANT) $(WAIT2_DIR)/invariant

# A read-only slot does reach WAIT2, so the claim without the slot behind it must be refuted.
bsu2-wait2-invariant-bad: $(BSU2_SRC)/applied tests/mutant_wait2/invariant.sh
	mkdir -p $(WAIT2_DIR)
	if $(WAIT2_INVARIANT) $(WAIT2_DIR)/invariant_bad "tag[WAIT2].valid" > $(WAIT2_DIR)/invariant_bad.log 2>&1; then \
		cat $(WAIT2_DIR)/invariant_bad.log; echo "the proof passed a claim that an opening slot breaks"; exit 1; fi
	cat $(WAIT2_DIR)/invariant_bad.log
	grep -q 'returned FAIL' $(WAIT2_DIR)/invariant_bad.log \
		|| { echo "the proof failed on something else than a counterexample"; exit 1; }
	@echo "the invariant proof refutes the claim tag[WAIT2].valid"
