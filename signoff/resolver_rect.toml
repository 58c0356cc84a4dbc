include = ["signoff/resolver_rect.limits.toml", "signoff/resolver_common.toml"]
# the derivative in a rectangle: revision 1's patched copy of the RTL, model, bench and cases (make eco-copy)
design = "designs/resolver_rect.json"

[vars]
layout = "build/resolver_rect"

[files]
synth = "$layout/synth/resolver.v"
def = "$layout/final/resolver.def"
gds = "$layout/final/resolver.gds"

[[mode]]
name = "func"
sdc = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/shift.sdc"]
