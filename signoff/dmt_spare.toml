# dmt-spare: sign-off configuration of the spare-cell ECO on release 1.1
include = ["signoff/dmt.limits.toml", "signoff/dmt_common.toml", "signoff/dmt_modes.toml"]
name = "dmt-spare"
design = "design.json"

[files]
synth = "build/dmt/synth.v"
def = "build/dmt_spare/final.def"
gds = "build/dmt_spare/final.gds"

# The ECO starts from release 1.1's routed layout, which the flow rebuilds and
# the ECO stage copies before it changes anything.
[frozen]
start = "build/dmt_spare/start.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_c*_reg_*"]
reason = "the spare registers are new flops, one in each cluster, with clock, scan input and scan enable tied low, so they are on no clock net and no chain (make check-spares); the check counts every added flop against logic and clock_tree"

# power at the workload, at most 35 uW over release 1.1's 56.965 mW
[[goal]]
figure = "power_mw"
max = 57.0

# leakage at SS, as release 1.1's goal
[[goal]]
figure = "leakage_power_mw"
max = 1.35
