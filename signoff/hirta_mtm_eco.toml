include = ["signoff/hirta_mtm.limits.toml", "signoff/hirta_mtm_common.toml", "signoff/hirta_mtm_sources.toml"]

[vars]
final = "build/eco/6_eco"

[files]
synth = "build/synth/hirta_mtm.v"
def = "$final.def"
gds = "$final.gds"

# The functional mode keeps its constraints and runs clk at 1.15 GHz. The setup uncertainty stays at the 27.3 ps of
# the 1.10 GHz clock.
[[mode]]
name = "func"
sdc = ["constraints/hirta_mtm_func.sdc"]
vars = { clk_period_ps = "869.6" }

# power at the workload, with the bench at the 1.15 GHz clock
[power]
workload = "test=workload,seed=1 +period_ns=0.8696"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "shift"
sdc = ["constraints/hirta_mtm_shift.sdc"]

# The ECO may size, swap threshold flavours, insert buffers and move cells. The ports, the logic and the clock tree
# stay as they were in the routed base database.
[frozen]
start = "build/layout/5_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 0.8696

# about 89 mW expected at 1.15 GHz with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max = 100.0
