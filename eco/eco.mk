# 1.15 GHz timing ECO on the routed base database

ECO_DIR := $(BUILD)/eco
ECO_PERIOD_PS := 869.6
ECO_REPORTS := $(ECO_DIR)/reports
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_BASE_DB=$(LAYOUT_DIR)/5_final.odb ECO_BASE_SPEF=$(LAYOUT_DIR)/5_final.spef \
  ECO_PERIOD_PS=$(ECO_PERIOD_PS) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
  LAYOUT_THREADS=$(BACKEND_THREADS)
ECO_INPUTS = $(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/5_final.spef $(LAYOUT_SDC) flow/config.tcl eco/eco.tcl \
  $(wildcard eco/round*.tcl)
ECO_TIMING_ENV = ECO_REPORTS=$(ECO_REPORTS) ECO_PERIOD_PS=$(ECO_PERIOD_PS) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(BACKEND_THREADS)
ECO_OWN_CHECKS := eco-touched eco-slvt eco-clock eco-gates eco-equiv eco-ir

.PHONY: eco eco-round0 eco-timing eco-touched eco-slvt eco-clock eco-gates eco-equiv signoff-eco signoff-eco-tool signoff-eco-own

eco: $(ECO_DIR)/6_eco.gds

$(ECO_DIR)/6_eco.sha256: $(LAYOUT_DIR)/5_final.odb FORCE
	$(call layout_hash,$(ECO_INPUTS),$(PNR) $(ECO_ENV))

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_eco.sha256
	@echo "eco: rounds on the base database"
	@mkdir -p $(ECO_REPORTS)
	@rm -f $@ $(ECO_DIR)/6_eco.def $(ECO_DIR)/6_eco.v $(ECO_DIR)/6_eco.spef
	$(ECO_ENV) $(PNR) $(PNR_LOG) $(ECO_DIR)/6_eco.log eco/eco.tcl
	@test -s $@

$(ECO_DIR)/6_eco.def $(ECO_DIR)/6_eco.v $(ECO_DIR)/6_eco.spef: $(ECO_DIR)/6_eco.odb

$(ECO_DIR)/6_eco_gds.sha256: $(ECO_DIR)/6_eco.odb FORCE
	$(call layout_hash,$(ECO_DIR)/6_eco.def flow/config.tcl flow/gds.py,$(GDS_COMMAND))

$(ECO_DIR)/6_eco.gds: $(ECO_DIR)/6_eco_gds.sha256
	@echo "eco: GDS"
	@rm -f $@
	$(GDS_COMMAND) --def $(ECO_DIR)/6_eco.def --out $@ 2>&1 | tee $(ECO_DIR)/6_eco_gds.log
	@test -s $@

# Time the frozen base at the raised clock, then the ECO database.
eco-round0: $(LAYOUT_DIR)/5_final.odb
	@mkdir -p $(ECO_REPORTS)
	$(ECO_TIMING_ENV) ECO_TAG=round0 ECO_DB=$(LAYOUT_DIR)/5_final.odb ECO_SPEF=$(LAYOUT_DIR)/5_final.spef \
	  $(PNR) eco/timing.tcl > $(ECO_DIR)/round0_timing.log 2>&1 || { tail -n 20 $(ECO_DIR)/round0_timing.log; exit 1; }
	@cat $(ECO_REPORTS)/round0_summary.txt

eco-timing: $(ECO_DIR)/6_eco.odb
	@mkdir -p $(ECO_REPORTS)
	$(ECO_TIMING_ENV) ECO_TAG=eco ECO_DB=$(ECO_DIR)/6_eco.odb ECO_SPEF=$(ECO_DIR)/6_eco.spef \
	  $(PNR) eco/timing.tcl > $(ECO_DIR)/eco_timing.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco_timing.log; exit 1; }
	@cat $(ECO_REPORTS)/eco_summary.txt

# own checks of the ECO
eco-touched: $(ECO_DIR)/6_eco.def
	$(PYTHON) scripts/eco_touched.py $(LAYOUT_DIR)/5_final.def $(ECO_DIR)/6_eco.def --limit 3.0

eco-slvt: $(ECO_DIR)/6_eco.def
	$(PYTHON) scripts/slvt_share.py $(ECO_DIR)/6_eco.def

eco-clock: $(ECO_DIR)/6_eco.odb
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_DIR)/6_eco.odb CLOCK_SPEF=$(ECO_DIR)/6_eco.spef \
	  CLOCK_REPORT_FILE=$(ECO_REPORTS)/clock_report.txt
	$(PYTHON) scripts/clock_compare.py $(LAYOUT_DIR)/reports/clock_report.txt $(ECO_REPORTS)/clock_report.txt

eco-gates: $(ECO_DIR)/6_eco.odb
	$(MAKE) --no-print-directory gate-checks GATE_DB=$(ECO_DIR)/6_eco.odb GATE_SPEF=$(ECO_DIR)/6_eco.spef \
	  GATE_REPORT=$(ECO_REPORTS)/gate_checks.txt GATE_PERIOD_PS=$(ECO_PERIOD_PS)

eco-equiv: $(ECO_DIR)/6_eco.v
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(LAYOUT_DIR)/5_final.v \
	  EQUIV_REVISED=$(ECO_DIR)/6_eco.v EQUIV_NAME=eco

# sign-off of the ECO database
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_ECO_OUT := $(BUILD)/signoff/$(TOP)_eco

signoff-eco: eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco-tool || status=1; \
	$(MAKE) --no-print-directory signoff-eco-own || status=1; \
	exit $$status

signoff-eco-tool:
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT)

signoff-eco-own:
	@mkdir -p $(BUILD)/signoff/own-eco
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/own-eco/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "own eco: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "own eco: $$check FAILED"; tail -n 15 $(BUILD)/signoff/own-eco/$$check.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

eco-ir: $(ECO_DIR)/6_eco.odb
	$(MAKE) --no-print-directory ir-check IR_DB=$(ECO_DIR)/6_eco.odb IR_SPEF=$(ECO_DIR)/6_eco.spef IR_OUT=$(ECO_DIR)/ir \
	  IR_PERIOD_PS=$(ECO_PERIOD_PS)

# Exercise the round runner's placing path: a test round resizes and adds cells on a scratch copy of the base,
# whose database is never delivered. The router must leave no marker, the edits must stay within the ECO rules,
# and the netlist must stay equal to the base.
ECO_RUNNER_DIR := $(BUILD)/eco-runner
ECO_RUNNER_ROUND := tests/cases/eco/round_resize_buffer.tcl
ECO_RUNNER_OUT := $(ECO_RUNNER_DIR)/round_test

.PHONY: eco-runner-check
eco-runner-check: $(LAYOUT_DIR)/5_final.odb
	@rm -rf $(ECO_RUNNER_DIR)
	@mkdir -p $(ECO_RUNNER_DIR)/reports
	@echo "eco-runner: test round on a copy of the base"
	$(ECO_TIMING_ENV) ECO_REPORTS=$(ECO_RUNNER_DIR)/reports ECO_IN_DB=$(LAYOUT_DIR)/5_final.odb \
	  ECO_IN_SPEF=$(LAYOUT_DIR)/5_final.spef ECO_ROUND=$(ECO_RUNNER_ROUND) ECO_OUT=$(ECO_RUNNER_OUT) \
	  $(PNR) eco/run_round.tcl > $(ECO_RUNNER_DIR)/round_test.log 2>&1 || { tail -n 20 $(ECO_RUNNER_DIR)/round_test.log; exit 1; }
	@grep -E '^round round_test: [0-9]+ swapped' $(ECO_RUNNER_DIR)/round_test.log
	@test -s $(ECO_RUNNER_OUT).odb
	$(PYTHON) scripts/router_markers.py $(ECO_RUNNER_DIR)/reports/round_test_drc.rpt
	$(PYTHON) scripts/eco_touched.py $(LAYOUT_DIR)/5_final.def $(ECO_RUNNER_OUT).def --limit 3.0 \
	  | tee $(ECO_RUNNER_DIR)/touched.txt
	@grep -qE '^eco_touched: resized +[1-9]' $(ECO_RUNNER_DIR)/touched.txt || { echo "eco-runner: no cell was resized"; exit 1; }
	@grep -qE '^eco_touched: added +[1-9]' $(ECO_RUNNER_DIR)/touched.txt || { echo "eco-runner: no cell was added"; exit 1; }
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(LAYOUT_DIR)/5_final.v \
	  EQUIV_REVISED=$(ECO_RUNNER_OUT).v EQUIV_NAME=eco-runner
	$(ECO_TIMING_ENV) ECO_REPORTS=$(ECO_RUNNER_DIR)/reports ECO_TAG=round_test ECO_DB=$(ECO_RUNNER_OUT).odb \
	  ECO_SPEF=$(ECO_RUNNER_OUT).spef $(PNR) eco/timing.tcl > $(ECO_RUNNER_DIR)/timing.log 2>&1 \
	  || { tail -n 20 $(ECO_RUNNER_DIR)/timing.log; exit 1; }
	@cat $(ECO_RUNNER_DIR)/reports/round_test_summary.txt
	@echo "eco-runner: PASS, the placing path resized and added cells and routed them without a marker"
