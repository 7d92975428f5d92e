# dmt-fast: sign-off configuration of the 1.12 GHz speed grade of revision 2
include = ["signoff/dmt_fast.limits.toml", "signoff/dmt_common.toml"]
name = "dmt-fast"
design = "design_fast.json"

[files]
synth = "build/dmt_fast/synth.v"
def = "build/dmt_fast/final.def"
gds = "build/dmt_fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The speed grade drops into release 1.3's slot. Its flow copies release 1.3's routed layout,
# after checking it against the release, as the start of this check.
[frozen]
start = "build/dmt_fast/start.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "logic, placement and the clock tree are rebuilt from synthesis for 892 ps; ports, pins, pin order, outline and the M8 and M9 supply straps stay release 1.3's"
