# Ponderosa-RTB sign-off configuration of ECO 1 on release 1.0
include = ["signoff/rtb.limits.toml", "signoff/rtb_common.toml"]
design = "eco/design.json"
# Every tool time-out at six times its default. The gate-level run foggy_fine of the routed
# netlist had no verdict after 20 minutes, three times the default, with 15 to 21 tasks on 15
# cores (run r16), and it passed on an unloaded machine (runs r12, r14).
patience = 6

# build folders of the ECO and of the released layout that it starts from
[vars]
build = "build/rtb_eco"
base = "build/rtb"

# The synthesized netlist is that of the patched RTL, which the routed netlist is proved against.
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Everything but the scripted change stays as released
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the scheduler's fill enable is taken from the run state by one added gate, placed in a gap and routed alone"

# Size of the change, from the ECO's plan: one gate for the fill enable, with the fill cells
# of its gap taken out and put back, and the gate's three input nets and output net routed
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
