# dmt: sign-off configuration that follows the implementation
include = ["signoff/dmt.limits.toml", "signoff/dmt_common.toml", "signoff/dmt_modes.toml"]
design = "design.json"

[files]
synth = "build/dmt/synth.v"
def = "build/dmt/final.def"
gds = "build/dmt/final.gds"
