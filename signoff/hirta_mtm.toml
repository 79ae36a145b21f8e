include = ["signoff/hirta_mtm.limits.toml", "signoff/hirta_mtm_common.toml", "signoff/hirta_mtm_sources.toml"]

[vars]
final = "build/layout/5_final"

[files]
synth = "build/synth/hirta_mtm.v"
def = "$final.def"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hirta_mtm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hirta_mtm_shift.sdc"]
