Run 27: the layout of 1.4 without global route overflow
=======================================================

The layout of 1.4 in run r26 ended its first global route 7 tracks over the derated capacity
and the incremental route after repair 4 tracks over it, where the layout of 1.3 had ended 2 and
1 tracks over. This run lays out the same netlist again with one placement setting changed, and
both global routes end without overflow. The RTL, the constraints, the outline, the pins and
the synthesized netlist are those of run r26 (the netlist is the same file byte for byte).

Cause
-----

The header index ring of 1.4 adds 733 cells, placed by the input FIFO in the north-west. The
placer spreads the cells evenly, so the starting utilization rose from 61.5% to 62.4% and every
other region, the crossbar between the staging rows among them, took a little more logic. Each
overflowing edge of r26 lay in a gcell column of an M5 strap pair, whose via stacks down to the
M2 rails take horizontal tracks: five at x 201.8 um, y 73.0 to 87.2 um, below the pin edge of
the fourth north staging bank, and two at x 158.5 um, y 88.9 to 91.8 um, below that of the
second. The nets there are local ones of the spill path and staging and their clock leaves. A
global route of r26's clock tree database stopped after one round of congestion removal showed
the pressure: 498 gcell edges over, 490 of them horizontal, 494 in the crossbar between the
staging rows (x 119 to 252 um, y 40 to 98 um), and 123 of them at x 196 to 203 um, y 84 to 91
um. The router's own measure of the die that
asks for more than detailed routing can fill rose from 10.8% on 1.3 to 13.6% on 1.4.

The second placement pass already makes room for wires where its own global routes are crowded
(``GPL-0047``). At its default aim, demand equal to capacity, its last estimate still had the
top 1% of the die 13.4% over the aim and the top 5% of horizontal demand 6.6% over it, and the
clock tree and the repair buffers later came into the same places.

Tries
-----

Each try was a whole layout from synthesis (``make route``) in a build folder of its own, with
the flow at 4 threads, three side by side. The unchanged flow at 4 threads built the same placed
and routed DEF byte for byte as at 8, so the figures hold for the flow's 8 threads. Slacks are the
flow's own after extraction, at SS for setup and FF for hold, mode full.

.. list-table::
   :header-rows: 1

   * - Setting of the second placement pass
     - Overflow, first / after repair (tracks)
     - Die over what detailed routing fills
     - Setup / hold WNS
   * - unchanged (the flow of r26)
     - 7 / 4
     - 13.6%
     - +15.3 / +3.8 ps
   * - ``-routability_driven`` added
     - 7 / 4 (the same placement byte for byte)
     - 13.6%
     - +15.3 / +3.8 ps
   * - the router's layer adjustments set before placement, so that the placer's routes see them
     - 18 / 17
     - 14.8%
     - +14.1 / +5.1 ps
   * - ``-routability_target_rc_metric 0.9``
     - 3 / 2
     - 12.5%
     - +15.5 / +5.7 ps
   * - ``-routability_target_rc_metric 0.8`` (kept)
     - 0 / 0
     - 11.1%
     - +10.5 / +7.3 ps
   * - one site of padding on each side of every cell, both passes
     - placement failed: the flops of the pass-through fences found no room (``DPL-0036``)
     - not reached
     - not reached

The placer already works in its full routability mode here, which is why ``-routability_driven``
changed nothing. With the router's adjustments it read less capacity everywhere, swelled cells
over the whole die and packed the rest more densely. Aimed at 0.9 and then 0.8 of capacity, it
swelled the cells in the crowded places further (its density target rose from 0.647 to 0.738)
until, at 0.8, the top 5% of horizontal demand lay under the aim. The estimated wire length rose
by 4.5% (1,069,416 to 1,118,060 um), and the flow's setup slack fell by 4.8 ps. The kept setting
is ``routability_target`` in ``flow/settings.tcl``, given to the second pass of
``flow/place.tcl``.

Layout
------

``make gds THREADS=8`` at commit c5fa0ac built the layout in the outline and with the pins of
1.1, from the same synthesized netlist as r26 (74,183 cells, 24,861 registers). Its routed DEF
is byte for byte that of the kept try. The router's log has no ``GRT-9010`` line for either
global route, so neither ends over the derated capacity, and it wrote no congestion report.

=============================== ======================= =======================
Figure                          Layout of r26           Layout of r27
=============================== ======================= =======================
Overflow, first / after repair  7 / 4                   0 / 0
Die over what detailed routing  13.6%                   11.1%
fills (first global route)
Router DRC                      0                       0
Setup WNS at SS, flow           +15.3 ps                +10.5 ps
Hold WNS at FF, flow            +3.8 ps                 +7.3 ps
Setup WNS at SS, sign-off       +31.2 ps                +14.9 ps
Hold WNS at FF, sign-off        +4.4 ps                 +3.9 ps
Standard-cell power at TT       46.18 mW                46.45 mW
Static IR drop, VDD / VSS       1.49% / 1.33%           1.50% / 1.32%
Starting utilization, spares    62.4%                   62.4%
Spare groups, farthest cell     89, 19.8 um             89, 19.9 um
=============================== ======================= =======================

Own checks of the layout
------------------------

Each ran on its own beside the sign-off, not through ``scripts/check_all.sh``.

================================= =============================================================
Check                             Result
================================= =============================================================
``scripts/check_route.py``        0 router DRC, 0 tracks over in both global routes, setup and hold met in all six scenes; on the layout of r26 it fails (7 and 4 tracks), with no row and also with the row of 1.3 (``[figure first 2 tracks, incremental 1 tracks]``, ``worse than the 2 tracks listed``)
``make check-clocks STAGE=final`` core_clk insertion 309.3 ps at SS, skew 32.4 ps, mux chain 81.8 ps of 85; nfi_clk 297.4 ps, skew 18.3 ps
``make check-floorplan``          pass, 89 spare groups, farthest cell 19.9 um, 151.8 um2 (0.98%)
``make check-utilization``        62.4% with the spare cells, 62% to the nearest point (pass)
``make check-slvt``               4.2% SLVT (3,638 of 87,148 placed cells), at most 32%
``make scan-flush``               8 chains, 24,851 flops, no mismatch
``make equiv``                    routed equal to synthesized (9 s), synthesized equal to RTL (29 s)
``make reset-check-netlist``      8 of 8 runs on the routed netlist from an unknown start (``RESET_STARTS=x``, 7.0 min), and 8 of 8 from a random start (``RESET_STARTS=random``, seed 1, 73.7 min), each beside the sign-off
================================= =============================================================

Sign-off
--------

``signoff run signoff/rtb.toml --record -j 12 --out build/signoff/rtb14r27`` ran from 03:30 to
05:01 UTC on 2026-12-26, beside the own checks above, and ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 406 s
   PASS  slack        66 of 66 items passed, 732 s
   PASS  routing      6 of 6 items passed, 2824 s
   PASS  power        6 of 6 items passed, 3154 s
   PASS  drc          3 of 3 items passed, 3334 s
   PASS  ir           2 of 2 items passed, 3489 s
   PASS  mutants      2 of 2 items passed, 4320 s
   PASS  clocks       27 of 27 items passed, 4959 s
   PASS  gatesim      24 of 24 items passed, 5462 s
   SIGNOFF PASS rtb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================= ======================================================
Figure                                  Layout of r27
======================================= ======================================================
Setup WNS at SS                         +14.9 ps full, +106.9 ps low, +352.4 ps shift
Hold WNS at FF                          +3.9 ps in every mode (+28.9 ps at SS)
Worst setup path, full, SS              ``u_spill_path.g_lane[1].u_lane.out_valid`` to ``u_spill_path.u_packer.offset_bits[8]``
Worst hold path, FF                     ``u_staging.data_gate[0].data[32]`` to ``wd_in[32]`` of staging bank 0
Standard-cell power at TT               46.45 mW (clock 10.49, sequential 15.82, combinational 20.15)
Total power at TT                       144.3 mW, 97.8 mW of it for the SRAMs
Static IR drop                          1.50% on VDD (10.5 mV), 1.32% on VSS (9.3 mV)
Router violations, opens                0, 0 of 100,225 nets
Wire length                             1,181,959 um (1,131,000 um on r26)
Utilization after routing               68.5%, 98,862 placed cells
Port register skew at SS                core_clk 13.0 ps of 45.5, nfi_clk 8.5 ps of 62.5
Coverage, mutants                       99.77% lines, 99.61% branches; 90.0% all, 75.0% control
======================================= ======================================================

The netlist is that of r26, so the bench, coverage and mutant figures repeat those of r26, with
the same eight survivors. The wider spread of the crossbar cost setup slack in mode full (+31.2
ps on r26, on a path in the fill path's unpacker), where the worst path now runs within the
spill path's packer. Hold at FF is 0.5 ps less than on r26, on another path: r26's ran along a
scan chain into the AXI master.

Release run
-----------

``signoff run signoff/rtb.toml --release -j 12 --out build/signoff/rtb14r27-release`` ran on the
same layout from 05:01 to 06:33 UTC on 2026-12-26 and ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 436 s
   PASS  slack        66 of 66 items passed, 569 s
   PASS  routing      6 of 6 items passed, 2057 s
   PASS  mutants      2 of 2 items passed, 3927 s
   PASS  gatesim      24 of 24 items passed, 5496 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Continuous integration (``.ci/run`` with an empty environment apart from ``PATH``) ran alone on
the machine in a clean clone of commit aee8f9a, whose flow differs from c5fa0ac only in a
comment, and passed in 22.8 minutes (1,365 s): 17 passed, 0 failed, nothing open. Its layout
step built the routed DEF of this run byte for byte.

Not checked
-----------

The reset runs from a random start were not run on the synthesized netlist. ``make signoff`` was
not run as one command from a clean checkout. A seed of the placer other than its default was
not tried, so how far the kept aim stands from the edge of overflow rests on the tries above
(0.9 ended 3 and 2 tracks over).

