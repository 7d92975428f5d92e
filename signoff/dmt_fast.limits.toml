# dmt-fast: the specification's limits for the 1.12 GHz speed grade of the
# displaced-micromesh tessellator, outline- and pin-compatible with release 1.3
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the estimate of 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3.0

# SRAM power for the drop, scaled from 1.06 GHz to 1.12 GHz
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.3
macro_mw.fakeram7_128x64 = 2.12

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.892

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.892
uncertainty_ns = [0.008, 0.028]

# ring clock, functional
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Port budgets are those of release 1.3: the neighbours' clock-to-output and
# the spine's wires take as long at the faster clock.

# base-triangle stream
[[timing.port]]
name = ["bt_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# compressed-block stream
[[timing.port]]
name = ["cb_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# vertex and triangle ports with their credits
[[timing.port]]
name = ["vtx*", "tri*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# register ring on its own clock
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.420]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# steady-state cycles per level-4 base triangle, one lane
[[goal]]
figure = "bench_l4_triangle_cycles"
max = 153

# walker issue to vertex port
[[goal]]
figure = "bench_lane_latency_cycles"
max = 14

# the outline of release 1.3
[[goal]]
figure = "die_area_um2"
max = 27380

# power at the workload: release 1.0's dynamic 56.43 mW scaled to the clock
# is 59.66 mW, leakage with SLVT at its 28% cap about 2.24 mW, and about
# 1 mW is left for the faster cells and the spread between layouts
[[goal]]
figure = "power_mw"
max = 63.0
