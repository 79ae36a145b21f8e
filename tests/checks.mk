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
