include = ["signoff/hirta_mtm.limits.toml", "signoff/hirta_mtm_common.toml", "signoff/hirta_mtm_sources.toml",
           "signoff/hirta_mtm_base.toml"]

# power at the workload, with the bench at the 1.10 GHz clock
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Gating the SRAM clocks should bring the block to about 85 mW at the workload. The goal leaves 10 mW for the gates
# and for the error of that estimate.
[[goal]]
figure = "power_mw"
max = 95.0
