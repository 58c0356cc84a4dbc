include = ["signoff/resolver_1g2.limits.toml", "signoff/resolver_common.toml"]
# revision 1 of the speed grade's register map: the patched copy of the RTL, model, bench and cases (make eco-copy)
design = "designs/resolver_1g2_m1.json"

[vars]
layout = "build/resolver_1g2_m1"
base = "build/resolver_1g2"

# the revision's own synthesis, which the metal-only change maps onto the base's spare cells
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

# a metal-only change: the base layers, the clock tree, ports, pins and outline stay, and so do the vias and
# metals from V4 up, which carry the AXI4-Lite pins and the clock trunks (M5) and the memory buses (M6, M7)
[frozen]
start = "$base/final/resolver.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "revision 1 is made in metal on the speed grade's routed database: spare cells are rewired on M1 to M4 and V1 to V3, and the base layers and every mask from V4 up are reused"

# the change's own targets: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
