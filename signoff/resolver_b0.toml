include = ["signoff/resolver.limits.toml", "signoff/resolver_common.toml"]
design = "design.json"

[vars]
layout = "build/resolver_b0"
start = "build/resolver"

# the change is made on the routed database only, so synthesis is A0's
[files]
synth = "$start/synth/resolver.v"
def = "$layout/final/resolver.def"
gds = "$layout/final/resolver.gds"

# stepping B0 adds the aging margin to hold uncertainty on both clocks, in both modes
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "aclk"
uncertainty_ns = [0.010, 0.030]

[[mode]]
name = "func"
sdc = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/shift.sdc"]

# the change may resize, swap and add cells and move a few, and touches nothing else
[frozen]
start = "$start/final/resolver.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "stepping B0 is a hold and transition change on the routed database of A0, with macros, pins, clock tree and power grid unchanged"

# the change's own bounds, against A0's placed cells
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 4

[[goal]]
figure = "eco_moved_pct"
value = "100 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 2
