# 1.25 GHz speed grade: timing ECO rounds on the routed base database

GRADE_DIR := $(BUILD)/eco1250
GRADE_PERIOD_PS := 800.0
GRADE_REPORTS := $(GRADE_DIR)/reports
GRADE_ROUNDS := $(basename $(notdir $(sort $(wildcard eco/grade1250/round*.tcl))))
GRADE_FINAL := $(GRADE_DIR)/$(lastword $(GRADE_ROUNDS))
GRADE_ENV = ECO_REPORTS=$(GRADE_REPORTS) ECO_PERIOD_PS=$(GRADE_PERIOD_PS) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(BACKEND_THREADS)
GRADE_OWN_CHECKS := eco1250-touched eco1250-slvt eco1250-clock eco1250-gates eco1250-equiv eco1250-ir

.PHONY: eco1250 eco1250-round0 eco1250-timing signoff-1250-tool signoff-1250-own $(GRADE_OWN_CHECKS)

eco1250: $(GRADE_FINAL).gds

# One round: $(1) its name, $(2) the database it starts from (without the extension).
define grade_round
$(GRADE_DIR)/$(1).sha256: $(2).odb FORCE
	$$(call layout_hash,$(2).def $(2).spef $(LAYOUT_SDC) flow/config.tcl eco/run_round.tcl eco/grade1250/$(1).tcl,$$(PNR) $$(GRADE_ENV))

$(GRADE_DIR)/$(1).odb: $(GRADE_DIR)/$(1).sha256
	@echo "eco1250: $(1) on $(2)"
	@mkdir -p $(GRADE_REPORTS)
	@rm -f $$@ $(GRADE_DIR)/$(1).def $(GRADE_DIR)/$(1).v $(GRADE_DIR)/$(1).spef
	$$(GRADE_ENV) ECO_IN_DB=$(2).odb ECO_IN_SPEF=$(2).spef ECO_ROUND=eco/grade1250/$(1).tcl ECO_OUT=$(GRADE_DIR)/$(1) \
	  $$(PNR) $$(PNR_LOG) $(GRADE_DIR)/$(1).log eco/run_round.tcl
	@test -s $$@

$(GRADE_DIR)/$(1).def $(GRADE_DIR)/$(1).v $(GRADE_DIR)/$(1).spef: $(GRADE_DIR)/$(1).odb
endef

# Chain the rounds, each on the database of the one before.
GRADE_PREVIOUS := $(LAYOUT_DIR)/5_final
define grade_chain
$(eval $(call grade_round,$(1),$(GRADE_PREVIOUS)))
$(eval GRADE_PREVIOUS := $(GRADE_DIR)/$(1))
endef
$(foreach round,$(GRADE_ROUNDS),$(eval $(call grade_chain,$(round))))

$(GRADE_FINAL)_gds.sha256: $(GRADE_FINAL).odb FORCE
	$(call layout_hash,$(GRADE_FINAL).def flow/config.tcl flow/gds.py,$(GDS_COMMAND))

$(GRADE_FINAL).gds: $(GRADE_FINAL)_gds.sha256
	@echo "eco1250: GDS"
	@rm -f $@
	$(GDS_COMMAND) --def $(GRADE_FINAL).def --out $@ 2>&1 | tee $(GRADE_FINAL)_gds.log
	@test -s $@

# Time the frozen base at 800 ps, then every round.
eco1250-round0: $(LAYOUT_DIR)/5_final.odb
	@mkdir -p $(GRADE_REPORTS)
	$(GRADE_ENV) ECO_TAG=round0 ECO_DB=$(LAYOUT_DIR)/5_final.odb ECO_SPEF=$(LAYOUT_DIR)/5_final.spef \
	  $(PNR) eco/timing.tcl > $(GRADE_DIR)/round0_timing.log 2>&1 || { tail -n 20 $(GRADE_DIR)/round0_timing.log; exit 1; }
	@cat $(GRADE_REPORTS)/round0_summary.txt

eco1250-timing: $(GRADE_ROUNDS:%=$(GRADE_DIR)/%.odb)
	@mkdir -p $(GRADE_REPORTS)
	@for round in $(GRADE_ROUNDS); do \
	  $(GRADE_ENV) ECO_TAG=$$round ECO_DB=$(GRADE_DIR)/$$round.odb ECO_SPEF=$(GRADE_DIR)/$$round.spef \
	    $(PNR) eco/timing.tcl > $(GRADE_DIR)/$${round}_timing.log 2>&1 || { tail -n 20 $(GRADE_DIR)/$${round}_timing.log; exit 1; }; \
	  echo "$$round"; cat $(GRADE_REPORTS)/$${round}_summary.txt; \
	done

# own checks of the speed grade, on its last round
eco1250-touched: $(GRADE_FINAL).def
	$(PYTHON) scripts/eco_touched.py $(LAYOUT_DIR)/5_final.def $(GRADE_FINAL).def --limit 3.0

eco1250-slvt: $(GRADE_FINAL).def
	$(PYTHON) scripts/slvt_share.py $(GRADE_FINAL).def

eco1250-clock: $(GRADE_FINAL).odb
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(GRADE_FINAL).odb CLOCK_SPEF=$(GRADE_FINAL).spef \
	  CLOCK_REPORT_FILE=$(GRADE_REPORTS)/clock_report.txt
	$(PYTHON) scripts/clock_compare.py $(LAYOUT_DIR)/reports/clock_report.txt $(GRADE_REPORTS)/clock_report.txt

eco1250-gates: $(GRADE_FINAL).odb
	$(MAKE) --no-print-directory gate-checks GATE_DB=$(GRADE_FINAL).odb GATE_SPEF=$(GRADE_FINAL).spef \
	  GATE_REPORT=$(GRADE_REPORTS)/gate_checks.txt GATE_PERIOD_PS=$(GRADE_PERIOD_PS)

# every round's netlist against the frozen base
eco1250-equiv: $(GRADE_ROUNDS:%=$(GRADE_DIR)/%.v)
	@for round in $(GRADE_ROUNDS); do \
	  $(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(LAYOUT_DIR)/5_final.v \
	    EQUIV_REVISED=$(GRADE_DIR)/$$round.v EQUIV_NAME=eco1250_$$round || exit 1; \
	done

eco1250-ir: $(GRADE_FINAL).odb
	$(MAKE) --no-print-directory ir-check IR_DB=$(GRADE_FINAL).odb IR_SPEF=$(GRADE_FINAL).spef IR_OUT=$(GRADE_DIR)/ir \
	  IR_PERIOD_PS=$(GRADE_PERIOD_PS)

# sign-off of the last round
SIGNOFF_1250_CONFIG := signoff/$(TOP)_1250.toml
SIGNOFF_1250_OUT := $(BUILD)/signoff/$(TOP)_1250

signoff-1250-tool:
	signoff run $(SIGNOFF_1250_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_1250_OUT)

signoff-1250-own:
	@mkdir -p $(BUILD)/signoff/own-1250
	@passed=0; failed=0; \
	for check in $(GRADE_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/own-1250/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "own 1250: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "own 1250: $$check FAILED"; tail -n 15 $(BUILD)/signoff/own-1250/$$check.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
