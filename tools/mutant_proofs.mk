# ============================================================================
# mutant_proofs.mk: equivalence proofs of the top's surviving mutants
# ============================================================================

MUTANT_DIR   := $(CHECKS_DIR)/mutant_proofs
MUTANT_CASES := tests/own/mutant_proofs/cases.txt
MUTANTS      := $(shell awk '!/^\#/ && NF {print $$1}' $(MUTANT_CASES))
MUTANT_RUNS  := $(foreach number,$(MUTANTS),$(MUTANT_DIR)/$(number)/verdict.txt)

# A proof that ends otherwise than expected still leaves its verdict, so
# that the summary lists every case. Only a run that leaves none stops here.
$(MUTANT_DIR)/%/verdict.txt: tests/own/mutant_proofs/mutant_%.patch $(MUTANT_CASES) tools/mutant_proof.sh \
                             $(TOP_RTL)
	tools/mutant_proof.sh $(@D) $* || [[ -s $@ ]]

# Each proof takes four threads, so the cases run one at a time.
.NOTPARALLEL: $(MUTANT_DIR)/passed

$(MUTANT_DIR)/passed: $(MUTANT_RUNS)
	cat $^ > $(MUTANT_DIR)/summary.txt
	grep '^mutant_proof:' $(MUTANT_DIR)/summary.txt
	! grep -q '^mutant_proof: FAIL' $(MUTANT_DIR)/summary.txt
	touch $@

.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_DIR)/passed
