# Ponderosa-RTB sign-off configuration
include = ["signoff/rtb.limits.toml", "signoff/rtb_common.toml"]
design = "design.json"
patience = 3

# build folder of the layout under judgement
[vars]
build = "build/rtb"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
