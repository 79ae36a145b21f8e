include = ["signoff/hirta_mtm.limits.toml", "signoff/hirta_mtm_common.toml", "signoff/hirta_mtm_sources.toml"]

# The last round of the speed grade. An earlier round is signed off with -D final=build/eco1250/NAME.
[vars]
final = "build/eco1250/round2_vt_swap"

[files]
synth = "build/synth/hirta_mtm.v"
def = "$final.def"
gds = "$final.gds"

# The functional mode keeps its constraints and runs clk at 1.25 GHz. The setup uncertainty stays at the 27.3 ps of
# the 1.10 GHz clock, and the port budgets follow the period.
[[mode]]
name = "func"
sdc = ["constraints/hirta_mtm_func.sdc"]
vars = { clk_period_ps = "800.0" }

# power at the workload, with the bench at the 1.25 GHz clock
[power]
workload = "test=workload,seed=1 +period_ns=0.8"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "shift"
sdc = ["constraints/hirta_mtm_shift.sdc"]

# The rounds may swap threshold flavours, size, insert buffers and move cells. The ports, the logic, the clock tree
# and the place of every cell of the routed base stay as they were.
[frozen]
start = "build/layout/5_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 0.800

# about 96 mW expected at 1.25 GHz with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max = 108.0
