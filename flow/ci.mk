# Continuous integration

CI_DIR := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/$(TOP).toml
PLACED_DEF := $(BUILD)/layout/2_place.def
PLACED_NETLIST := $(BUILD)/layout/2_place.v

CI_STEPS := cases-check script-selftests unit reset-x place signoff-bench equiv-placed signoff-early floorplan-check \
  scan-shift

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Run every step even after a failure, so that one run shows all misses. A
# step whose input is missing fails too.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; tail -n 25 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The die area goal needs the placement check, which reads the placed DEF here. The CI configuration leaves out the
# power goal, which needs the routed layout.
SIGNOFF_CI_CONFIG := signoff/$(TOP)_ci.toml

ci-signoff-bench:
	@test -s $(PLACED_DEF)
	signoff run $(SIGNOFF_CI_CONFIG) -j $(THREADS) -D final=$(basename $(PLACED_DEF)) \
	  --only lock,design,bench,coverage,mutants,placement,goals --out $(CI_DIR)/signoff-bench

ci-script-selftests:
	$(MAKE) --no-print-directory bump-plan-check bump-plan-compact-check ir-judge-selftest eco-checks-selftest \
	  mutant-survivors-selftest \
	  gate-open-selftest

ci-cases-check:
	$(MAKE) --no-print-directory cases-check

ci-place:
	$(MAKE) --no-print-directory synth place

ci-equiv-placed:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_NAME=placed

ci-signoff-early:
	@test -s $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(CI_DIR)/signoff-early

ci-floorplan-check:
	python3 scripts/check_floorplan.py

ci-unit:
	$(MAKE) --no-print-directory unit

ci-reset-x:
	$(MAKE) --no-print-directory reset-x

ci-scan-shift:
	$(MAKE) --no-print-directory scan-shift
