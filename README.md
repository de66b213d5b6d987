# Ponderosa-RTB

Ponderosa-RTB is the foggy-fine retention buffer of a DRAM-less QLC SSD controller. It takes
each foggy page from the write-path sequencer, compresses it losslessly in 4 KB chunks with
four dictionary lanes, spills it to the host memory buffer over a 256-bit AXI4 master, and
prefetches it back, earliest deadline first, before each die's fine program. It is one flat
level, `rtb`, in ASAP7, with its core clock at 1.1 GHz at SS in full-rate mode, about 74,000
cells after synthesis and 18 SRAMs, and three modes (full, low, shift) on one netlist and
layout.

![Routed layout: FIFO columns on the west, staging rows north and south](doc/layout.png)

The design is routed and merged to GDS, but it is not signed off. No whole sign-off run has
been made yet, and the RTL is not frozen. Every open item is listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells at the first synthesis | about 80,000 | 84,835 at 4 lanes (74,185 at 3); 74,095 at 4 lanes once clock gates are inferred | runs/r01, r03 |
| Starting utilization | 62% | 62.0%, core 273.4 x 135.0 um, die 277.7 x 139.3 um | runs/r04 |
| SLVT share | at most 32% of cells | 5.5% | runs/r04 |
| Setup WNS, SS, full | 0 or better | +17.2 ps (router), +33.6 ps (sign-off `slack`, previous layout) | runs/r04 |
| Setup WNS, SS, low and shift | 0 or better | +247.3 ps and +338.2 ps (router) | runs/r04 |
| Hold WNS, FF, every mode | 0 or better | +8.0 ps (router), +5.5 ps (sign-off, previous layout) | runs/r04 |
| Skew within core_clk, nfi_clk | at most 60 ps | 36.4 ps, 15.4 ps at SS | runs/r04 |
| Insertion delay | at most 380 ps | core_clk 222.1 ps (mux chain 70.4, tree 151.6), nfi_clk 196.0 ps | runs/r04 |
| Router DRC, antennas | none | 0, 0 | runs/r04 |
| Global route overflow | none | 2 tracks, 5 after repair buffers (open) | runs/r04 |
| Sustained throughput, full | at least 2.8 words a cycle each way | 2.903 spill, 2.903 fill | bench run `workload` |
| Mode switch, ten each way | no short pulse, within 8 clk_lp cycles | shortest core clock pulse 454 ps (half of 909 ps at the bench's 1 ps step), longest switch 4.66 ns of 13.34 ns | bench run `mode_switch` |
| Static IR drop | 2% per rail | not run yet | |
| Equivalence of the routed netlist | proved | undecided (open) | `make equiv` |
| DRC and LVS of the GDS | clean | not run yet | |

Layout figures come from run r04 on the flow of commit 68253b4, bench figures from the sign-off bench run on commit c95ea70. Router figures are the flow's own timing on extracted parasitics. Every timing and power
figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | every check that continuous integration runs (`.ci/run` calls it) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `picture` | the flow stages, each redone when the content of its inputs changes |
| `make check-clocks STAGE=final` | skew and insertion delay at SS and FF in modes full and low |
| `make xcheck`, `make scan-flush`, `make equiv` | four-state reset check, scan shift through all eight chains, equivalence of the routed netlist |
| `python3 -m unittest discover -s model` | the reference model's own tests |

The project needs the installed sign-off command `signoff`, which judges the design with
`signoff/rtb.toml` and the locked limits in `signoff/rtb.limits.toml`. Synthesis, placement
and routing, simulation and equivalence use the tools listed with their versions in
`tools/README.rst`, and the open tools Verilator, OpenROAD and KLayout do the rest. Documents
are in `doc/`: the specification, the interface, the review table and the integration notes.
Run records and the runs table are in `runs/`.

## Open requirements conflict

The requirements fix 512 pages, two wordline slots a die, and the foggy-fine order in which fine
wordline n follows foggy wordline n+2. Three wordlines of a die are then live at once, so one die
alone cannot follow that order with two slots. The block keeps the required 512 pages, reuses a
slot only after its whole group has left, and drops and reports a page for a slot that is not
free. This stays open for the customer to settle.
