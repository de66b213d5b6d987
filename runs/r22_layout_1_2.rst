Run 22: the layout of release 1.2
=================================

The layout of 1.2 is built by ``make gds THREADS=8`` from the RTL frozen at commit 20645b1, in
the outline of 1.1 and with its pins, and judged by ``signoff run signoff/rtb.toml --record``.
Three trial layouts led to it.

Cause and fix
-------------

The first trial (L1) kept the flow of 1.1: the outline sized for 62% utilization and the pins
placed anew. The outline came out 2.8 um narrower, because the gated registers have fewer
cells, and its sign-off failed the frozen check on 2,362 pin shapes and 2,283 pin orders. The
floorplan now keeps the outline of 1.1 (5,115 sites by 506 rows) and places every signal pin
with its shape in the routed layout of 1.1, from ``flow/pins_release_1_1.tcl``, which
``scripts/pin_shapes.py`` writes from that DEF (commits 7b7a8c3 and 1f8b105).

With the pins of 1.1 and a placement density of 62% (L2), the first global route ran 164
tracks over the derated capacity of M2, in the gcell column beside the pin edge of the fourth
staging column and the M5 strap there, and the route after repair 67 tracks. Cells and SRAMs
fill only 60.9% of the core now, so a 62% target packed the cells and left the channel between
the staging rows to through wires. Placement spreads the cells evenly instead (commit 49304bf),
and the trial with it (xr) ran 5 and 1 tracks over, with setup at SS +15.8 ps in place of
+8.8 ps. The sign-off of that trial failed its RTL reader on four arrays whose entries are
written on several gated clocks, which it took for memories that it cannot map, and its hold
at FF by 0.35 ps on one pass-through input. Each gated entry became a register of its own
(commit 20645b1).

=============================== ============ ============ ============ ============
Layout                          L1           L2           xr           release
=============================== ============ ============ ============ ============
Pins                            placed anew  of 1.1       of 1.1       of 1.1
Placement density               62%          62%          uniform      uniform
Setup WNS at SS, flow           +19.4 ps     +8.8 ps      +15.8 ps     +10.1 ps
Hold WNS at FF, flow            +5.1 ps      +5.1 ps      +5.1 ps      +8.0 ps
Overflow, first / after repair  1 / 1        164 / 67     5 / 1        4 / 3
Router DRC                      0            0            0            0
=============================== ============ ============ ============ ============

The flow's slacks time estimated wires (section Known weaknesses of the README). The release
layout's clock tree holds 547 clock gates, 94 of them written in the RTL on 8,272 flops, 128 on
the dictionary entries, 26 on the SRAM ports, 2 in the clock mux and 297 added by synthesis on
4,366 flops. Its placement is byte for byte that of xr, and the layout of a clean checkout in
continuous integration was byte for byte the same routed DEF.

Own checks of the release layout
--------------------------------

================================= =============================================================
Check                             Result
================================= =============================================================
``make check-clocks STAGE=final`` core_clk insertion 324.9 ps at SS (mux chain 83.9, tree 241.0), skew 38.7 ps; nfi_clk 308.5 ps, skew 33.1 ps; pclk 287.3 ps
``make check-floorplan``          pass, 90 spare groups, farthest cell 19.9 um
``make check-utilization``        61.3% against 62% (open)
``make check-slvt``               7.3% SLVT (6,187 of 84,801 placed cells), at most 32%
``make scan-flush``               8 chains, 24,064 flops, no mismatch
``make equiv``                    routed equal to synthesized (9 s), synthesized equal to RTL (49 s)
``make reset-check-netlist``      8 of 8 runs on the routed netlist from an unknown start
``scripts/check_route.py``        0 router DRC, overflow 4 and 3 tracks (open)
================================= =============================================================

Sign-off
--------

``signoff run signoff/rtb.toml --record -j 10 --out build/signoff/rtb12-b`` ran from 02:32 to
05:16 UTC on the release layout, beside continuous integration and three power runs of the trial
layouts, and ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 712 s
   PASS  slack        66 of 66 items passed, 1348 s
   PASS  power        6 of 6 items passed, 9266 s
   PASS  ir           2 of 2 items passed, 9490 s
   PASS  gatesim      24 of 24 items passed, 9588 s
   SIGNOFF PASS rtb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================= ======================================================
Figure                                  Release layout of 1.2
======================================= ======================================================
Setup WNS at SS                         +24.0 ps full, +86.3 ps low, +338.4 ps shift
Hold WNS at FF                          +6.0 ps in every mode
Standard-cell power at TT               45.64 mW (clock 9.80, sequential 15.78, combinational 20.05)
Total power at TT                       143.4 mW, 97.7 mW of it for the SRAMs
Static IR drop                          1.49% on VDD, 1.32% on VSS
Router violations, opens                0, 0 of 96,701 nets
Utilization after routing               67.1%, 95,365 placed cells
Coverage, mutants                       99.88% lines, 99.73% branches; 96.7% all, 80.0% control
======================================= ======================================================

Five mutants survive, four of them those of 1.1. The new one, ``group_bare[17]`` inverted in
the scheduler, changes only whether a dropped spill empties group 17. It is listed in
``signoff/pending`` with the bench run that would catch it.

Continuous integration on a clean clone of commit ab9d888 (``.ci/run`` with an empty
environment apart from ``PATH``) passed, 16 passed and 0 failed with the utilization open, in
54.4 minutes beside the sign-off run. Its layout step built the same routed DEF byte for byte.

Continuous integration ran again alone on the machine, in a clean clone of commit b272d8e,
after the routed netlist's reset runs and the clock checks had moved into the background:
27.5 minutes (1,651 s), 16 passed, 0 failed, the utilization open. With both in the foreground
(commit d8c30f8, also alone) it had taken 34.6 minutes.
