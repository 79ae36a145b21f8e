# Scan shift and reset checks

PYTHON ?= python3
SCAN_NETLIST ?= $(BUILD)/layout/2_place.v
SCAN_CHAINS ?= $(BUILD)/layout/scan_chains.txt
SCAN_BUILD ?= $(BUILD)/scan
RESET_BUILD ?= $(BUILD)/reset
RESET_NETLIST ?=

.PHONY: scan-shift reset-x

# shift a pattern through every chain of the netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_BUILD) \
	  --simulator '$(SIM)'

# reset the RTL, or RESET_NETLIST if given, in four states and watch the control outputs
reset-x:
	$(PYTHON) tests/reset/reset_x.py --out $(RESET_BUILD) --simulator '$(SIM)' \
	  $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST))

# Judge the drop maps of the good case and of bad ones, which must fail.
.PHONY: ir-judge-selftest
ir-judge-selftest:
	@wrong=0; \
	for case in good over unparsed missing; do \
	  if $(PYTHON) scripts/ir_judge.py tests/cases/ir/$$case > $(BUILD)/ir_judge_$$case.log 2>&1; then got=pass; \
	  else got=fail; fi; \
	  want=fail; [ $$case = good ] && want=pass; \
	  echo "ir-judge: $$case $$got, expected $$want"; \
	  [ $$got = $$want ] || wrong=$$((wrong + 1)); \
	done; \
	test $$wrong -eq 0
