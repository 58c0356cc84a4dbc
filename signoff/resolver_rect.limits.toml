# Rivoli-ARR resolver, the derivative in a rectangular outline: the specification's limits.
# The derivative is a new layout of the released RTL for a 351 x 337 um rectangle, with A0's clocks and port budgets.
# It ships after the aging margin was approved, so it carries stepping B0's hold and transition figures.
# Times in ns, loads in fF. Corners are the kit's SS, TT and FF; OCV is the 5% standard derate.
kind = "block"
kit = "asap7"

# a ceiling of twice the planned 50,000 placed cells, because synthesis settings
# alone move the count by half; the planned size is tracked by the placed-cell figure
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.100

# clocks: clk 1.1 GHz, aclk 550 MHz divided from clk, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.818

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# hold uncertainty with the aging margin, as in stepping B0
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# port budgets: AXI4-Lite 900 ps each way, request inputs 350 ps, result outputs 450 ps
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# static IR drop is judged at the slow corner, with the memories' own power added
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 1.5
macro_mw.fakeram7_256x256 = 1.5
macro_mw.fakeram_256x64 = 0.6
macro_mw.fakeregfile_32x46 = 0.6

[routing]
top_layer = "M7"

# outline: a 351 x 337 um rectangle, the L's own area, so that utilization stays at 46%
[[goal]]
figure = "die_area_um2"
max = 118287

# throughput, measured by the testbench in phases of one depth
[[goal]]
figure = "bench_walkers"
min = 10
max = 16

[[goal]]
figure = "one_level_rate_pct"
value = "100 * bench_one_level_per_kcycle / 1000"
min = 99.5

# two-level throughput scales as walkers over twelve below twelve
[[goal]]
figure = "two_level_rate_pct"
value = "100 * bench_two_level_per_kcycle / (1000 * min(bench_walkers, 12) / 12)"
min = 99.5

# with updates in every slot of eight, seven lookups per eight cycles
[[goal]]
figure = "one_level_writes_rate_pct"
value = "100 * bench_one_level_writes_per_kcycle / 875"
min = 99.5

[[goal]]
figure = "two_level_writes_rate_pct"
value = "100 * bench_two_level_writes_per_kcycle / min(875, 1000 * min(bench_walkers, 12) / 12)"
min = 99.5

[[goal]]
figure = "update_slot_use_pct"
value = "100 * bench_update_slots_per_kcycle / 125"
min = 99.5
