# Ponderosa-RTB sign-off configuration of ECO 1 on release 1.0
include = ["signoff/rtb.limits.toml", "signoff/rtb_common.toml"]
design = "eco/design.json"
patience = 3

# build folders of the ECO and of the released layout that it starts from
[vars]
build = "build/rtb_eco"
base = "build/rtb"

# The synthesized netlist is that of the patched RTL, which the routed netlist is proved against.
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Runs of the 1.1 run control. The design description holds the twelve runs that a bench may
# have, so these run as a second bench of the same top, which coverage and mutants count too.
[[extra_bench]]
top = "rtb_tb"
files = ["build/rtb_eco/src/tb/rtb_tb.sv"]
inc = ["build/rtb_eco/src/tb"]
plusargs = ["+test=stop_drain", "+test=stop_fill", "+test=stop_release", "+test=stop_start", "+test=stop_reset_nfi", "+test=stop_reset_core", "+test=release_twice", "+test=release_after_reset"]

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
