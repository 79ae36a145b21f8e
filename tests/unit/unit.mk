# Unit benches

UNIT_BUILD ?= build/unit
UNIT_JOBS ?= 2

UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))

# design files of each bench, the package first
UNIT_SOURCES_xbar_tb := rtl/hirta_pkg.sv models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_128x64.sv rtl/clock_gate.sv \
  rtl/bank_ram.sv rtl/track_bank.sv rtl/xbar_request.sv rtl/xbar_return.sv
UNIT_SOURCES_track_ingest_tb := rtl/hirta_pkg.sv models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/track_ingest.sv
UNIT_SOURCES_engine_tb := rtl/hirta_pkg.sv models/ICGx1_ASAP7_75t_R.sv models/fakeram7_256x32.sv rtl/clock_gate.sv \
  rtl/table_ram.sv rtl/match_engine.sv
UNIT_SOURCES_arbitration_tb := rtl/hirta_pkg.sv models/ICGx1_ASAP7_75t_R.sv models/fakeram7_256x32.sv \
  models/fakeregfile_128x64.sv rtl/clock_gate.sv rtl/table_ram.sv rtl/bank_ram.sv rtl/track_bank.sv \
  rtl/track_ingest.sv rtl/stub_ingest.sv rtl/xbar_request.sv rtl/xbar_return.sv rtl/match_engine.sv \
  rtl/match_arbiter.sv rtl/cand_output.sv
UNIT_SOURCES_run_control_tb := rtl/hirta_pkg.sv rtl/run_control.sv

UNIT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(UNIT_JOBS) --build-jobs $(UNIT_JOBS)

.PHONY: unit unit-force

# A bench passes on a zero exit and a last line of BENCH PASS, with no failure or error printed. A bench that
# has no source list or does not build counts as failed.
$(UNIT_BUILD)/%.result: unit-force
	@mkdir -p $(UNIT_BUILD)
	@verdict=FAIL; status=0; log=$(UNIT_BUILD)/$*.log; start=$$(date +%s%N); \
	if [ -z "$(UNIT_SOURCES_$*)" ]; then \
	  echo "unit: $* has no source list in tests/unit/unit.mk"; \
	else \
	  echo "unit: building $*"; \
	  $(UNIT_VERILATOR) --top-module $* -Mdir $(UNIT_BUILD)/$* -o $* $(UNIT_SOURCES_$*) tests/unit/$*.sv \
	    > $(UNIT_BUILD)/$*.build.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    tail -20 $(UNIT_BUILD)/$*.build.log; \
	  else \
	    echo "unit: running $*"; \
	    start=$$(date +%s%N); \
	    $(UNIT_BUILD)/$*/$* > $$log 2>&1 || status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1 || true); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	      verdict=PASS; \
	    else \
	      grep -v '^- ' $$log | tail -20; \
	    fi; \
	  fi; \
	fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo "$$verdict" > $@; \
	echo "unit: $* $$verdict ($$milliseconds ms)"

# build and run every bench, then fail on any failed bench
unit: $(patsubst %,$(UNIT_BUILD)/%.result,$(UNIT_BENCHES))
	@passed=$$(cat $^ /dev/null | grep -c '^PASS$$' || true); \
	failed=$$(( $(words $^) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

unit-force:
