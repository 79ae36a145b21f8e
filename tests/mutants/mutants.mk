# Mutant equivalence proofs

MUTANT_BUILD ?= build/mutants
MUTANT_TIMEOUT ?= 1800
MUTANT_JOBS ?= 3
PYTHON ?= python3

.PHONY: mutant-proofs

# prove the surviving mutants equivalent, and see each control mutant differ
mutant-proofs:
	$(PYTHON) tests/mutants/prove_mutants.py --out $(MUTANT_BUILD) --timeout $(MUTANT_TIMEOUT) --jobs $(MUTANT_JOBS)

# Survivors 2 and 14 are not proved (tests/mutants/survivors.rst). Run every bench run in the
# four-state simulator with survivor_monitor beside it, and check that no refill starts without a
# fetch (survivor 2) and that the arbiter never evaluates or resolves within two cycles of a list
# write in the set it arbitrates (survivor 14).
SURVIVOR_BUILD ?= build/mutants/survivors

.PHONY: mutant-survivors
mutant-survivors: $(BENCH_BUILD)/files.f $(BENCH_BUILD)/runs.txt
	@mkdir -p $(SURVIVOR_BUILD)
	@printf '%s\n' $$(cat $(BENCH_BUILD)/files.f) tests/mutants/survivor_monitor.sv > $(SURVIVOR_BUILD)/files.f
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(SURVIVOR_BUILD)/$$name.log; \
	  status=0; \
	  $(call SIM_BENCH,$(BENCH_TOP) --top survivor_monitor,$(SURVIVOR_BUILD)/files.f) $(BENCH_SIM_STOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  line=$$(grep '^MONITOR' $$log || true); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log \
	     && echo "$$line" | awk '{ exit !($$5 == 0 && $$11 >= 3 && $$13 >= 3) }'; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %s  %s\n' "$$name" $$verdict "$$line"; \
	done < $(BENCH_BUILD)/runs.txt; \
	test $$failed -eq 0
