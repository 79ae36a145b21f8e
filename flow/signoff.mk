# Sign-off of the revisions and the compact derivative

SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
OWN_CHECKS := scan-shift-final reset-x clock-report gate-checks slvt-share setup-headroom check-floorplan-final ir-check

.PHONY: signoff signoff-tool signoff-own $(addprefix own-,$(OWN_CHECKS))

# Rebuild the three revisions and the compact derivative to GDS, then run the sign-off command on each, every own
# check, the mutant proofs and the survivors' check, and build the views, even after a failure, so that one run lists
# all misses. Two sign-off runs go side by side at most, since three do not fit in memory, and the next starts when
# one ends.
# Each run and the proofs keep their log in the sign-off folder.
SIGNOFF_REVISIONS := base compact eco 1250

signoff: final eco eco1250 compact
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_REVISIONS:%=signoff-run-%) > $(BUILD)/signoff/runs.log 2>&1 & runs=$$!; \
	$(MAKE) --no-print-directory mutant-proofs mutant-survivors > $(BUILD)/signoff/mutants.log 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory signoff-eco-own || status=1; \
	$(MAKE) --no-print-directory signoff-1250-own || status=1; \
	$(MAKE) --no-print-directory signoff-compact-own || status=1; \
	$(MAKE) --no-print-directory eco-round0 eco-timing eco1250-round0 eco1250-timing || status=1; \
	$(MAKE) --no-print-directory views views-check || status=1; \
	wait $$runs || status=1; \
	for job in $(SIGNOFF_REVISIONS); do \
	  echo "signoff: $$job $$(tail -n 1 $(BUILD)/signoff/$$job.log)"; \
	  tail -n 40 $(BUILD)/signoff/$$job.log; \
	done; \
	if wait $$proofs; then echo "signoff: mutants passed"; else status=1; echo "signoff: mutants FAILED"; fi; \
	tail -n 40 $(BUILD)/signoff/mutants.log; \
	exit $$status

# one sign-off run a revision, with its log
.PHONY: $(SIGNOFF_REVISIONS:%=signoff-run-%)
# The base is released, so its run applies the release bars, under which nothing may be open. SIGNOFF_RECORD=--record
# makes every run write its figures to runs/signoff.csv, after a change that moves them. The command takes --record
# only in a run without --release, since a release run compares its figures with the record.
SIGNOFF_RELEASE = $(if $(strip $(SIGNOFF_RECORD)),,--release)
SIGNOFF_BASE_FLAGS ?= $(SIGNOFF_RELEASE)
SIGNOFF_RECORD ?=

signoff-run-base:
	$(MAKE) --no-print-directory signoff-tool SIGNOFF_FLAGS="$(SIGNOFF_BASE_FLAGS) $(SIGNOFF_RECORD)" \
	  > $(BUILD)/signoff/base.log 2>&1

# The derivative is a product of its own and is released like the base.
signoff-run-compact:
	$(MAKE) --no-print-directory signoff-compact-tool SIGNOFF_FLAGS="$(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)" \
	  > $(BUILD)/signoff/compact.log 2>&1

signoff-run-eco:
	$(MAKE) --no-print-directory signoff-eco-tool SIGNOFF_FLAGS="$(SIGNOFF_RECORD)" > $(BUILD)/signoff/eco.log 2>&1

signoff-run-1250:
	$(MAKE) --no-print-directory signoff-1250-tool SIGNOFF_FLAGS="$(SIGNOFF_RECORD)" > $(BUILD)/signoff/1250.log 2>&1

SIGNOFF_FLAGS ?=

signoff-tool:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

signoff-own:
	@mkdir -p $(BUILD)/signoff/own
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check > $(BUILD)/signoff/own/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "own: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "own: $$check FAILED"; tail -n 15 $(BUILD)/signoff/own/$$check.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/5_final.v \
	  SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains_ordered.txt

own-reset-x:
	$(MAKE) --no-print-directory reset-x

own-clock-report:
	$(MAKE) --no-print-directory clock-report

own-gate-checks:
	$(MAKE) --no-print-directory gate-checks

own-slvt-share:
	$(MAKE) --no-print-directory slvt-share

own-setup-headroom:
	$(MAKE) --no-print-directory setup-headroom

own-ir-check:
	$(MAKE) --no-print-directory ir-check

own-check-floorplan-final:
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/5_final.def --settings flow/config.tcl

# Feed points of the supply nets, from the bump plan and the grid settings
.PHONY: bump-plan bump-plan-check
bump-plan:
	python3 scripts/bump_plan.py --toml signoff/$(TOP)_sources.toml

bump-plan-check:
	python3 scripts/bump_plan.py --toml signoff/$(TOP)_sources.toml --check

# Static drop of each rail from the bump plan, at the typical corner, with the power that the timer propagates from
# a toggle rate at the inputs. It gives the drop for an activity that does not rest on one workload run, which loads
# the logic about twice as heavily as the workload that the sign-off command's drop check uses.
IR_DB ?= $(LAYOUT_DIR)/5_final.odb
IR_SPEF ?= $(LAYOUT_DIR)/5_final.spef
IR_OUT ?= $(LAYOUT_DIR)/ir
IR_INPUT_ACTIVITY := 0.1
IR_PERIOD_PS ?= 909.0

.PHONY: ir-check
IR_BUMP_PLAN ?= python3 scripts/bump_plan.py --toml signoff/$(TOP)_sources.toml

ir-check: $(IR_DB)
	$(IR_BUMP_PLAN) --check --vsrc $(IR_OUT)/sources
	IR_DB=$(IR_DB) IR_SPEF=$(IR_SPEF) IR_OUT=$(IR_OUT) IR_SOURCES=$(IR_OUT)/sources \
	  IR_INPUT_ACTIVITY=$(IR_INPUT_ACTIVITY) IR_PERIOD_PS=$(IR_PERIOD_PS) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(BACKEND_THREADS) \
	  $(PNR) $(PNR_LOG) $(IR_OUT)/ir_check.log scripts/ir_check.tcl > /dev/null
	@grep -E '^(Total|Macro)' $(IR_OUT)/power.rpt
	python3 scripts/ir_judge.py $(IR_OUT)

# Router against sign-off setup slack on the 200 worst endpoints, functional mode, slow corner, of a routed layout
# and the sign-off command's run on it
SLACK_LAYOUT ?= $(LAYOUT_DIR)
SLACK_SIGNOFF ?= $(SIGNOFF_OUT)

.PHONY: slack-compare
slack-compare:
	@mkdir -p $(SLACK_LAYOUT)/reports
	SLACK_DB=$(SLACK_LAYOUT)/5_final.odb SLACK_SPEF=$(SLACK_LAYOUT)/5_final.spef SLACK_SDC=$(SDC_FUNC) \
	  SLACK_OUT=$(SLACK_LAYOUT)/reports/router_setup_slow.txt $(PNR) scripts/slack_endpoints.tcl > /dev/null
	python3 scripts/slack_compare.py $(SLACK_LAYOUT)/reports/router_setup_slow.txt $(SLACK_SIGNOFF)/timing/func/SS/sta.tsv

# The clk reference register of the port budgets, with its arrival against the mean arrival, as the routing stage's
# repair reads the constraints on its global routes and as sign-off reads them on the extracted layout
.PHONY: budget-reference
budget-reference: $(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/5_final.odb
	@for stage in route final; do \
	  if [ $$stage = route ]; then db=$(LAYOUT_DIR)/3_cts.odb; else db=$(LAYOUT_DIR)/5_final.odb; fi; \
	  REFERENCE_DB=$$db REFERENCE_SPEF=$(LAYOUT_DIR)/5_final.spef REFERENCE_SDC=$(SDC_FUNC) REFERENCE_STAGE=$$stage \
	    REFERENCE_THREADS=$(BACKEND_THREADS) $(PNR) scripts/budget_reference.tcl > $(LAYOUT_DIR)/reports/budget_reference_$$stage.log 2>&1; \
	  grep '^budget_reference:' $(LAYOUT_DIR)/reports/budget_reference_$$stage.log; \
	  if grep -q '^budget_reference: FAIL' $(LAYOUT_DIR)/reports/budget_reference_$$stage.log || \
	     [ $$(grep -c '^budget_reference: ' $(LAYOUT_DIR)/reports/budget_reference_$$stage.log) -ne 2 ]; then \
	    tail -n 5 $(LAYOUT_DIR)/reports/budget_reference_$$stage.log; exit 1; fi; \
	done
