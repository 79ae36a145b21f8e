# Layout stages

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FUNC)
LAYOUT_PICTURE ?= doc/images/$(TOP)_placed.png
OPENROAD ?= openroad
LAYOUT_OVERLAY ?=
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)$(if $(LAYOUT_OVERLAY), \
  LAYOUT_OVERLAY=$(LAYOUT_OVERLAY))

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) flow/config.tcl flow/floorplan.tcl flow/pdn.tcl flow/macro_place.py \
  flow/flow_settings.py scripts/bump_plan.py $(LAYOUT_OVERLAY)
PLACE_INPUTS = $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_SDC) flow/config.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_common.tcl \
  flow/scan_stitch.tcl flow/sram_gates.tcl $(LAYOUT_OVERLAY)

.PHONY: floorplan place picture check-floorplan FORCE
FORCE:

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(LAYOUT_DIR)/2_place.odb

# Hash a stage's inputs and touch the hash file only when a hash changes, so
# that new dates alone redo no stage. A second argument replaces the command
# that is hashed with them.
define layout_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(or $(2),$(PNR) $(LAYOUT_ENV))' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(basename $(@F)) changed"; fi
endef

$(LAYOUT_DIR)/1_floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	$(call layout_hash,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	@echo "layout: floorplan of $(LAYOUT_NETLIST)"
	@test -s $(LAYOUT_NETLIST)
	@rm -f $@ $(LAYOUT_DIR)/1_floorplan.def
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl
	@test -s $@

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/2_place.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call layout_hash,$(PLACE_INPUTS))

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/2_place.sha256
	@echo "layout: placement"
	@rm -f $@ $(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(LAYOUT_DIR)/2_place.log flow/place.tcl
	@test -s $@

$(LAYOUT_DIR)/2_place.def: $(LAYOUT_DIR)/2_place.odb

check-floorplan: $(LAYOUT_DIR)/2_place.def
	$(if $(LAYOUT_OVERLAY),LAYOUT_OVERLAY=$(LAYOUT_OVERLAY) )python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/2_place.def \
	  --settings flow/config.tcl

picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/2_place.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(@D)
	LAYOUT_DEF=$(LAYOUT_DIR)/2_place.def LAYOUT_RENDERED=$(LAYOUT_DIR)/2_place.ppm LAYOUT_PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(LAYOUT_DIR)/2_place.ppm $@ --width 800

# Clock tree, routing and the final stage

BACKEND_THREADS := 8
LAYOUT_SHIFT_SDC ?= $(SDC_SHIFT)
BACKEND_ENV = $(LAYOUT_ENV) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(BACKEND_THREADS) \
  CTS_SKEW_OPTION=$(PNR_CTS_SKEW_OPTION) NET_LAYERS_HOOK=$(PNR_NET_LAYERS)
ROUTED_PICTURE ?= doc/images/$(TOP)_routed.png

CTS_INPUTS = $(LAYOUT_DIR)/2_place.def $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) flow/config.tcl flow/cts.tcl flow/scan_common.tcl flow/scan_order.tcl flow/hold_classes.tcl flow/sram_gates.tcl \
  $(LAYOUT_OVERLAY)
ROUTE_INPUTS = $(LAYOUT_DIR)/3_cts.def $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) flow/config.tcl flow/route.tcl flow/hold_classes.tcl \
  flow/channel_zones.tcl $(PNR_NET_LAYERS) $(LAYOUT_OVERLAY)
FINAL_INPUTS = $(LAYOUT_DIR)/4_route.def $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) flow/config.tcl flow/finish.tcl $(LAYOUT_OVERLAY)
GDS_INPUTS = $(LAYOUT_DIR)/5_final.def flow/config.tcl flow/gds.py $(LAYOUT_OVERLAY)

.PHONY: cts route final clock-report slvt-share setup-headroom picture-routed

cts: $(LAYOUT_DIR)/3_cts.odb

route: $(LAYOUT_DIR)/4_route.odb

final: $(LAYOUT_DIR)/5_final.gds

$(LAYOUT_DIR)/3_cts.sha256: $(LAYOUT_DIR)/2_place.odb FORCE
	$(call layout_hash,$(CTS_INPUTS),$(PNR) $(BACKEND_ENV))

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.sha256
	@echo "layout: clock tree"
	@rm -f $@ $(LAYOUT_DIR)/3_cts.def
	$(BACKEND_ENV) $(PNR) $(PNR_LOG) $(LAYOUT_DIR)/3_cts.log flow/cts.tcl
	@test -s $@

$(LAYOUT_DIR)/3_cts.def: $(LAYOUT_DIR)/3_cts.odb

$(LAYOUT_DIR)/4_route.sha256: $(LAYOUT_DIR)/3_cts.odb FORCE
	$(call layout_hash,$(ROUTE_INPUTS),$(PNR) $(BACKEND_ENV))

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/4_route.sha256
	@echo "layout: routing"
	@rm -f $@ $(LAYOUT_DIR)/4_route.def $(LAYOUT_DIR)/4_route.v
	$(BACKEND_ENV) $(PNR) $(PNR_LOG) $(LAYOUT_DIR)/4_route.log flow/route.tcl
	@test -s $@

$(LAYOUT_DIR)/4_route.def: $(LAYOUT_DIR)/4_route.odb

$(LAYOUT_DIR)/5_final.sha256: $(LAYOUT_DIR)/4_route.odb FORCE
	$(call layout_hash,$(FINAL_INPUTS),$(PNR) $(BACKEND_ENV))

$(LAYOUT_DIR)/5_final.odb: $(LAYOUT_DIR)/5_final.sha256
	@echo "layout: final database, netlist and parasitics"
	@rm -f $@ $(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/5_final.v $(LAYOUT_DIR)/5_final.spef
	$(BACKEND_ENV) $(PNR) $(PNR_LOG) $(LAYOUT_DIR)/5_final.log flow/finish.tcl
	@test -s $@

$(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/5_final.v $(LAYOUT_DIR)/5_final.spef: $(LAYOUT_DIR)/5_final.odb

GDS_COMMAND = $(if $(LAYOUT_OVERLAY),LAYOUT_OVERLAY=$(LAYOUT_OVERLAY) )python3 flow/gds.py --settings flow/config.tcl

$(LAYOUT_DIR)/5_final_gds.sha256: $(LAYOUT_DIR)/5_final.odb FORCE
	$(call layout_hash,$(GDS_INPUTS),$(GDS_COMMAND))

$(LAYOUT_DIR)/5_final.gds: $(LAYOUT_DIR)/5_final_gds.sha256
	@echo "layout: GDS"
	@rm -f $@
	$(GDS_COMMAND) --def $(LAYOUT_DIR)/5_final.def --out $@ 2>&1 | tee $(LAYOUT_DIR)/5_final_gds.log
	@test -s $@

# Measure the clock over every sink at three corners, on the routed parasitics.
CLOCK_DB ?= $(LAYOUT_DIR)/5_final.odb
CLOCK_SPEF ?= $(LAYOUT_DIR)/5_final.spef
CLOCK_LIMITS ?=
CLOCK_REPORT_FILE ?= $(LAYOUT_DIR)/reports/clock_report.txt

# CLOCK_SDC sets the constraints of the report alone. A changed LAYOUT_SDC would rebuild the layout first.
CLOCK_SDC ?= $(LAYOUT_SDC)

clock-report: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CLOCK_REPORT_FILE) \
	  $(CLOCK_LIMITS) $(BACKEND_ENV) LAYOUT_SDC=$(CLOCK_SDC) $(PNR) scripts/clock_report.tcl

SLVT_SOURCE ?= $(LAYOUT_DIR)/5_final.def

slvt-share: $(SLVT_SOURCE)
	python3 scripts/slvt_share.py $(SLVT_SOURCE)

HEADROOM_DB ?= $(LAYOUT_DIR)/5_final.odb
HEADROOM_SPEF ?= $(LAYOUT_DIR)/5_final.spef

setup-headroom: $(HEADROOM_DB)
	HEADROOM_DB=$(HEADROOM_DB) HEADROOM_SPEF=$(HEADROOM_SPEF) HEADROOM_REPORT=$(LAYOUT_DIR)/reports/setup_headroom.txt \
	  $(BACKEND_ENV) $(PNR) scripts/setup_headroom.tcl

# Time the enable of every SRAM clock gate in both modes at three corners, on the routed parasitics.
GATE_DB ?= $(LAYOUT_DIR)/5_final.odb
GATE_SPEF ?= $(LAYOUT_DIR)/5_final.spef
GATE_REPORT ?= $(LAYOUT_DIR)/reports/gate_checks.txt
GATE_PERIOD_PS ?=

.PHONY: gate-checks
gate-checks: $(GATE_DB)
	GATE_DB=$(GATE_DB) GATE_SPEF=$(GATE_SPEF) GATE_REPORT=$(GATE_REPORT) GATE_PERIOD_PS=$(GATE_PERIOD_PS) \
	  $(BACKEND_ENV) $(PNR) scripts/gate_checks.tcl

picture-routed: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(LAYOUT_DIR)/5_final.def scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p $(@D)
	LAYOUT_DEF=$(LAYOUT_DIR)/5_final.def LAYOUT_RENDERED=$(LAYOUT_DIR)/5_final.ppm LAYOUT_PICTURE_WIDTH=640 \
	  LAYOUT_SHOW_ROUTING=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(LAYOUT_DIR)/5_final.ppm $@ --width 640
