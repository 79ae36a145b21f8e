include = ["signoff/hirta_mtm.limits.toml", "signoff/hirta_mtm_common.toml", "signoff/hirta_mtm_compact_sources.toml",
           "signoff/hirta_mtm_compact_files.toml"]

# power at the workload, with the bench at the 1.10 GHz clock
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The derivative draws about the base's 82.5 mW at the workload. The goal is the base's.
[[goal]]
figure = "power_mw"
max = 95.0

# 80% of the base's 50,047.9 um2
[[goal]]
figure = "die_area_um2"
max = 40038.0
