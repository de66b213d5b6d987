Run 21: clock gates and power recovery
======================================

Release 1.2 lowers the standard-cell power on the workload with three classes of fix, each
named by the power analysis of 1.1 (run r18): a clock gate on each SRAM clock, clock gates on
the register banks that synthesis had left ungated, and power recovery in the flow. Each was
measured with the sign-off ``power`` check alone (``signoff run signoff/rtb.toml --only power
-D build=...``) on a trial layout, on the same workload window as 1.1, and its standard-cell
part read with ``make power-report`` (``scripts/power_report.py``).

Cause
-----

Run r18 found that 16,092 of the 24,074 flops of 1.1 were already behind a clock gate, 8,192
under the dictionary gates and 7,900 under 519 gates that synthesis infers for registers of 8
bits or more with one enable. The ungated flops drew 12.0 mW of the 21.2 mW of sequential
power, in wide banks whose load depends on late logic or a reset, so synthesis had kept their
hold muxes: the staging read queues (768 flops) and write data (512), the unpacker's four beat
slots (1,024), the egress beat (256), the AXI write and read data (512), the packer's open beat
and stage data, the scheduler's group table (912), the core counters and the register
responses. The SRAM views charge 1.345 pJ on every clock edge, enabled or not, so 21.8 mW of
the macros' 73.6 mW fell on edges with the enable low.

Fix
---

* SRAM clocks (commit 6eac471): a gate in each SRAM wrapper on each macro clock, enabled by
  that port's enable.
* Register banks (merges 06260bb and 143b281, and 20645b1): 94 gates written in the RTL on
  8,272 flops, each enabled by its bank's load condition or its domain's reset, in place of
  the hold mux. Synthesis then infers 297 gates in place of 519, and 20,830 of the 24,074 flops
  are behind a gate. Cells after synthesis fell from 76,434 to 72,190, since the hold muxes
  went.
* Power recovery (commit c89fefc): ``repair_timing -recover_power 100`` after the clock tree
  and on the global routes, keeping 30 ps of setup slack, followed by setup and hold repair.

Results
-------

Sign-off ``power`` at TT, mode full, on test=workload from 360,676 to 380,697 ns. The trial
layouts had the pin placer and the 62% density of the 1.1 flow and no spare cells. The outline
of x1 was sized from its cell area (280.37 by 140.94 um), that of xb and xc is the outline of
1.1. xb and xc share synthesis, floorplan and placement, and xb was built with
``POWER_RECOVERY=0``. The release layout of 1.2 is in run r22.

=========================================== ========== ========== ========== ========== ======== ========
Layout                                      Clock      Sequential Combin.    Std cells  Macros   Total
=========================================== ========== ========== ========== ========== ======== ========
1.1, run r17 (ECO 1 layout)                 13.40 mW   21.23 mW   21.90 mW   56.53 mW   119.56   176.09
SRAM gates and recovery (6eac471, x1)       13.64 mW   21.19 mW   22.59 mW   57.42 mW   97.67    155.10
All gates, no recovery (143b281, xb)        10.01 mW   15.72 mW   19.94 mW   45.67 mW   97.57    143.24
All gates and recovery (143b281, xc)        10.02 mW   15.80 mW   19.92 mW   45.74 mW   97.58    143.32
=========================================== ========== ========== ========== ========== ======== ========

The standard-cell part includes the clock gates and the leakage (0.10 to 0.12 mW at TT). The
macro column holds the 46.0 mW that the limits add for the 18 macros, so the SRAM gates took
21.9 mW off the views' 73.6 mW, as r18 estimated. That saving rests on views that charge every
clock edge, and a compiled SRAM with its enable low draws much less, so it is an estimate.

The register gates took the standard-cell power from 57.4 to 45.7 mW: the sequential cells
lost 5.4 mW, the clock network 3.6 mW (clock tree buffers 11.0 to 8.5 mW, and 1.2 mW fewer in
inferred gates), and the combinational cells 2.7 mW with the hold muxes. By unit, the staging
crossbar fell from 2.92 to 1.89 mW, the scheduler from 1.65 to 0.48, the AXI master from 1.19
to 0.69, the spill path from 7.36 to 6.29 and the fill path from 5.19 to 4.12 mW.

Power recovery gained nothing measurable. On the same placement, the layout with it (xc) drew
45.74 mW in standard cells and the layout without it (xb) 45.67 mW. Recovery trades the slack
of the slow corner for smaller cells and higher thresholds, and at TT the leakage that it
lowers is only 0.12 mW, while the switching of the resized cells stays. The flow keeps it,
because it leaves the timing targets met and costs no power, and its 30 ps margin keeps setup
at SS positive after routing.

What was not run
----------------

* The trial layouts were measured for power only. Their timing is that of the flow.
* Only the workload in mode full at TT, as the sign-off measures it.
