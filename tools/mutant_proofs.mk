# ============================================================================
# mutant_proofs.mk: proofs of the top's surviving mutants
# ============================================================================

MUTANT_DIR    := $(CHECKS_DIR)/mutant_proofs
MUTANT_CASES  ?= tests/own/mutant_proofs/cases.txt
export MUTANT_CASES
MUTANT_INPUTS := $(sort $(wildcard tests/own/mutant_proofs/*)) tb/models/icg_model.sv
MUTANT_STEPS  := $(shell awk '!/^\#/ && NF {print $$1}' $(MUTANT_CASES))
MUTANT_RUNS   := $(foreach step,$(MUTANT_STEPS),$(MUTANT_DIR)/$(step)/verdict.txt)

# A proof that ends otherwise than expected still leaves its verdict, so
# that the summary lists every step. Only a run that leaves none stops here.
$(MUTANT_DIR)/%/verdict.txt: $(MUTANT_CASES) $(MUTANT_INPUTS) tools/mutant_proof.sh $(TOP_RTL) $(MACRO_MODELS)
	tools/mutant_proof.sh $(@D) $* || [[ -s $@ ]]

# Each proof takes four threads, so the cases run one at a time.
.NOTPARALLEL: $(MUTANT_DIR)/passed

$(MUTANT_DIR)/passed: $(MUTANT_RUNS)
	cat $^ > $(MUTANT_DIR)/summary.txt
	[[ $$(grep -c '^mutant_proof:' $(MUTANT_DIR)/summary.txt) == $(words $(MUTANT_STEPS)) ]]
	grep '^mutant_proof:' $(MUTANT_DIR)/summary.txt
	! grep -q '^mutant_proof: FAIL' $(MUTANT_DIR)/summary.txt
	touch $@

.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_DIR)/passed
