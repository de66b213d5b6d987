# Ponderosa-RTB sign-off configuration
include = ["signoff/rtb.limits.toml", "signoff/rtb_common.toml"]
design = "design.json"
# Every tool time-out at six times its default. The gate-level run foggy_fine of the routed
# netlist had no verdict after 20 minutes, three times the default, with 15 to 21 tasks on 15
# cores (run r16), and it passed on an unloaded machine (runs r12, r14).
patience = 6

# build folder of the layout under judgement
[vars]
build = "build/rtb"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Release 1.2 drops into the place of 1.1: its abstract is that of the 1.1 layout built from its
# release commit by make release-1.1.
[frozen]
start = "build/release-1.1/src/build/rtb_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
