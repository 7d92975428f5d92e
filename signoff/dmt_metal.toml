# dmt-metal: sign-off configuration of revision 2, made in metal alone on release 1.2
include = ["signoff/dmt.limits.toml", "signoff/dmt_common.toml", "signoff/dmt_modes.toml"]
name = "dmt-metal"
design = "eco/design.json"

# The netlist is the synthesis of the patched RTL, so the layout is judged against revision 2.
[files]
synth = "build/metal_synth/synth.v"
def = "build/dmt_metal/final.def"
gds = "build/dmt_metal/final.gds"

# The change starts from release 1.2's routed layout, which the flow rebuilds and the change's
# stage copies before it changes anything.
[frozen]
start = "build/dmt_metal/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "revision 2 changes the function of the ring's read mux, so logic is not kept; the change uses spare gates that release 1.2 placed and only wires and vias change"

# power at the workload, as release 1.2's goal
[[goal]]
figure = "power_mw"
max = 57.0

# leakage at SS, as release 1.2's goal
[[goal]]
figure = "leakage_power_mw"
max = 1.35
