# Equivalence proofs of the mutants that the bench cannot kill, and their self-test

PROOF_DIR ?= build/proofs
PROOF_TIMEOUT ?= 600
PROOF_CASES := sub_inf_3_stuck_0 sub_align_limit_27
PROOF_SELFTEST_CASES := sub_nan_3_stuck_0 sub_inf_3_stuck_0_alone

# Rewrites tests/proofs/mutants.result, which is committed with the proofs.
proofs:
	python3 tests/proofs/mutant_proof.py --out $(PROOF_DIR) --timeout $(PROOF_TIMEOUT) \
	  --result tests/proofs/mutants.result $(PROOF_CASES)

# Each observable mutant must end as not equivalent, with inputs that show it.
proofs-selftest:
	@mkdir -p $(PROOF_DIR)/selftest
	@if python3 tests/proofs/mutant_proof.py --out $(PROOF_DIR)/selftest --timeout $(PROOF_TIMEOUT) \
	  --result $(PROOF_DIR)/selftest/result.txt $(PROOF_SELFTEST_CASES); then \
	  echo "proofs-selftest: an observable mutant was proved equivalent"; exit 1; fi
	@for case in $(PROOF_SELFTEST_CASES); do \
	  grep -q "^$$case .*: not equivalent at the ports" $(PROOF_DIR)/selftest/result.txt || \
	    { echo "proofs-selftest: $$case was not reported as not equivalent"; exit 1; }; \
	done
	@echo "proofs-selftest: $(words $(PROOF_SELFTEST_CASES)) observable mutants reported as not equivalent"

.PHONY: proofs proofs-selftest
