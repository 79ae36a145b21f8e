# Testbench cases and runs

BENCH_DESIGN ?= design.json
BENCH_BUILD ?= build/tb
BENCH_JOBS ?= 2
PYTHON ?= python3

# sources, top, runs and clock period come from the design description
bench_query = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); $(1)')
BENCH_TOP = $(call bench_query,print(d["bench"]["top"]))
BENCH_SOURCES = $(call bench_query,print(" ".join(d["files"] + d["bench"]["files"])))
BENCH_PERIOD = $(call bench_query,print(d["clocks"][0]["period_ns"]))
BENCH_TIMESCALE = $(call bench_query,print(d["bench"].get("timescale") or "1ns/1ps"))
BENCH_MODELS = $(filter-out $(BENCH_SOURCES),$(wildcard models/*.sv))

.PHONY: cases cases-check bench bench-sim

# regenerate the committed cases
cases:
	$(PYTHON) tests/gen_cases.py

# regenerate into the build folder and compare
cases-check:
	rm -rf $(BENCH_BUILD)/cases
	$(PYTHON) tests/gen_cases.py --out $(BENCH_BUILD)/cases
	diff -r -x eco -x ir tests/cases $(BENCH_BUILD)/cases
	@echo "cases match their generator"

$(BENCH_BUILD)/runs.txt: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $@

$(BENCH_BUILD)/files.f: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) $(BENCH_MODELS) > $@

$(BENCH_BUILD)/verilator/bench: $(BENCH_BUILD)/files.f $(shell cat $(BENCH_BUILD)/files.f 2>/dev/null)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal --top-module $(BENCH_TOP) \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  --output-split 30000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  -Mdir $(@D) -o bench -f $(BENCH_BUILD)/files.f > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

# A run passes on a last line of BENCH PASS, with no failure or error printed and a zero exit. An
# assertion that fires is an error in both simulators (Verilator prints %Error, the four-state
# simulator the line that SIM_ERROR_LINE matches), and the bench cannot see it, so the log is searched
# for both.
define bench_runs
	@mkdir -p $(BENCH_BUILD)/$(1)-logs
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_BUILD)/$(1)-logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -1 || true); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|$(SIM_ERROR_LINE)' $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  figures=$$(grep '^FIGURE' $$log | tr '\n' ' ' || true); \
	  printf '%-28s %s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$figures"; \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# every run of the design description in Verilator
bench: $(BENCH_BUILD)/verilator/bench $(BENCH_BUILD)/runs.txt
	$(call bench_runs,verilator,$(BENCH_BUILD)/verilator/bench)

# the same runs in the four-state simulator, which like Verilator ends a run at its first error, so
# that no BENCH PASS follows a failed assertion (the bench's final block then prints BENCH FAIL)
BENCH_SIM_STOP ?= $(SIM_STOP_AT_FIRST_ERROR)

bench-sim: $(BENCH_BUILD)/files.f $(BENCH_BUILD)/runs.txt
	@test -n '$(call SIM_BENCH,x,y)' || (echo "SIM_BENCH is not defined, see tools/tools.mk"; false)
	$(call bench_runs,sim,$(call SIM_BENCH,$(BENCH_TOP),$(BENCH_BUILD)/files.f) $(BENCH_SIM_STOP))
