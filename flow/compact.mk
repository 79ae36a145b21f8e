# Compact derivative

COMPACT_DIR ?= $(BUILD)/compact
COMPACT_OVERLAY := flow/compact.tcl
COMPACT_TOP := $(TOP)_compact
COMPACT_SOURCES := signoff/$(COMPACT_TOP)_sources.toml
COMPACT_LAYOUT = $(MAKE) --no-print-directory LAYOUT_DIR=$(COMPACT_DIR) LAYOUT_OVERLAY=$(COMPACT_OVERLAY) \
  LAYOUT_PICTURE=doc/images/$(COMPACT_TOP)_placed.png ROUTED_PICTURE=doc/images/$(COMPACT_TOP)_routed.png

.PHONY: compact compact-floorplan compact-place compact-cts compact-route compact-picture compact-picture-routed \
  compact-check-floorplan compact-check-floorplan-final bump-plan-compact bump-plan-compact-check

# Build the derivative to GDS.
compact:
	$(COMPACT_LAYOUT) final

compact-floorplan compact-place compact-cts compact-route:
	$(COMPACT_LAYOUT) $(@:compact-%=%)

compact-picture:
	$(COMPACT_LAYOUT) picture

compact-picture-routed:
	$(COMPACT_LAYOUT) picture-routed

compact-check-floorplan:
	$(COMPACT_LAYOUT) check-floorplan

compact-check-floorplan-final: $(COMPACT_DIR)/5_final.def
	LAYOUT_OVERLAY=$(COMPACT_OVERLAY) python3 scripts/check_floorplan.py --def $< --settings flow/config.tcl

# Feed points of the derivative's supply nets, from its own outline and the grid settings
bump-plan-compact:
	LAYOUT_OVERLAY=$(COMPACT_OVERLAY) python3 scripts/bump_plan.py --toml $(COMPACT_SOURCES) \
	  --overlay-target bump-plan-compact

bump-plan-compact-check:
	LAYOUT_OVERLAY=$(COMPACT_OVERLAY) python3 scripts/bump_plan.py --toml $(COMPACT_SOURCES) \
	  --overlay-target bump-plan-compact --check

# Static drop of the derivative at a toggle rate of 0.1, from its own bump plan. COMPACT_IR_STAGE=2_place judges
# the placed layout on estimated wires.
COMPACT_IR_STAGE ?= 5_final
COMPACT_BUMP_PLAN = LAYOUT_OVERLAY=$(COMPACT_OVERLAY) python3 scripts/bump_plan.py --toml $(COMPACT_SOURCES) \
  --overlay-target bump-plan-compact

.PHONY: compact-ir-check
compact-ir-check:
	$(MAKE) --no-print-directory ir-check IR_DB=$(COMPACT_DIR)/$(COMPACT_IR_STAGE).odb IR_OUT=$(COMPACT_DIR)/ir_$(COMPACT_IR_STAGE) \
	  IR_SPEF=$(if $(filter 5_final,$(COMPACT_IR_STAGE)),$(COMPACT_DIR)/5_final.spef) IR_BUMP_PLAN="$(COMPACT_BUMP_PLAN)"

# Sign-off of the derivative: the command under the release bars, then the own checks
SIGNOFF_COMPACT_CONFIG := signoff/$(COMPACT_TOP).toml
SIGNOFF_COMPACT_OUT := $(BUILD)/signoff/$(COMPACT_TOP)
COMPACT_OWN_CHECKS := compact-check-floorplan compact-early compact-scan-shift compact-reset-x compact-clock-report \
  compact-gate-checks compact-slvt-share compact-setup-headroom compact-check-floorplan-final compact-ir-check

.PHONY: signoff-compact signoff-compact-tool signoff-compact-own compact-early compact-scan-shift compact-reset-x \
  compact-clock-report compact-gate-checks compact-slvt-share compact-setup-headroom

signoff-compact: compact
	@status=0; \
	$(MAKE) --no-print-directory signoff-compact-tool SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory signoff-compact-own || status=1; \
	exit $$status

signoff-compact-tool:
	signoff run $(SIGNOFF_COMPACT_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_COMPACT_OUT)

signoff-compact-own:
	@mkdir -p $(BUILD)/signoff/own-compact
	@passed=0; failed=0; \
	for check in $(COMPACT_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/own-compact/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "own compact: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "own compact: $$check FAILED"; tail -n 15 $(BUILD)/signoff/own-compact/$$check.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# constraints and taps of the placed derivative
compact-early: $(COMPACT_DIR)/2_place.def
	signoff run $(SIGNOFF_COMPACT_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff/$(COMPACT_TOP)_early

compact-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_DIR)/5_final.v \
	  SCAN_CHAINS=$(COMPACT_DIR)/scan_chains_ordered.txt SCAN_BUILD=$(BUILD)/scan-compact

# The derivative has the base's RTL, so the four-state reset run is the base's, repeated in a folder of its own.
compact-reset-x:
	$(MAKE) --no-print-directory reset-x RESET_BUILD=$(BUILD)/reset-compact

compact-clock-report compact-gate-checks compact-slvt-share compact-setup-headroom:
	$(COMPACT_LAYOUT) $(@:compact-%=%)
