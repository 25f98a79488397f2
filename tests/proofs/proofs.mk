# Equivalence proofs of the mutants that the bench cannot kill, and their self-test

PROOF_DIR ?= build/proofs
PROOF_TIMEOUT ?= 600
PROOF_CASES := sub_inf_3_stuck_0 sub_align_limit_27 keep_all_sync_reset_lost keep_all_sync_reset_inverted
PROOF_SELFTEST_CASES := sub_nan_3_stuck_0 sub_inf_3_stuck_0_alone sub_zero_3_stuck_0 keep_all_sync_q_inverted \
  keep_all_sync_reset_lost_alone
PROOF_SELFTEST_BOUNDARY_CASES := keep_all_late_sync_reset_lost

# Rewrites tests/proofs/mutants.result, which is committed with the proofs.
proofs:
	python3 tests/proofs/mutant_proof.py --out $(PROOF_DIR) --timeout $(PROOF_TIMEOUT) \
	  --result tests/proofs/mutants.result $(PROOF_CASES)

# Each observable mutant must end as not equivalent, with inputs that show it, and
# the keep_all boundary check must fail where keep_all passes a register on its way
# to the tiles.
proofs-selftest:
	@mkdir -p $(PROOF_DIR)/selftest
	@if python3 tests/proofs/mutant_proof.py --out $(PROOF_DIR)/selftest --timeout $(PROOF_TIMEOUT) \
	  --result $(PROOF_DIR)/selftest/result.txt $(PROOF_SELFTEST_CASES) $(PROOF_SELFTEST_BOUNDARY_CASES); then \
	  echo "proofs-selftest: an observable mutant was proved equivalent"; exit 1; fi
	@for case in $(PROOF_SELFTEST_CASES); do \
	  grep -q "^$$case .*: not equivalent at the ports" $(PROOF_DIR)/selftest/result.txt || \
	    { echo "proofs-selftest: $$case was not reported as not equivalent"; exit 1; }; \
	done
	@for case in $(PROOF_SELFTEST_BOUNDARY_CASES); do \
	  sed -n "/^$$case /,/^[^ ]/p" $(PROOF_DIR)/selftest/result.txt | grep -q "^  keep_all reaches only .*: failed" || \
	    { echo "proofs-selftest: the boundary check of $$case did not fail"; exit 1; }; \
	done
	@echo "proofs-selftest: $(words $(PROOF_SELFTEST_CASES)) observable mutants reported as not equivalent," \
	  "$(words $(PROOF_SELFTEST_BOUNDARY_CASES)) boundary fault found"

.PHONY: proofs proofs-selftest
