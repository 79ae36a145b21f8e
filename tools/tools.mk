THREADS ?= 4

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION = gatesyn --version

PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
PNR_LOG = -log
PNR_RECORD = --run-record
PNR_VERSION = laypnr --version

SIM = poppy sim --threads $(THREADS)
SIM_VERILATE = poppy verilate
SIM_VERSION = poppy --version
SIM_STOP_AT_FIRST_ERROR = --stop-after-errors 1
SIM_ERROR_LINE = ^ERROR:

EQUIV = eqcheck --config
EQUIV_VERSION = eqcheck --version
EQUIV_TEMPLATE = tools/equiv.yaml.in
EQUIV_BUDGET_S = 600
EQUIV_NETLIST_COPY = python3 tools/equiv_netlist.py

EQUIV_REFERENCE = gatesyn ref --threads $(THREADS) --top $(3) $(addprefix --lib ,$(4)) \
  $(addprefix --remove-port ,$(2)) -o $(1) --findings $(1).findings $(5)
EQUIV_GOLDEN_X = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1) && echo dont_care || echo free)

SIM_BENCH = $(SIM) -f $(2) --top $(1) --seed 1

# skew bound of the clock tree builder
PNR_CTS_SKEW_OPTION = -max_skew
EQUIV_NETLISTS_TEMPLATE = tools/equiv_netlists.yaml.in

# routing layers of single nets, sourced by the routing stage
PNR_NET_LAYERS = tools/net_layers.tcl
