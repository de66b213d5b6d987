# Ponderosa-RTB

Ponderosa-RTB is the foggy-fine retention buffer of a DRAM-less QLC SSD controller. It takes
each foggy page from the write-path sequencer, compresses it losslessly in 4 KB chunks with
four dictionary lanes, spills it to the host memory buffer over a 256-bit AXI4 master, and
prefetches it back, earliest deadline first, before each die's fine program. It is one flat
level, `rtb`, in ASAP7, with its core clock at 1.1 GHz at SS in full-rate mode, about 85,000
cells and 18 SRAMs, and three modes (full, low, shift) on one netlist and layout.

The design is not signed off. The state of every target is in the table below, and every open
item is listed in `signoff/pending` and `tb/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at the first synthesis | about 80,000 | 84,835 at 4 lanes (74,185 at 3) | runs/r01 |
| Starting utilization | 62% | 62.0% (core 279.1 x 137.7 um) | runs/r02 |
| SLVT share | at most 32% of cells | 3.4% after placement | runs/r02 |
| Placed setup WNS, SS, full, ideal clocks | about -45 ps or better | +25.0 ps | runs/r02 |

## Layout

The floorplan follows the data flow: the FIFO macros and the pass-through input on the west
edge, the staging banks in two rows along the north and south edges with the crossbar between
them, the descriptor memories and the AXI master on the east edge, and clocks, APB and scan on
the north edge. The specification (`doc/spec.rst`) derives it.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the checks that continuous integration runs (`.ci/run` calls it) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when its inputs change |
| `python3 -m unittest discover -s model` | the reference model's own tests |

The project needs the installed sign-off command `signoff`, which judges the design
(`signoff/rtb.toml`), together with the synthesis, placement and routing, simulation and
equivalence tools listed with their versions in `tools/README.rst`, and Verilator, OpenROAD and
KLayout. Documents are in `doc/`: the specification, the interface, the review table and the
integration notes. Run records are in `runs/`.

## Open requirements conflict

The requirements fix 512 pages, two wordline slots a die, and the foggy-fine order in which fine
wordline n follows foggy wordline n+2. Three wordlines of a die are then live at once, so one die
alone cannot follow that order with two slots. The block keeps the required 512 pages, reuses a
slot only after its whole group has left, and drops and reports a page for a slot that is not
free. This stays open for the customer to settle.
