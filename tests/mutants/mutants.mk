# Mutant equivalence proofs

MUTANT_BUILD ?= build/mutants
MUTANT_TIMEOUT ?= 1800
MUTANT_JOBS ?= 3
PYTHON ?= python3

.PHONY: mutant-proofs

# prove the surviving mutants equivalent, and see each control mutant differ
mutant-proofs:
	$(PYTHON) tests/mutants/prove_mutants.py --out $(MUTANT_BUILD) --timeout $(MUTANT_TIMEOUT) --jobs $(MUTANT_JOBS)
