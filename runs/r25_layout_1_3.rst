Run 25: the layout of release 1.3
=================================

The layout of 1.3 is built by ``make gds THREADS=8`` from commit 85933ae, whose RTL carries the
repairs at the resets of run r24, in the outline of 1.1 and with its pins, with the flow of 1.2
unchanged. It is judged by ``signoff run signoff/rtb.toml --record`` against the layout of 1.1
that ``make release-1.1`` builds again from commit d8311ca (its two routed DEFs matched the
checksums of run r17).

Cause and fix
-------------

The repairs add a 7-bit header count on each side, the six-cycle window after an nfi reset,
the reset histories that zero each FIFO pointer late and one acknowledge flop on pclk. Synthesis
gave 72,903 cells against 72,190 for 1.2, with 24,197 registers, and the starting utilization
rose from 61.3% to 61.5%. One trial was enough: the flow met setup and hold, and the global
routes ended 2 and 1 tracks over the derated capacity of M2, against 4 and 3 on 1.2, all at the
pin edge of the fourth staging column (x 201.8 um).

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

=============================== ======================= =======================
Figure                          Layout of 1.2 (r22)     Layout of 1.3
=============================== ======================= =======================
Setup WNS at SS, flow           +10.1 ps                +16.6 ps
Hold WNS at FF, flow            +8.0 ps                 +5.0 ps
Overflow, first / after repair  4 / 3                   2 / 1
Router DRC                      0                       0
Setup WNS at SS, sign-off       +24.0 ps                +31.4 ps
Hold WNS at FF, sign-off        +6.0 ps                 +2.7 ps
Standard-cell power at TT       45.64 mW                46.11 mW
Spare groups, farthest cell     90, 19.9 um             89, 20.2 um
=============================== ======================= =======================

Own checks of the layout
------------------------

``CHECK_FUNCTION=lock bash scripts/check_all.sh`` ran beside the sign-off and ended with 16
passed, 0 failed and the starting utilization open within its listed figure.

================================= =============================================================
Check                             Result
================================= =============================================================
``make check-clocks STAGE=final`` core_clk insertion 317.3 ps at SS, skew 45.5 ps, mux chain 81.3 ps; nfi_clk 297.9 ps, skew 17.7 ps
``make check-floorplan``          pass, 89 spare groups, farthest cell 20.2 um, 151.8 um2 (1.00%)
``make check-utilization``        61.5% against 62% (open, listed with 61.5%)
``make check-slvt``               3.2% SLVT (2,754 of 85,435 placed cells), at most 32%
``make scan-flush``               8 chains, 24,187 flops, no mismatch
``make equiv``                    routed equal to synthesized (9 s), synthesized equal to RTL (79 s)
``make reset-check-netlist``      8 of 8 runs on the routed netlist from an unknown start (7.2 min alone)
``scripts/check_route.py``        0 router DRC, overflow 2 and 1 tracks (open, listed with 2 and 1)
================================= =============================================================

Sign-off
--------

``signoff run signoff/rtb.toml --record -j 10 --out build/signoff/rtb13`` ran from 15:42 to 17:26
UTC, beside the project checks and bench runs in its first half hour, and ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 381 s
   PASS  crossings    19 of 19 items passed, 376 s
   PASS  slack        66 of 66 items passed, 574 s
   PASS  power        6 of 6 items passed, 4438 s
   PASS  ir           2 of 2 items passed, 4628 s
   PASS  mutants      2 of 2 items passed, 4857 s
   PASS  gatesim      24 of 24 items passed, 6216 s
   SIGNOFF PASS rtb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================= ======================================================
Figure                                  Layout of 1.3
======================================= ======================================================
Setup WNS at SS                         +31.4 ps full, +125.3 ps low, +368.4 ps shift
Hold WNS at FF                          +2.7 ps in every mode
Standard-cell power at TT               46.11 mW (clock 10.00, sequential 15.93, combinational 20.18)
Total power at TT                       143.8 mW, 97.7 mW of it for the SRAMs
Static IR drop                          1.49% on VDD, 1.32% on VSS
Router violations, opens                0, 0 of 99,227 nets
Utilization after routing               67.7%, 97,875 placed cells
Coverage, mutants                       99.77% lines, 99.61% branches; 93.3% all, 80.0% control
======================================= ======================================================

Six mutants survive. Five are those of 1.2. The new one, ``u_input_fifo.reset_history[1]``
stuck at 0, zeroes the input FIFO's taken pointer on the second edge of a reset in scan_mode
rather than the third, which no simulation without wire delay can tell apart. It is listed in
``signoff/pending``. The new logic is exercised by the directed reset benches, which the
sign-off's mutant runs do not include.

Continuous integration (``.ci/run`` with an empty environment apart from ``PATH``) ran alone on
the machine in a clean clone of commit 7b4bdcb and passed in 28.2 minutes (1,692 s): 16 passed,
0 failed, the utilization open. Its layout step built the same routed DEF byte for byte.

Release run
-----------

``signoff run signoff/rtb.toml --release -j 12 --out build/signoff/rtb13-release`` ran alone on
the same layout from 18:01 to 19:30 UTC and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3652 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

Hold at FF is +2.7 ps, against +6.0 ps on 1.2, so the flow's estimate (+5.0 ps) was 2.3 ps
better than the sign-off's extracted timing. The reset runs from a random start were not run on
the netlists. ``make signoff`` was not run as one command from a clean checkout.
