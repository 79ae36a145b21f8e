# Hirta-MTM compact derivative: layout files and modes

[vars]
final = "build/compact/5_final"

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
