# Ponderosa-RTB sign-off configuration
include = "signoff/rtb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rtb/synth.v"
def = "build/rtb/final.def"
gds = "build/rtb/final.gds"

# Modes
[[mode]]
name = "full"
sdc = ["constraints/rtb_full.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/rtb_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtb_shift.sdc"]

# Memories with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Scan inserted in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Activity for power over the workload's measured window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
