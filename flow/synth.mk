# Synthesis and equivalence

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))
MACRO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))

# slow corner, RVT and LVT only
SLOW_LIBS := $(foreach vt,RVT LVT,\
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Flops without a scan twin are barred, so the scan swap after the floorplan
# finds a twin for every flop. Scan flops themselves come only from that swap.
DONT_USE_CELLS := *DFFHQx4* *DFFLQx4* *DFFASRHQN* *SDF* *DHL* *DLL* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8*

SDC_FUNC := constraints/hirta_mtm_func.sdc
SDC_SHIFT := constraints/hirta_mtm_shift.sdc
SDC_DIR := /opt/signoff

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages

SYNTH_WORDS = top=$(TOP) netlist=$(SYNTH_NETLIST) stages=$(SYNTH_STAGES) \
  sdc=$(SDC_FUNC) sdc_dir=$(SDC_DIR) threads=$(THREADS) \
  "libs=$(SLOW_LIBS) $(MACRO_LIBS)" "files=$(RTL_FILES)" "dont_use=$(DONT_USE_CELLS)"

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)

.PHONY: synth equiv FORCE
FORCE:

synth: $(SYNTH_NETLIST)

# Hash the inputs and the command, and touch the stamp only when the hash
# changes, so that a checkout or a copy with new dates does not resynthesize.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo '$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_WORDS)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: building $@"
	@rm -rf $(SYNTH_STAGES)
	@sha256sum $(RTL_FILES) > $(SYNTH_DIR)/rtl.sha256
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_WORDS) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@
	@grep '^synth: cells' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/cell_count.txt

# Equivalence of a netlist of the flow with the RTL, guided by the inner
# stages of synthesis. The scan outputs are taken off both designs, because
# the RTL ties them low and the placed netlist drives them from the chains.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= synth
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CONSTANTS := scan_en: 0
EQUIV_CLOCKS := 'clk', 'pclk'
EQUIV_DIR := $(BUILD)/equiv/$(EQUIV_NAME)
# layout netlists also hold SLVT clock buffers and repair cells
SLVT_LIBS := $(subst _RVT_,_SLVT_,$(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,$(SLOW_LIBS)))
EQUIV_LIBS := $(SLOW_LIBS) $(SLVT_LIBS) $(MACRO_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

equiv: $(SYNTH_NETLIST)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	@test -s $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call EQUIV_REFERENCE,$(EQUIV_DIR)/in/reference.v,$(EQUIV_REMOVED_PORTS),$(TOP),$(EQUIV_LIBS),$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1
	@sha256sum --quiet -c $(SYNTH_DIR)/rtl.sha256 || { echo "equiv: the RTL changed after synthesis"; exit 1; }
	$(EQUIV_NETLIST_COPY) $(TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(EQUIV_REMOVED_PORTS)
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	    -e "s|@GOLDEN_X@|$(call EQUIV_GOLDEN_X,$(EQUIV_DIR)/in/reference.v.findings)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml 2>&1 | tail -n 2
	@echo "equiv: $(EQUIV_NAME) equals the RTL"

# Trial synthesis of one unit, from the sources that exist so far
UNIT ?= track_ingest
UNIT_DIR := $(SYNTH_DIR)/units/$(UNIT)

.PHONY: synth-unit
synth-unit:
	@mkdir -p $(UNIT_DIR)
	@echo "synth: unit $(UNIT)"
	$(SYNTH) $(SYNTH_SCRIPT) top=$(UNIT) netlist=$(UNIT_DIR)/$(UNIT).v stages=$(UNIT_DIR)/stages \
	  sdc= sdc_dir=$(SDC_DIR) period=909 threads=$(THREADS) \
	  "libs=$(SLOW_LIBS) $(MACRO_LIBS)" \
	  "files=$(wildcard $(RTL_FILES))" "dont_use=$(DONT_USE_CELLS)" 2>&1 | tee $(UNIT_DIR)/synth.log

# Equivalence of two netlists of the layout, such as the frozen base and its ECO. Scan stays in both, so shift
# paths are compared too.
EQUIV_GOLDEN ?=
EQUIV_REVISED ?=

.PHONY: equiv-netlists
equiv-netlists:
	@echo "equiv: $(EQUIV_REVISED) against $(EQUIV_GOLDEN)"
	@test -s $(EQUIV_GOLDEN) && test -s $(EQUIV_REVISED)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/golden.v
	cp $(EQUIV_REVISED) $(EQUIV_DIR)/in/revised.v
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    $(EQUIV_NETLISTS_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml 2>&1 | tail -n 2
	@echo "equiv: $(EQUIV_NAME) equals $(EQUIV_GOLDEN)"
