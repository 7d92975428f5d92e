# dmt-power: sign-off configuration of the power recovery ECO on release 1.0
include = ["signoff/dmt.limits.toml", "signoff/dmt_common.toml", "signoff/dmt_modes.toml"]
name = "dmt-power"
design = "design.json"

[files]
synth = "build/dmt/synth.v"
def = "build/dmt_power/final.def"
gds = "build/dmt_power/final.gds"

# The ECO starts from release 1.0's routed layout, which the flow rebuilds and
# the ECO stage copies before it changes anything.
[frozen]
start = "build/dmt_power/start.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# power at the workload, 1.26 mW under release 1.0's 58.06 mW
[[goal]]
figure = "power_mw"
max = 56.8

# leakage at SS, under release 1.0's 1.63 mW
[[goal]]
figure = "leakage_power_mw"
max = 1.35

# no more cell area or cells than release 1.0
[[goal]]
figure = "cell_area_um2"
max = 11088.6

[[goal]]
figure = "placed_cells"
max = 74308
