include = ["signoff/resolver.limits.toml", "signoff/resolver_common.toml"]
design = "design.json"

[vars]
layout = "build/resolver"

[files]
synth = "$layout/synth/resolver.v"
def = "$layout/final/resolver.def"
gds = "$layout/final/resolver.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
