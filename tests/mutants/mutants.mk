# Mutant equivalence proofs

MUTANT_BUILD ?= build/mutants
MUTANT_TIMEOUT ?= 1800
MUTANT_JOBS ?= 3
PYTHON ?= python3

.PHONY: mutant-proofs

# prove the surviving mutants equivalent, and see each control mutant differ
mutant-proofs:
	$(PYTHON) tests/mutants/prove_mutants.py --out $(MUTANT_BUILD) --timeout $(MUTANT_TIMEOUT) --jobs $(MUTANT_JOBS)

# Survivor 19 and mutant 14 of the draw without the SRAM gates are not proved
# (tests/mutants/survivors.rst). Run every bench run in the four-state simulator with survivor_monitor
# beside it, and check that no refill starts without a fetch (survivor 19), that the arbiter never
# evaluates or resolves within two cycles of a list write in the set it arbitrates (the old mutant 14),
# and that every replay backlog pointer stays within
# the backlog. A run without a pointer sample fails.
SURVIVOR_BUILD ?= build/mutants/survivors
SURVIVOR_PASS = awk '{ exit !(NF == 21 && $$5 == 0 && $$11 >= 3 && $$13 >= 3 \
  && $$18 == "pointer_samples" && $$19 > 0 && $$20 == "pointer_violations" && $$21 == 0) }'

# one bench run with the monitor: $(1) extra tops, $(2) files, $(3) plusargs, $(4) log
define survivor_run
	status=0; \
	$(call SIM_BENCH,$(BENCH_TOP) --top survivor_monitor $(1),$(2)) $(BENCH_SIM_STOP) $(3) +period_ns=$(BENCH_PERIOD) > $(4) 2>&1 || status=$$?; \
	line=$$(grep '^MONITOR ' $(4) || true); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(4) && echo "$$line" | $(SURVIVOR_PASS); then verdict=PASS; \
	else verdict=FAIL; fi
endef

.PHONY: mutant-survivors mutant-survivors-selftest
mutant-survivors: $(BENCH_BUILD)/files.f $(BENCH_BUILD)/runs.txt
	@mkdir -p $(SURVIVOR_BUILD)
	@printf '%s\n' $$(cat $(BENCH_BUILD)/files.f) tests/mutants/survivor_monitor.sv > $(SURVIVOR_BUILD)/files.f
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(SURVIVOR_BUILD)/$$name.log; \
	  $(call survivor_run,,$(SURVIVOR_BUILD)/files.f,$$args,$$log); \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	  printf '%-28s %s  %s\n' "$$name" $$verdict "$$line"; \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0

# Run one short bench run with pointer_fault as a third top, which forces a backlog read pointer to
# 3. The self-test passes only when the monitor counts violations and the run fails.
SURVIVOR_SELFTEST_BUILD ?= build/mutants/survivors-selftest
SURVIVOR_SELFTEST_RUN ?= +test=framing +seed=5

mutant-survivors-selftest: $(BENCH_BUILD)/files.f $(BENCH_BUILD)/runs.txt
	@mkdir -p $(SURVIVOR_SELFTEST_BUILD)
	@printf '%s\n' $$(cat $(BENCH_BUILD)/files.f) tests/mutants/survivor_monitor.sv tests/mutants/pointer_fault.sv \
	  > $(SURVIVOR_SELFTEST_BUILD)/files.f
	@args=$$(grep -x -- '$(SURVIVOR_SELFTEST_RUN)' $(BENCH_BUILD)/runs.txt || true); \
	if [ -z "$$args" ]; then echo "mutant-survivors-selftest: no run '$(SURVIVOR_SELFTEST_RUN)' in $(BENCH_BUILD)/runs.txt"; exit 1; fi; \
	log=$(SURVIVOR_SELFTEST_BUILD)/pointer_fault.log; \
	echo "mutant-survivors-selftest: $$args with read_pointer of port 0 forced to 3"; \
	$(call survivor_run,--top pointer_fault,$(SURVIVOR_SELFTEST_BUILD)/files.f,$$args,$$log); \
	grep '^pointer' $$log | head -3; \
	echo "$$line"; \
	violations=$$(echo "$$line" | awk '$$20 == "pointer_violations" { print $$21 }'); \
	if echo "$$line" | $(SURVIVOR_PASS); then monitor=PASS; else monitor=FAIL; fi; \
	if [ $$verdict = FAIL ] && [ $$monitor = FAIL ] && [ "$${violations:-0}" -gt 0 ]; then \
	  echo "mutant-survivors-selftest: run FAIL, monitor line FAIL with $$violations pointer violations, as expected"; \
	else \
	  echo "mutant-survivors-selftest: WRONG, run $$verdict, monitor line $$monitor with '$$violations' pointer violations, expected FAIL with some"; \
	  exit 1; \
	fi

# Run one short bench run twice in the four-state simulator with gate_open as a second top, which forces
# the latch of the engine 0 table gate, then of the bank 0 read gate, open. Each case passes only when
# the run fails and its log holds that wrapper's assertion message.
GATE_OPEN_BUILD ?= build/mutants/gate-open
GATE_OPEN_RUN ?= +test=framing +seed=5
GATE_OPEN_FILE ?= tests/mutants/gate_open.sv
GATE_OPEN_TABLE_MESSAGE = table_ram [^ ]*g_engine\[0\]\.u_engine\.u_table: macro clock rose with enable 0 and scan_en 0
GATE_OPEN_BANK_MESSAGE = bank_ram [^ ]*g_bank\[0\]\.u_bank\.u_ram: read clock rose with read_enable 0 and scan_en 0

.PHONY: gate-open-selftest
gate-open-selftest: $(BENCH_BUILD)/files.f $(BENCH_BUILD)/runs.txt
	@test -f $(GATE_OPEN_FILE) || (echo "gate-open-selftest: $(GATE_OPEN_FILE) does not exist"; false)
	@mkdir -p $(GATE_OPEN_BUILD)
	@printf '%s\n' $$(cat $(BENCH_BUILD)/files.f) $(GATE_OPEN_FILE) > $(GATE_OPEN_BUILD)/files.f
	@args=$$(grep -x -- '$(GATE_OPEN_RUN)' $(BENCH_BUILD)/runs.txt || true); \
	if [ -z "$$args" ]; then echo "gate-open-selftest: no run '$(GATE_OPEN_RUN)' in $(BENCH_BUILD)/runs.txt"; exit 1; fi; \
	wrong=0; \
	for gate in table bank_read; do \
	  if [ $$gate = table ]; then message='$(GATE_OPEN_TABLE_MESSAGE)'; else message='$(GATE_OPEN_BANK_MESSAGE)'; fi; \
	  log=$(GATE_OPEN_BUILD)/$$gate.log; \
	  echo "gate-open-selftest: $$args with the $$gate gate forced open"; \
	  status=0; \
	  $(call SIM_BENCH,$(BENCH_TOP) --top gate_open,$(GATE_OPEN_BUILD)/files.f) $(BENCH_SIM_STOP) $$args +gate_open=$$gate \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1 || true); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|$(SIM_ERROR_LINE)' $$log; then \
	    run=PASS; else run=FAIL; fi; \
	  grep '^gate_open\|BENCH' $$log | head -4 || true; \
	  if grep -q -- "$$message" $$log; then \
	    grep -m 1 -- "$$message" $$log; seen=yes; else seen=no; fi; \
	  if [ $$run = FAIL ] && [ $$seen = yes ]; then \
	    echo "gate-open-selftest: $$gate run FAIL with the assertion message, as expected"; \
	  else \
	    echo "gate-open-selftest: WRONG, $$gate run $$run, assertion message seen: $$seen, expected FAIL with the message"; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	test $$wrong -eq 0
