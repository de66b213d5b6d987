# Ponderosa-RTB

Ponderosa-RTB is the foggy-fine retention buffer of a DRAM-less QLC SSD controller. It takes
each foggy page from the write-path sequencer, compresses it losslessly in 4 KB chunks with
four dictionary lanes, spills it to the host memory buffer over a 256-bit AXI4 master, and
prefetches it back, earliest deadline first, before each die's fine program. It is one flat
level, `rtb`, in ASAP7, with its core clock at 1.1 GHz at SS in full-rate mode, 74,183 cells
after synthesis and 18 SRAMs, and three modes (full, low, shift) on one netlist and layout.
It holds 768 pages, three wordline slots for each of 16 dies (section Wordline slots below).
Because the design is one level, its timing is flat: the sign-off timing of `rtb` is the
timing of the whole block.

![Routed layout of 1.4: FIFO columns on the west, staging rows north and south, cells coloured by unit, spare cell groups marked](doc/layout.png)

The picture is drawn from the routed DEF by `make picture` (scripts/layout_picture.py), with the
M8 and M9 power mesh left out. `make grid-picture` draws the power grid layer by layer
(doc/power_grid.png).

The main line holds release 1.4 (section Release 1.4): the design of release 1.3 with one more
repair at the nfi reset, laid out again in the outline and with the pins of 1.1. Release 1.3
(section Release 1.3) was the design of release 1.2 with four repairs at the resets. Release 1.2
(section Release 1.2) added clock gates on the register banks and the SRAM clocks, power
recovery in the flow, and spare cells for metal-only ECOs. Its layout passed sign-off (run r22),
and it was not declared a release. Release 1.1 is commit d8311ca (section Release 1.1), release
1.0 with ECO 1, which makes the block deliver every held page of a released group after STOP
and enter IDLE by itself. `make release-1.1` builds it again from that commit (run r19), and
the ECO stage (`flow/eco.tcl`) ran ECO 1 in that commit's tree. The layouts of 1.2 to 1.4 need
no ECO, so the stage stays outside the build and continuous integration. Release 1.0 is commit 8874959
(section Release 1.0).

## Release 1.4

Release 1.4 is the next layout of `rtb`, with one repair in the RTL of 1.3. It keeps the ports,
pin shapes, pin order, outline and modes of 1.1, and its sign-off compares it with the layout of
1.1, as for 1.2 and 1.3.

An nfi reset can flush several page headers from the input FIFO and the ingress skid registers
when a header cuts a page short within its first 64 beats. Release 1.3 reported them with one
INPUT_ABORT that named the last of them, so every earlier one was lost without a report. The
nfi domain now keeps the index of each page header that passes `wp_in` in a ring of 66 slots,
and the INPUT_ABORT of the reset names the first header that ingress never took. FIRST_ERROR
then names the earliest page that the reset lost, and the sequencer's duties of the integration
notes bring every flushed page back (interface document, section Resets; run r26). The directed
bench `flushed_headers` of `make reset-check` fails on the RTL of 1.3 (45 errors in 10 cases)
and passes on 1.4 (85 cases, among them one for each slot of the ring and seven that follow an
earlier flush in the same run of the core; run r28).

The RTL is frozen at commit 778686c (section RTL freeze). `make gds THREADS=8` builds the layout
with the flow of 1.3 and one placement setting of commit c5fa0ac: the second placement pass aims
the routing demand of crowded places at 80% of their capacity (`routability_target` in
`flow/settings.tcl`), so that both global routes end without overflow. `make release-1.1`
builds the layout of 1.1 that the frozen check compares with. The function and its directed
bench are in run r26, the layout and its sign-off in run r27.

### Status of 1.4

`signoff run signoff/rtb.toml --record -j 12` on the layout of 1.4 (run r27) gave SIGNOFF PASS
rtb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record. It ran from 03:30 to
05:01 UTC on 2026-12-26 and wrote `runs/signoff.csv`. The project's own checks of the same
layout passed, each run on its own (run r27).

`signoff run signoff/rtb.toml --release -j 12` on the same layout then gave SIGNOFF PASS rtb:
30 passed, the record of `runs/signoff.csv` among them; not applicable: antenna, rebuilt,
levels, faults. It ran from 05:01 to 06:33 UTC on 2026-12-26. Release 1.4 is declared on these
runs. The layout of run r27 is built from the RTL and constraints of commit 778686c and the
flow of commit c5fa0ac; later commits change only a comment of the flow. Continuous
integration alone on the machine, in a clean clone of commit aee8f9a with an empty environment
apart from `PATH`, passed in 22.8 minutes (1,365 s): 17 passed, 0 failed, nothing open. Its
layout step built the routed DEF of run r27 byte for byte. `make signoff`, which chains the
layout, the build of 1.1, the sign-off and the own checks, was not run as one command from a
clean checkout; its parts ran as described here.

| Target | Limit | Measured (run r27) | Source |
|---|---|---|---|
| Standard-cell power on the workload at TT | at most 50.9 mW | 46.45 mW (clock network 10.49, sequential 15.82, combinational 20.15), against 46.11 mW for 1.3 | sign-off `power`, `make power-report` |
| Total power on the workload at TT | reported | 144.3 mW, of which 97.8 mW for the SRAMs; the SRAM part is an estimate | sign-off `power` |
| Outline, pins, pin order, ports | those of 1.1 | 0 changes in each | sign-off `frozen` |
| Die | at most 39,538 um2 | 280.53 x 140.94 um, 39,538 um2; 68.5% utilization after routing | sign-off `goals`, `placement` |
| Starting utilization with the spare cells | 62% to the nearest point | 62.4% (62.0% before the spare cells) | `make check-utilization` |
| Spare cells | every cell within 25 um of a group, about 1% of the cell area | 89 groups, farthest cell 19.9 um, 151.8 um2 (0.98%) | `make check-floorplan` |
| Cells at synthesis | about 80,000 | 74,165 | sign-off `size` |
| SLVT cells | at most 32% | 4.2% (3,638 of 87,148 placed cells) | `make check-slvt` |
| Setup slack, SS | 0 or better | +14.9 ps full, +106.9 ps low, +352.4 ps shift | sign-off `slack` |
| Hold slack, FF | 0 or better | +3.9 ps in every mode (+28.9 ps at SS) | sign-off `slack` |
| Skew, insertion delay | at most 60 ps, 380 ps | core_clk 32.4 ps and 309.3 ps at SS in mode full (mux chain 81.8 of 85 ps); nfi_clk 18.3 ps and 297.4 ps | `make check-clocks STAGE=final` |
| Port register skew | sign-off bars | core_clk 13.0 ps of 45.5, nfi_clk 8.5 ps of 62.5 at SS | sign-off `clocks` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 19 of 19 | sign-off `electrical` |
| Router DRC, opens | none | 0 violations, 0 of 100,225 signal nets open | sign-off `routing` |
| Global route overflow | none | 0 tracks after the first global route and after the incremental one | `scripts/check_route.py` |
| DRC and LVS of the GDS | clean | pass, pass | sign-off `drc`, `lvs` |
| Static IR drop | 2% per rail | 1.50% on VDD (10.5 mV), 1.32% on VSS (9.3 mV) | sign-off `ir` |
| Throughput, full | at least 2.8 words a cycle each way | 2.903 spill, 2.903 fill | sign-off `goals` |
| Coverage | 90% of lines and branches | 99.77% and 99.61% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 90.0% and 75.0% | sign-off `mutants` |
| Gate-level bench | every run on both netlists | 24 of 24 items | sign-off `gatesim` |
| Crossings | every crossing synchronized or listed with a reason | pass, 19 of 19, the header count and the index slots among them | sign-off `crossings` |
| Equivalence | proved, clock gates as enables | sign-off `equiv` and `rtl` pass; `make equiv` 29 s for the RTL proof | sign-off, `make equiv` |
| Reset at minimum length and the reset repairs | every run passes | 21 of 21 on the RTL (16 reset runs and 5 directed benches); on the routed netlist 8 of 8 from an unknown start and 8 of 8 from a random start (seed 1, 73.7 min) | `make reset-check`, `reset-check-netlist` |
| Scan | every chain shifts | 8 chains, 24,851 flops | `make scan-flush` |

What is open (`signoff/pending`):

* Two surviving mutants with no bench run that catches them: `group_bare[17]` inverted in the
  scheduler (from 1.2), and the input FIFO's taken pointer zeroed one edge early in scan_mode
  (from 1.3).

## Release 1.3

Release 1.3 is the next layout of `rtb`, with four repairs at the resets in the RTL of 1.2. It
keeps the ports, pin shapes, pin order, outline and modes of 1.1, as 1.2 did, and its sign-off
compares it with the layout of 1.1 in the same way. The repairs are these (interface document,
section Resets; run r24):

* A page header that an nfi reset flushes from the input FIFO or the ingress registers is
  reported as INPUT_ABORT while the block is RUNNING, so no page handed over at `wp_in` is lost
  without a report. The nfi domain counts the page headers that pass `wp_in` and ingress counts
  those it takes, and the two counts are compared six core cycles into the reset.
* After an nfi reset, the page at `wp_out` is retired from the output FIFO's taken pointer
  during a six-cycle window, and every FIFO pointer that the other side reads is zeroed only once
  that side holds its view of it in reset. Retiring and fetching no longer depend on which of two
  synchronizers delivers first.
* A core register access that a core reset cuts ends with PSLVERR and read data 0, or with the
  answer from before the reset if the pclk domain took the acknowledge first, never with an
  answer that the reset cleared. Every core register access takes one more pclk cycle.
* The views of another domain's reset keep sampling through their own domain's reset. Core
  registers are answered right after an APB reset, `wp_in_ready` rises two nfi_clk cycles sooner
  after an nfi reset, and a core reset alone no longer starts an nfi discard.

The documents also give what the design does where they had been silent or wrong, with the
throughput that the bench measures (run r23). `make reset-check` runs a directed bench for each
repair beside the reset runs.

Its RTL was frozen at commit 85933ae, and its layout and sign-off are in run r25.

### Status of 1.3

`signoff run signoff/rtb.toml --record -j 10` on the layout of 1.3 (RTL and flow of commit
85933ae) gave SIGNOFF PASS rtb, 29 passed, on 2026-12-25, with setup +31.4 ps at SS in mode
full, hold +2.7 ps at FF in every mode and 46.11 mW of standard-cell power on the workload, and
`signoff run signoff/rtb.toml --release -j 12` then gave SIGNOFF PASS rtb, 30 passed. Release
1.3 was declared on these runs (run r25). Its starting utilization (61.5%) and global route
overflow (2 and 1 tracks) stood open. Its report of flushed page headers named only the last
of them, which release 1.4 mends.

## Release 1.2

Release 1.2 is the next layout of `rtb`, not an ECO. It has the function of 1.1, with ECO 1 in
the RTL (commit ee5dba3) and the bench of 1.1 locked in `tb/`, and it replaces 1.1 in place:
the same ports, pin shapes, pin order, outline and modes. It differs in three ways:

* Clock gates. Each SRAM clock has a gate enabled by its port's enable, and 94 gates written in
  the RTL clock the register banks that synthesis had left ungated, each enabled by its load
  condition or its domain's reset, in place of its hold mux (specification, section Clock
  gating). 20,830 of the 24,074 flops are now behind a gate, against 16,092 in 1.1.
* Power recovery in the flow after the clock tree and on the global routes, with the timing
  targets unchanged.
* Spare cells: 90 groups of 13 RVT cells, two of them scan flops, every input tied low and every
  output open, placed by `flow/spares.tcl` so that every standard cell lies within 20 um of a
  group (specification, section Spare cells; run r20).

The power analysis of 1.1 (run r18) named the registers to gate. On a trial layout the register
gates took the standard-cell power on the workload at TT from 57.4 to 45.7 mW, below the 50.9 mW
target, and the SRAM gates took 21.9 mW off the macros' views, an estimate that rests on views
that charge every clock edge. Power recovery gained nothing measurable (run r21).

The RTL is frozen at commit 20645b1 (section RTL freeze). `make gds THREADS=8` builds the layout
in the outline of 1.1 with the pins taken from its routed DEF, and `make release-1.1` builds 1.1
again from commit d8311ca into `build/release-1.1/` and checks its routed DEFs against run r17
(run r19). The sign-off configuration's `[frozen]` table compares the 1.2 layout with that
layout. The layout runs are in run r22.

### Status of 1.2

`signoff run signoff/rtb.toml --record -j 10` on the layout of 1.2 (RTL frozen at 20645b1, flow
of 49304bf; run r22) gave SIGNOFF PASS rtb: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record. It ran from 02:32 to 05:16 UTC on 2026-12-25 and wrote
`runs/signoff.csv`. The project's own checks of the same layout passed, and so did continuous
integration on a clean checkout of commit ab9d888, which built the same routed DEF byte for
byte: 16 passed, 0 failed, with the starting utilization open as listed.

| Target | Limit | Measured (run r22) | Source |
|---|---|---|---|
| Standard-cell power on the workload at TT | at most 50.9 mW | 45.64 mW (clock network 9.80, sequential 15.78, combinational 20.05, leakage 0.13 among them), against 56.53 mW for 1.1 | sign-off `power`, `make power-report` |
| Total power on the workload at TT | reported | 143.4 mW, of which 97.7 mW for the SRAMs (48.7 mW from their views, 46.0 mW added), against 176.1 and 119.6 mW for 1.1; the SRAM part is an estimate | sign-off `power` |
| Outline, pins, pin order, ports | those of 1.1 | 0 changes in each | sign-off `frozen` |
| Die | at most 39,538 um2 | 280.53 x 140.94 um, 39,538 um2; 67.1% utilization after routing | sign-off `goals`, `placement` |
| Starting utilization with the spare cells | 62% to the nearest point | 61.3% (open) | `make check-utilization` |
| Spare cells | every cell within 25 um of a group, about 1% of the cell area | 90 groups, farthest cell 19.9 um, 153.5 um2 (1.02% of the cell area at placement) | `make check-floorplan` |
| Cells at synthesis | about 80,000 | 72,172 (the hold muxes of the gated banks are gone) | sign-off `size` |
| Setup slack, SS | 0 or better | +24.0 ps full, +86.3 ps low, +338.4 ps shift | sign-off `slack` |
| Hold slack, FF | 0 or better | +6.0 ps in every mode (+32.5 ps at SS) | sign-off `slack` |
| Skew, insertion delay | at most 60 ps, 380 ps | core_clk 38.7 ps and 324.9 ps at SS in mode full (mux chain 83.9 of 85 ps, tree 241.0); nfi_clk 33.1 ps and 308.5 ps | `make check-clocks STAGE=final` |
| Port register skew | sign-off bars | core_clk 12.5 ps of 45.5, nfi_clk 16.0 ps of 62.5 at SS | sign-off `clocks` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 19 of 19 | sign-off `electrical` |
| Router DRC, opens | none | 0 violations, 0 of 96,701 signal nets open | sign-off `routing` |
| Global route overflow | none | 4 and 3 tracks over the derated capacity, each edge with free tracks (open) | `scripts/check_route.py` |
| DRC and LVS of the GDS | clean | pass, pass | sign-off `drc`, `lvs` |
| Static IR drop | 2% per rail | 1.49% on VDD (10.4 mV), 1.32% on VSS (9.3 mV) | sign-off `ir` |
| Throughput, full | at least 2.8 words a cycle each way | 2.903 spill, 2.903 fill | sign-off `goals` |
| Coverage | 90% of lines and branches | 99.88% and 99.73% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 96.7% and 80.0% | sign-off `mutants` |
| Gate-level bench | every run on both netlists | 24 of 24 items | sign-off `gatesim` |
| Equivalence | proved, clock gates as enables | sign-off `equiv` and `rtl` pass; `make equiv` 9 s and 49 s | sign-off, `make equiv` |
| Reset at minimum length (P1) | every run passes | 16 of 16 on the RTL, 8 of 8 on the routed netlist from an unknown start | `make reset-check`, `reset-check-netlist` |
| Scan | every chain shifts | 8 chains, 24,064 flops; 180 spare flops in no chain | `make scan-flush` |

What is open (`signoff/pending`):

* The starting utilization with the spare cells is 61.3% in the outline of 1.1, against 62%.
  The clock gates took out about 410 um2 of hold muxes, and 62% would take cells that the
  function does not have.
* The global routes end 4 and 3 tracks over the derated capacity of M2, each on one gcell edge
  with free tracks, and detailed routing leaves no violation.
* One new surviving mutant, `group_bare[17]` inverted in the scheduler, with the test that
  would catch it.

Continuous integration alone on the machine, in a clean clone of commit b272d8e, took 27.5
minutes: 16 passed, 0 failed, the utilization open. Release 1.2 is not declared. Its release
runs (`make signoff` from a clean checkout, then `signoff run signoff/rtb.toml --release`) have
not been run.

## Release 1.1

Release 1.1 is commit d8311ca: release 1.0 with ECO 1 (section ECO 1 for release 1.1). Run r17
signed it off on 2026-12-24 from a clean checkout beside the lock folder, with `build/` linked to
an empty folder, in a shell with an empty environment apart from `PATH`:

| Run (r17, commit d8311ca) | Verdict |
|---|---|
| `make signoff THREADS=8 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release`: `signoff run signoff/rtb.toml --release -j 5` | SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; nothing open |
| the same: `signoff run signoff/rtb_eco.toml --release -j 5`, the release run of 1.1 | SIGNOFF PASS rtb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults; nothing open |
| the same: the own checks on both layouts (`scripts/check_all.sh`, `CHECK_ECO=full`) | 26 passed, 0 failed; `make signoff` exit 0 at 21:55 UTC |

The release run of the ECO ran inside `make signoff`, with the release bars given to both of its
sign-off runs, not as a third run after it: three whole runs do not fit in the machine's memory
(run r16), and the two took 4 h 35 min and 5 h 13 min at five threads each. A first `make
signoff` of the same clone, at seven threads a run, had rebuilt both layouts from the empty
build folder before the memory ran out under its two sign-off runs; the second found that build
up to date. The routed DEFs of both layouts are byte for byte those of runs r14 and r16.

### Targets for 1.1

Every figure is of the ECO 1 layout `build/rtb_eco/`, from run r17 at commit d8311ca: the
sign-off figures from its release run, the others from the own checks that `make signoff` ran
on that layout.

| Target | Limit | Measured (run r17, commit d8311ca) | Source |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 76,770 of the patched RTL (the sign-off count, without the 18 macros, is 76,412) | sign-off `size` |
| ECO size | at most 4 cells added, 0 moved, 10 nets rerouted | 1 added, 0 moved, 8 rerouted | sign-off `goals` |
| Frozen parts of 1.0 | no change | ports, pins, pin order, outline, placement, clock tree: 0 changes | sign-off `frozen` |
| Die | at most 39,538 um2 | 280.53 x 140.94 um, 39,538 um2; 68.4% utilization after routing | sign-off `goals`, `placement` |
| SLVT share | at most 32% of cells | 2.7% (2,723 of 99,658 cells) | `make check-slvt` |
| Setup slack, SS | 0 or better | +23.6 ps full, +127.4 ps low, +355.4 ps shift | sign-off `slack` |
| Hold slack, FF | 0 or better | +7.2 ps in every mode (+28.4 to +33.1 ps at SS) | sign-off `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 19 of 19 | sign-off `electrical` |
| Skew within core_clk, nfi_clk | at most 60 ps | 39.5 ps and 11.6 ps at SS, 29.2 ps and 14.2 ps at FF | `make check-clocks STAGE=final` |
| Insertion delay | at most 380 ps | core_clk 337.3 ps at SS in mode full (mux chain 80.0, tree 257.3) and 338.5 ps in mode low, nfi_clk 321.6 ps, pclk 312.4 ps | `make check-clocks STAGE=final` |
| Port register skew | sign-off bars | core_clk 13.4 ps of 45.5 at SS | sign-off `clocks` |
| Router DRC, opens | none | 0 violations, 0 of 102,066 signal nets open | sign-off `routing` |
| DRC and LVS of the GDS | clean | pass, pass (the deck on 87 of 435 windows; the 14 rule classes that stock blocks break are not judged) | sign-off `drc`, `lvs` |
| Static IR drop | 2% per rail | 1.69% on VDD (11.8 mV), 1.49% on VSS (10.4 mV) | sign-off `ir` |
| Power on the workload | none | 176.1 mW at TT, of which 119.6 mW in the SRAMs | sign-off `power` |
| Sustained throughput, full | at least 2.8 words a cycle each way | 2.903 spill, 2.903 fill | sign-off `goals`, bench run `workload` |
| Coverage | 90% of lines and branches | 99.88% of lines, 99.74% of branches | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 96.7% and 85.0% | sign-off `mutants` |
| Gate-level bench | every run on both netlists | 24 of 24 items | sign-off `gatesim` |
| Equivalence | proved | routed netlist equal to the synthesized one (10 s), that equal to the patched RTL (41 s); sign-off `equiv` and `rtl` pass | sign-off, `make equiv` |
| Clock-domain crossings | every crossing listed | pass, 17 of 17 | sign-off `crossings` |
| Scan | every chain shifts | 8 chains, 24,064 flops flushed | `make scan-flush` |
| Hand-off views | written and read back | every view read, six corner and mode pairs | `make views views-check` |

### Closed and open

Closed at 1.1: the run control of 1.1 in the specification, the interface and the reference
model; the RTL and bench patches in `eco/` with their eight new bench scenarios; the ECO stage
`flow/eco.tcl` on the 1.0 routed database; the ECO's configuration with its frozen table and
goals; equivalence of the ECO's routed netlist with the patched RTL; the layout in all three modes
at SS and FF; the hand-off views of the ECO layout; and the release runs above. Nothing is open
in `signoff/pending`. What remains weak or unchecked is listed under Known weaknesses.

## ECO 1 for release 1.1

ECO 1 changes the run control (doc/interface.rst, section Run control). Under 1.0 a STOP
with pages held left the block STOPPED with no fill until a second START. From 1.1 the block
takes no new page header after STOP but keeps filling and delivering every held page of a
complete, released group, in the same earliest-deadline order, and enters IDLE once no page is
held. The change was made as an ECO on the released database of 1.0, in commit d8311ca, which
`make release-1.1` builds again (run r19):

* `eco/` held the RTL patch (the scheduler's fill enable is the run state being other than
  IDLE) and the bench patch (eight new scenarios in the twelve bench runs), applied to copies
  of the sources (run r13).
* `make eco` synthesized the patched RTL as the reference netlist, and `flow/eco.tcl` made the
  netlist change on a copy of the 1.0 routed database. It found the registers by their RTL
  names, moved two gate inputs from the RUNNING flag to one new NAND2x2 of the run-state bits,
  placed it in a gap beside those flops, routed the changed nets, checked the changed paths on
  extracted wires, filled, and wrote `build/rtb_eco/` (run r14).
* `signoff/rtb_eco.toml` judged the ECO with a `[frozen]` table that kept ports, pins, pin
  order, outline, placement and clock tree of 1.0, and goals on the size of the change.

Since release 1.2 the RTL patch is a commit on `rtl/`, the bench of 1.1 is the locked bench in
`tb/`, and the patches and the ECO's configuration have left the main line. The ECO stage stays
in `flow/eco.tcl` for the next ECO, which names its own change file (`make eco ECO_BASE=DIR
ECO_CHANGE=FILE`).

![ECO 1 on the routed layout: the new gate beside the run-state flops and the rerouted nets](doc/eco_change.png)

The picture was drawn by `make eco-picture` (scripts/eco_picture.py) from the two routed DEFs.

| ECO 1 | 1.0 to 1.1 |
|---|---|
| Cells added | 1 logic cell (NAND2x2), 2 fill cells in the rest of its gap |
| Cells removed, resized, moved | 1 decap cell (DECAPx10), none, none |
| Nets routed again | 4 changed nets and 4 neighbours that the router moved |

ECO 1 was judged by `signoff run signoff/rtb_eco.toml --record` on the build of commit 4b02105
(run r14, SIGNOFF PASS rtb_eco, 29 passed; not applicable: antenna, rebuilt, levels, faults,
record), and its figures stand in `runs/signoff.csv` from commit ba46aee. Its sign-off
figures equal those of 1.0 in the targets table below, except the setup slack in mode shift
(+355.4 ps for +354.7 ps) and the sign-off's cell count (76,412, from the synthesis of the
patched RTL). The frozen check found no change to ports, pins, pin order, outline, placement or
clock tree, and the goals of the ECO's plan are met (1 cell added of at most 4, none moved, 8
nets rerouted of at most 10).

A clean checkout of 1.1 was judged by `make signoff` (which built the base and the ECO and ran
both sign-offs and the own checks on both layouts) and `signoff run signoff/rtb_eco.toml
--release`. Two whole sign-off runs of 5 threads each peaked at 39 GB of the machine's 48, and
two of 7 threads did not fit (run r17).

## Release 1.0

Release 1.0 is commit 8874959. Run r12 signed it off from a clean checkout with `build/` linked
to an empty folder:

| Run | Verdict |
|---|---|
| `make signoff THREADS=8` | SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own checks 14 passed, 0 failed |
| `signoff run signoff/rtb.toml --release -j 6` | SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; nothing open |

The release layout is the layout of run r10, rebuilt from the committed files: its routed DEF
is byte for byte the same, and every figure of the targets table below was read again from
run r12 with the same value. The hand-off views of `make views` (doc/integration.rst, section
Timing views and constraints) are built and read back by `make views-check` among the project
checks. The tool versions of that run are in `tools/README.rst`.

### Closed and open

Closed at the release: the specification and reference model for 768 pages, the RTL (frozen at
1ce3616), the twelve bench runs with coverage and mutants, equivalence of the routed netlist
with the RTL, the layout in all three modes at SS and FF, the power grid and IR drop, DRC and
LVS as the sign-off command runs them, the scan chains, the hand-off views and the integration
notes. Nothing is open in `signoff/pending`. What remains weak or unchecked is listed under
Known weaknesses.

## RTL freeze

The RTL of 1.4 is frozen at commit 778686c, before the layout of run r26. Its change names the
failing directed bench `flushed_headers` as its reason (run r26). At this freeze, synthesis gives 74,183 cells (74,165 counted by the sign-off) with 24,861 registers
and 21,392 um2 with the SRAMs, and 24,851 flops are in the scan chains. The starting utilization
is 62.0%, and 62.4% with the spare cells (floorplan log, `make check-utilization`).

The RTL of 1.3 was frozen at commit 85933ae, before the layout of run r25. Each of its changes
names a failing directed bench of the reset check as its reason (run r24). At this freeze,
synthesis gives 72,903 cells (72,638 counted by the sign-off) and 21,104 um2 with the SRAMs,
and 24,187 flops are in the scan chains. The starting utilization with the spare cells is 61.5%
(`make check-utilization`).

The RTL of 1.2 was frozen at commit 20645b1, before the layout of run r22. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit. Each RTL change
of 1.2 names its reason: the power analysis of run r18 for the clock gates, and the sign-off's
RTL reader for the last one (its commit). At this freeze, synthesis gives 72,190 cells with
24,074 registers, 20,830 of them behind a clock gate, and 21,038 um2 with the SRAMs (synthesis
log). With the scan flops swapped in, the cells take 14,078 um2, 60.9% of the core of 1.1 with
the SRAMs, and 61.3% with the spare cells (floorplan log, `make check-utilization`).

The RTL of 1.0 was frozen at commit 1ce3616, after the change to three wordline slots a die
(review item R4) and the move of the clock gates' test enables to scan_en. Synthesis then gave
76,390 cells with 12,565 um2 of standard cells and 8,895 um2 of SRAMs (21,460 um2 in all).
With the scan flops swapped in at the floorplan the cells took 14,500 um2, so 62% starting
utilization of cells and SRAMs gave a core of 276.21 x 136.62 um (37,736 um2) on the 2:1
outline, and with the 2.16 um margin on each side a die of 280.53 x 140.94 um, 39,538 um2,
which later releases keep.

## Targets and results of 1.0

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 76,390 at the freeze (the sign-off count, without the 18 macros, is 76,372) | synthesis log, sign-off `size` |
| Starting utilization | 62% | 62.0%, core 276.21 x 136.62 um, die 280.53 x 140.94 um (39,538 um2); 68.4% after routing | floorplan log, sign-off `placement` |
| SLVT share | at most 32% of cells | 3.8% (3,288 of 87,382 placed cells) | `make check-slvt` |
| Setup slack, SS | 0 or better | +23.6 ps full, +127.4 ps low, +354.7 ps shift | sign-off `slack` |
| Hold slack, FF | 0 or better | +7.2 ps in every mode (+28.4 to +33.1 ps at SS) | sign-off `slack` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 19 of 19 | sign-off `electrical` |
| Clock arrival at the flops, SS | none | core_clk 290.1 ps, nfi_clk 294.5 ps, pclk 292.9 ps (mean, with wires) | sign-off `clocks` |
| Skew within core_clk, nfi_clk | at most 60 ps | 39.5 ps and 11.6 ps at SS, 29.2 ps and 14.2 ps at FF | `make check-clocks STAGE=final` |
| Insertion delay | at most 380 ps | core_clk 337.3 ps at SS (mux chain 80.0, tree 257.3), nfi_clk 321.6 ps, pclk 312.4 ps (last flop, late, with wires) | `make check-clocks STAGE=final` |
| Port register skew | sign-off bars | core_clk 13.4 ps of 45.5, nfi_clk 6.5 ps of 62.5 at SS | sign-off `clocks` |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire on M8 or M9 | sign-off `routing` |
| Global route overflow | none | 0 tracks in both global routes | `scripts/check_route.py` |
| Router DRC, antennas | none | 0 violations; the kit has no antenna rules | sign-off `routing`, `antenna` |
| DRC and LVS of the GDS | clean | pass, pass (the deck on 87 of 435 windows; the 14 rule classes that stock blocks break are not judged) | sign-off `drc`, `lvs` |
| Static IR drop | 2% per rail | 1.69% on VDD (11.8 mV), 1.49% on VSS (10.4 mV) | sign-off `ir` |
| Power on the workload | none | 176.1 mW at TT, of which 119.6 mW in the SRAMs | sign-off `power` |
| Sustained throughput, full | at least 2.8 words a cycle each way | 2.903 spill, 2.903 fill | bench run `workload` |
| Mode switch, ten each way | no pulse under 455 ps, within 8 clk_lp cycles | 20 switches; shortest axi_aclk pulse 454 ps (half of 909 ps at the bench's 1 ps step), longest switch 4.82 ns of 13.34 ns | bench run `mode_switch` in sign-off `bench` |
| Coverage | 90% of lines and branches | 99.88% of lines, 99.74% of branches | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 96.7% and 85.0% | sign-off `mutants` |
| Gate-level bench | every run on both netlists | 24 of 24 items | sign-off `gatesim` |
| Equivalence | proved | routed netlist equal to the RTL (3 s and 14 s), sign-off `equiv` and `rtl` pass | `make equiv` |
| Clock-domain crossings | every crossing listed | pass, 17 of 17 | sign-off `crossings` |
| Scan | every chain shifts | 8 chains, 24,064 flops flushed | `make scan-flush` |

The figures hold for 1.0 and, where run r14 gave the same value, for ECO 1 (section ECO 1 for
release 1.1). Sign-off figures come from run r10 (`make signoff SIGNOFF_ARGS=--record THREADS=8` in a clean
checkout of commit 35090e5) and equal those of the release run r12 (commit 8874959) on the same
layout. Own-script figures come from the `make check` steps of run r12. The
bench figures are the sign-off bench's on the RTL. Every timing and power figure rests on the
SRAMs' typical-only views, derated by 10% for timing, and is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | every check that continuous integration runs (`.ci/run` calls it) |
| `make signoff` | the layout to GDS, the 1.1 layout that the frozen check compares with, the sign-off run, then the project's own checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow stages, each redone when the content of its inputs changes |
| `make picture`, `make grid-picture` | the layout picture by unit with the spare groups, and the power grid picture, from the routed DEF |
| `make release-1.1` | release 1.1 (base and ECO 1) built again from commit d8311ca in `build/release-1.1/`, its routed DEFs checked against run r17 |
| `make views` | hand-off views of the routed block in `build/rtb/views/`: GDS, LEF, netlist, SDC of each mode, SPEF for SS and FF, and a Liberty model for each mode at SS and FF (doc/integration.rst, section Timing views and constraints) |
| `make views-check` | reads every view back: the netlist with each SPEF timed flat, and the LEF with each model in a wrapper, in each mode at SS and FF |
| `make check-clocks STAGE=final` | skew and insertion delay at SS and FF in modes full and low |
| `make check-floorplan`, `make check-utilization`, `make check-slvt` | floorplan, scan and spare cell checks, the starting utilization with the spare cells, and the SLVT share |
| `make xcheck`, `make reset-check`, `make scan-flush`, `make equiv` | four-state reset check, each reset at its minimum length with an access right after it and the directed reset benches, scan shift through all eight chains, equivalence of the routed netlist with the RTL |
| `make reset-directed DIRECTED="NAME ..."` | the directed reset benches alone (`input_abort`, `retire_race`, `apb_reset`, `pointer_zero`, `flushed_headers`), all of them if none is named |
| `make reset-check-netlist RESET_NETLIST=FILE` | the reset runs on a netlist (`RESET_STARTS=x` for the quick runs) |
| `make power-activity POWER_SIGNOFF=DIR`, `make power-report POWER_SIGNOFF=DIR` | register and SRAM port activity on the workload, and the power of a sign-off run by class, unit and macro, with its standard-cell part |
| `make eco ECO_BASE=DIR ECO_CHANGE=FILE` | a functional ECO on a routed database: the change file edits the netlist, and `flow/eco.tcl` routes, repairs and fills it in `build/rtb_eco/` |
| `python3 -m unittest discover -s model` | the reference model's own tests |

The project needs the installed sign-off command `signoff`, which judges the layout with
`signoff/rtb.toml` and the locked limits in `signoff/rtb.limits.toml`. Synthesis, placement
and routing, simulation and equivalence use the tools listed with their versions in
`tools/README.rst`, and the open tools Verilator, OpenROAD and KLayout do the rest. Documents
are in `doc/`: the specification, the interface, the review table and the integration notes.
Run records, the runs table and `runs/signoff.csv` are in `runs/`. `signoff/pending` lists what
is open, each with its reason.

A row `utilization` or `route_overflow` begins its reason with the figure of the layout in
brackets, as `[figure N%]` and `[figure first N tracks, incremental N tracks]` (the first global
route and the incremental one after repair). When a new layout changes a figure, you edit it
there. `make check-utilization` reports the starting utilization as open only while, rounded to
the row's decimals, it lies between the row's figure and 62%. `scripts/check_route.py` reports
the overflow of each global route as open only while it is at most the row's tracks for that
route. A listed row without a readable figure fails its check, and so does a check that cannot
read its own figure. No other row turns a failure into an open item. `scripts/check_all.sh`
counts a listed step as open only when the step passed and its log has an open line, and no
project check reads the rows of the surviving mutants.

## Known weaknesses

* Eight mutants survive in the sign-off of 1.4 (run r27), five of them those of 1.2. In a
  decompression lane, an entry's clock gate with its clock inverted writes the entry half a cycle
  early with the same data, which no read in that cycle can see. In the scheduler, two mutants
  (`pushed_last`, `finished_last`) move the moment a waiting header is judged by one core cycle,
  and the interface fixes no latency at that point, and `group_bare[17]` inverted changes only
  whether a dropped spill empties group 17, which no bench run drops. In staging, a lost reset
  term on `spill_read_valid` changes only `axi_wdata` while `axi_wvalid` is low. The one of 1.3
  zeroes the input FIFO's taken pointer one edge early in scan_mode, which no simulation without
  wire delay can see (`signoff/pending`). The two of 1.4 are in the header index ring (one
  slot's gate enable inverted, the write slot's wrap inverted), which the locked bench never
  reads after several flushed headers. The directed bench `flushed_headers` fails on both (6 and
  17,317 errors in 85 cases, run r28), but the sign-off's mutant runs take only the locked bench.
* Two crossings are listed with a reason and not verified by the crossings check: the immediate
  assertion of each synchronized reset into the synchronous resets of its domain, and the clock
  mux's select gated by the other leg's enable. The bench runs `reset_min` and `mode_switch`
  test them.
* Equivalence is proved with scan_mode and scan_en low only. Scan mode rests on the scan flush,
  the bench run `scan_clock` (scan_mode high, scan_en low, pages sent and received on scan_clk)
  and its gate-level runs. The test enables of every clock gate except the two legs of the core
  clock mux are on scan_en, so capture in scan mode tests the gates' enables.
* Bench checks with a margin of their own: deadline order is judged only against groups that
  were ready at least 1 us before the choice, and foggy n+3 must start its first write within
  600 core cycles of fine n's last beat, a bound that the specification does not state. The
  workload run takes only dies 0 to 5 to foggy 2 and fine 0.
* Margins are thin in places: on 1.4 hold at FF is +3.9 ps and setup in mode full at SS +14.9 ps
  (run r27). On 1.1 the global routes ended with no overflow only with soft placement blockages in the channels between
  the stacked FIFO register files (run r10), and by a few tracks over the inner edges of the
  staging rows, so a change of placement can bring back an overflow there (runs r05, r08).
* A release that arrives after its group has been freed counts as the release of the next
  wordline in that slot (review row C8). This is unchanged from 1.0. The integration notes tell
  the sequencer to resend releases after an nfi reset only for groups still held, and no bench
  run sends a release to a freed group.
* The bench runs took 118 s together in the sign-off's build of 1.4 (run r27), against the 40 s
  it asks for, because the eight run-control scenarios of 1.1 share the twelve runs that a bench may have.
  A watchdog in one scenario ends its whole run, so later scenarios of that run are not reached.
  At gate level on the routed netlists the run `foggy_fine` alone takes 53 to 78 minutes a seed
  (run r17), so the sign-off configurations give every tool six times its default time.
* The project checks of `make check`, which CI runs, took 22.8 minutes (1,365 s, 17 passed, 0
  failed) in a clean clone of commit aee8f9a on a machine running nothing else, and 28.2
  minutes for 1.3 in a clean clone of commit 7b4bdcb, against the 30-minute aim (runs r25 and
  r27). The function checks with the mutants (1,313 s on 1.4) set the pace, beside the layout
  (715 s) and the routed checks. Their time varies by half from run to run, so a slower machine
  or a larger bench could pass 30 minutes.
* The ECO stage (`flow/eco.tcl`) has not run since ECO 1 left the main line. No change file
  for the 1.2, 1.3 or 1.4 database exists, so continuous integration does not run the stage, and its
  next run will be the first on a layout with clock gates and spare cells. Run r15 exercised its
  repair rounds on ECO 1. The stage cannot size or split base cells.
* `flow/route.tcl` times estimated wires in its `route_wns.txt`, since its extraction never
  reaches the timer. On the layout of 1.4 it read +7.3 ps of hold at FF, where the sign-off's
  extracted timing gave +3.9 ps, and on 1.3 +5.0 ps where the sign-off gave +2.7 ps (runs r25
  and r27). A trial layout of 1.2 passed the flow with +5.1 ps and
  missed hold by 0.35 ps in the sign-off (run r22).
* Power recovery (`repair_timing -recover_power` after the tree and on the global routes) gained
  nothing measurable on the workload at TT, 45.74 mW with it against 45.67 mW without it on
  the same placement (run r21). It does not run after detailed routing.
* The global routes of 1.4 end without overflow with the placer's routability aim at 80% of
  capacity; aimed at 90% they ended 3 and 2 tracks over, at the strap columns in the crossbar
  below the north staging banks (run r27). A change of netlist or placement can bring overflow
  back there.
* Some clock gates can be stuck open without a bench run seeing it: the scheduler's group table,
  whose gates open on a superset of its events and whose bits keep their own holds, the AXI read
  data and the core register read data, which had no hold before, and the staging write data,
  which the banks read only after a write grant. The reset check catches a gate that lacks its
  reset term, where the four-state check `make xcheck` does not, because the gate's four-state
  model passes an edge on an unknown enable.
* The reset runs from a random start take about 8 to 10 minutes each on a netlist, so
  continuous integration runs the routed netlist from an unknown start only. The random-start
  runs passed on the routed netlist of 1.4 with seed 1 only (8 of 8, run r27), and were not run
  for 1.2 or 1.3 or on the synthesized netlist of 1.4. The directed reset benches reach into the
  RTL by hierarchical name, so they run on the RTL only.
* The directed reset benches add wire delay by forcing a synchronizer's input to a delayed copy
  of its driver, so a pointer is always seen whole and never with only some bits new. Some of
  their checks were never seen to fail (run r24).
* The six-cycle window after an nfi reset holds while the core sees the reset at most about
  3.6 ns (mode full) or 7.1 ns (mode low) before the output FIFO's read side stops. Both are
  branches of the nfi domain's reset, each bounded by 5 ns from the port. The branch inside the
  nfi domain also carries the release of the reset, which its timing holds to one nfi_clk period,
  so the difference is bounded by reasoning, but no check measures it.
* No spare cell has been used by an ECO yet. Linking a spare flop into a scan chain by metal
  alone (review item P3) is left to the first metal-only ECO.
* The clock mux chain is 81.8 ps at SS in mode full on the routed layout of 1.4, against its
  85 ps limit (`make check-clocks STAGE=final`), so one more cell in that chain would break it.
* OpenROAD's timing passes no rising edge of scan_clk through the leg gates of the core clock
  mux, whose test enables scan_mode holds at 1 in mode shift, and so leaves every core_clk
  register untimed there. The router's timing and the sign-off time them. The written shift
  constraints of `make views` set those two test enables to 0, so that the shift models and
  `make views-check` carry core_clk paths; an integrator on such a tool needs that line.
* The SRAM views are typical-only, so every timing, power and IR figure that touches them is an
  estimate.

## Wordline slots

The requirements count 512 pages, two wordlines a die, and fix the program order in which fine
wordline n follows foggy wordline n+2. A die then holds three wordlines at once, from the arrival
of foggy n+2 until fine n has left, so with two slots a die the foggy data of wordline 2 would be
dropped even with one die active. The block therefore holds 768 pages, three wordline slots a
die, in the same ten `fakeram_256x64` and eight `fakeregfile_64x64`. The 512 pages of the
requirements are the two wordlines a die that wait between their passes, and the third slot
takes the wordline whose foggy pass is under way. The sequencer gives foggy wordline n the slot
n mod 3 (doc/interface.rst, section Wordline slots). The bench run `foggy_fine` follows the real
order with one die and with all 16, and fails on the RTL before the change (run r10).
