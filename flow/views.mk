# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_REVISIONS ?= base eco 1250 compact
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_UNDRIVEN_SDC := $(VIEWS_DIR)/sdc/$(TOP)_func_undriven.sdc
VIEWS_SDC_HELPER := $(SDC_DIR)/sdc.tcl
VIEWS_LIBERTY_INPUTS = $(filter-out FORCE,$^) $(VIEWS_SDC_HELPER) flow/views_liberty.tcl flow/config.tcl
VIEWS_SDC_INPUTS = $(filter-out FORCE,$^) $(VIEWS_SDC_HELPER) flow/views_sdc.tcl flow/config.tcl

# base revision, 1.10 GHz
VIEWS_BASE_DIR ?= $(LAYOUT_DIR)
VIEWS_BASE_STAGE ?= 5_final
VIEWS_BASE_PERIOD ?= 909.0
VIEWS_BASE_OUT ?= $(VIEWS_DIR)/base

# ECO revision, 1.15 GHz
VIEWS_ECO_DIR ?= $(BUILD)/eco
VIEWS_ECO_STAGE ?= 6_eco
VIEWS_ECO_PERIOD ?= 869.6
VIEWS_ECO_OUT ?= $(VIEWS_DIR)/eco

# 1.25 GHz speed grade, the last ECO round
VIEWS_1250_DIR ?= $(GRADE_DIR)
VIEWS_1250_STAGE ?= $(notdir $(GRADE_FINAL))
VIEWS_1250_PERIOD ?= $(GRADE_PERIOD_PS)
VIEWS_1250_OUT ?= $(VIEWS_DIR)/1250

# compact derivative, 1.10 GHz, built as hirta_mtm and renamed after sign-off
COMPACT_DIR ?= $(BUILD)/compact
VIEWS_COMPACT_DIR ?= $(COMPACT_DIR)
VIEWS_COMPACT_STAGE ?= 5_final
VIEWS_COMPACT_PERIOD ?= 909.0
VIEWS_COMPACT_OUT ?= $(VIEWS_DIR)/compact/signed
VIEWS_COMPACT_NAME ?= $(TOP)_compact
VIEWS_COMPACT_RENAMED ?= $(VIEWS_DIR)/compact

.PHONY: views views-check

views: $(addprefix views-,$(VIEWS_REVISIONS))

views-check: $(addprefix views-check-,$(VIEWS_REVISIONS))

# Drop the driving cell from the functional constraints for the timing views. The model counts the clock port's
# driving cell into every arc, and the top brings its own.
$(VIEWS_UNDRIVEN_SDC): FORCE
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(SDC_FUNC) > $@.new
	@if grep -n set_driving_cell $@.new; then echo "views: set_driving_cell is left in $@.new"; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: wrote $@"; fi

# Hash an input of the views once a run, and stop on a missing or empty one.
define views_input
	@test -s $(1) || { echo "views: $(1) is missing or empty"; exit 1; }
	$(call layout_hash,$(1),input)
endef

# Rules of one revision: $(1) is its name, $(2) the same in capitals.
define views_revision
VIEWS_$(2)_ODB ?= $$(VIEWS_$(2)_DIR)/$$(VIEWS_$(2)_STAGE).odb
VIEWS_$(2)_GDS ?= $$(VIEWS_$(2)_DIR)/$$(VIEWS_$(2)_STAGE).gds
VIEWS_$(2)_SPEF ?= $$(VIEWS_$(2)_DIR)/$$(VIEWS_$(2)_STAGE).spef
VIEWS_$(2)_LIBS = $$(VIEWS_CORNERS:%=$$(VIEWS_$(2)_OUT)/$(TOP)_%.lib)
VIEWS_$(2)_SPEFS = $$(VIEWS_CORNERS:%=$$(VIEWS_$(2)_OUT)/$(TOP)_%.spef)
VIEWS_$(2)_SDCS = $$(VIEWS_MODES:%=$$(VIEWS_$(2)_OUT)/$(TOP)_%.sdc)

.PHONY: views-$(1) views-check-$(1)

views-$(1): $$(addprefix $$(VIEWS_$(2)_OUT)/$(TOP),.gds .lef .v) $$(VIEWS_$(2)_LIBS) $$(VIEWS_$(2)_SPEFS) $$(VIEWS_$(2)_SDCS)

# Check after the build when both are asked for, also under -j.
views-check-$(1): | $$(if $$(filter views views-$(1),$$(MAKECMDGOALS)),views-$(1))
	python3 scripts/views_check.py --dir $$(VIEWS_$(2)_OUT) --top $(TOP) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES)

$$(VIEWS_$(2)_OUT)/hash/odb.sha256: FORCE
	$$(call views_input,$$(VIEWS_$(2)_ODB))

$$(VIEWS_$(2)_OUT)/hash/gds.sha256: FORCE
	$$(call views_input,$$(VIEWS_$(2)_GDS))

$$(VIEWS_$(2)_OUT)/hash/spef.sha256: FORCE
	$$(call views_input,$$(VIEWS_$(2)_SPEF))

# GDS, SRAMs included as the kit lays them
$$(VIEWS_$(2)_OUT)/$(TOP).gds: $$(VIEWS_$(2)_OUT)/hash/gds.sha256
	cp $$(VIEWS_$(2)_GDS) $$@.part
	@mv $$@.part $$@

# abstract and netlist
$$(VIEWS_$(2)_OUT)/hash/$(TOP).lef.sha256: $$(VIEWS_$(2)_OUT)/hash/odb.sha256 FORCE
	$$(call layout_hash,$$< flow/views_lef.tcl flow/config.tcl,$$(PNR))

$$(VIEWS_$(2)_OUT)/$(TOP).lef $$(VIEWS_$(2)_OUT)/$(TOP).v &: $$(VIEWS_$(2)_OUT)/hash/$(TOP).lef.sha256
	@echo "views: $(1) abstract and netlist"
	@mkdir -p $$(VIEWS_$(2)_OUT)/logs
	VIEWS_DB=$$(VIEWS_$(2)_ODB) VIEWS_LEF=$$(VIEWS_$(2)_OUT)/$(TOP).lef.part \
	  VIEWS_NETLIST=$$(VIEWS_$(2)_OUT)/$(TOP).v.part \
	  $$(PNR) $$(PNR_LOG) $$(VIEWS_$(2)_OUT)/logs/$(TOP).lef.log flow/views_lef.tcl
	@mv $$(VIEWS_$(2)_OUT)/$(TOP).lef.part $$(VIEWS_$(2)_OUT)/$(TOP).lef
	@mv $$(VIEWS_$(2)_OUT)/$(TOP).v.part $$(VIEWS_$(2)_OUT)/$(TOP).v

# Liberty, one session a corner
$$(VIEWS_CORNERS:%=$$(VIEWS_$(2)_OUT)/hash/$(TOP)_%.lib.sha256): $$(VIEWS_$(2)_OUT)/hash/$(TOP)_%.lib.sha256: \
  $$(VIEWS_$(2)_OUT)/hash/odb.sha256 $$(VIEWS_$(2)_OUT)/hash/spef.sha256 $$(VIEWS_UNDRIVEN_SDC) FORCE
	$$(call layout_hash,$$(VIEWS_LIBERTY_INPUTS),$$(PNR) corner=$$* period=$$(VIEWS_$(2)_PERIOD))

$$(VIEWS_$(2)_LIBS): $$(VIEWS_$(2)_OUT)/$(TOP)_%.lib: $$(VIEWS_$(2)_OUT)/hash/$(TOP)_%.lib.sha256
	@echo "views: $(1) timing view at the $$* corner"
	@mkdir -p $$(VIEWS_$(2)_OUT)/logs
	VIEWS_CORNER=$$* VIEWS_DB=$$(VIEWS_$(2)_ODB) VIEWS_SPEF=$$(VIEWS_$(2)_SPEF) VIEWS_SDC=$$(VIEWS_UNDRIVEN_SDC) \
	  VIEWS_PERIOD=$$(VIEWS_$(2)_PERIOD) VIEWS_LIBERTY=$$@.part \
	  $$(PNR) $$(PNR_LOG) $$(VIEWS_$(2)_OUT)/logs/$(TOP)_$$*.lib.log flow/views_liberty.tcl
	@mv $$@.part $$@

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$$(VIEWS_$(2)_SPEFS): $$(VIEWS_$(2)_OUT)/hash/spef.sha256
	cp $$(VIEWS_$(2)_SPEF) $$@.part
	@mv $$@.part $$@

# constraints by mode, with the reference pins of the port budgets resolved
$$(VIEWS_MODES:%=$$(VIEWS_$(2)_OUT)/hash/$(TOP)_%.sdc.sha256): $$(VIEWS_$(2)_OUT)/hash/$(TOP)_%.sdc.sha256: \
  $$(VIEWS_$(2)_OUT)/hash/odb.sha256 $$(VIEWS_$(2)_OUT)/hash/spef.sha256 constraints/$(TOP)_%.sdc FORCE
	$$(call layout_hash,$$(VIEWS_SDC_INPUTS),$$(PNR) period=$$(VIEWS_$(2)_PERIOD))

$$(VIEWS_$(2)_SDCS): $$(VIEWS_$(2)_OUT)/$(TOP)_%.sdc: $$(VIEWS_$(2)_OUT)/hash/$(TOP)_%.sdc.sha256
	@echo "views: $(1) constraints of the $$* mode"
	@mkdir -p $$(VIEWS_$(2)_OUT)/logs
	VIEWS_DB=$$(VIEWS_$(2)_ODB) VIEWS_SPEF=$$(VIEWS_$(2)_SPEF) VIEWS_MODE_SDC=constraints/$(TOP)_$$*.sdc \
	  VIEWS_PERIOD=$$(VIEWS_$(2)_PERIOD) VIEWS_SDC_OUT=$$@.part \
	  $$(PNR) $$(PNR_LOG) $$(VIEWS_$(2)_OUT)/logs/$(TOP)_$$*.sdc.log flow/views_sdc.tcl
	@mv $$@.part $$@
endef

$(eval $(call views_revision,base,BASE))
$(eval $(call views_revision,eco,ECO))
$(eval $(call views_revision,1250,1250))
$(eval $(call views_revision,compact,COMPACT))

# Rename the compact views into their own cell name. The sign-off command judges the layout as hirta_mtm, so only
# the hand-off copies change, and the top cannot pair a view of one footprint with one of the other.
VIEWS_COMPACT_VIEWS = $(addprefix $(VIEWS_COMPACT_RENAMED)/$(VIEWS_COMPACT_NAME),.gds .lef .v \
  $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=_%.sdc))

.PHONY: views-check-compact-renamed

views-compact: $(VIEWS_COMPACT_VIEWS)

$(VIEWS_COMPACT_VIEWS): $(VIEWS_COMPACT_RENAMED)/$(VIEWS_COMPACT_NAME)%: $(VIEWS_COMPACT_OUT)/$(TOP)% scripts/views_rename.py
	@mkdir -p $(@D)
	python3 scripts/views_rename.py --old $(TOP) --new $(VIEWS_COMPACT_NAME) $< $@.part
	@mv $@.part $@

# one cell name across the renamed views, each equal to its signed-off view but for the name
views-check-compact: views-check-compact-renamed

views-check-compact-renamed: | $(if $(filter views views-compact,$(MAKECMDGOALS)),views-compact)
	python3 scripts/views_check.py --dir $(VIEWS_COMPACT_RENAMED) --top $(VIEWS_COMPACT_NAME) --corners $(VIEWS_CORNERS) \
	  --modes $(VIEWS_MODES) --signed $(VIEWS_COMPACT_OUT) --signed-top $(TOP)
