include = ["signoff/resolver_1g2.limits.toml", "signoff/resolver_common.toml"]
# the speed grade's own description: the released RTL and bench at its clock periods
design = "designs/resolver_1g2.json"

[vars]
layout = "build/resolver_1g2"

[files]
synth = "$layout/synth/resolver.v"
def = "$layout/final/resolver.def"
gds = "$layout/final/resolver.gds"

[[mode]]
name = "func"
sdc = ["constraints/1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g2/shift.sdc"]
