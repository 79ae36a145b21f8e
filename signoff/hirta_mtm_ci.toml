# Hirta-MTM base revision in CI

# CI builds the layout up to placement only. The power figure needs the routed
# layout, so this configuration leaves out the power workload and its goal, and
# keeps everything else of the base revision's.
include = ["signoff/hirta_mtm.limits.toml", "signoff/hirta_mtm_common.toml", "signoff/hirta_mtm_sources.toml",
           "signoff/hirta_mtm_base.toml"]
name = "hirta_mtm"
