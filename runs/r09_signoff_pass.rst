Run 09: whole sign-off run with the new power grid
==================================================

The layout of commit 42d6646 (the frozen RTL, the bench of commit 7f6cb7a and the power grid of
run 08) was built with ``make gds`` on 8 threads. Its routed DEF equals the one of run 08, which
was built on 4 threads. ``signoff run signoff/rtb.toml -j 8 --record`` judged it, every check in
every mode, in 48 minutes, and rewrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 1725 s
   PASS  drc          3 of 3 items passed, 1733 s
   PASS  ir           2 of 2 items passed, 1811 s
   PASS  mutants      2 of 2 items passed, 2101 s
   PASS  clocks       27 of 27 items passed, 2877 s
   SIGNOFF PASS rtb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout: skew and insertion delay at SS and FF in
modes full and low, the floorplan and scan targets, the SLVT share, the scan flush of all eight
chains, the equivalence proof and the four-state reset check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - Setup WNS, SS (full, low, shift)
     - +30.4, +188.6, +362.6 ps
     - +42.0, +216.7, +367.6 ps
   * - Hold WNS, FF (every mode)
     - +6.3 ps
     - +5.0 ps
   * - Static IR drop, VDD and VSS
     - 8.76% and 6.94%
     - 1.68% (11.8 mV) and 1.48% (10.4 mV)
   * - Power at TT, workload
     - 174.4 mW
     - 173.9 mW
   * - Gate-level bench
     - 23 of 24
     - 24 of 24
   * - Cell area after routing, utilization
     - 16,202 um2, 68.2%
     - 16,186 um2, 68.2%
   * - Skew within core_clk and nfi_clk, SS
     - 42.8 and 13.8 ps
     - 43.8 and 10.5 ps
   * - core_clk insertion, SS (mux chain, tree)
     - 220.8 ps (70.4, 150.3)
     - 231.6 ps (70.4, 161.1)
   * - SLVT share of placed cells
     - 4.4%
     - 4.0%

DRC ran on 79 of the die's 392 windows, as the check draws them, and 72,097 markers in the 14
rule classes that stock blocks also break were not judged (55,706 in run 07; the denser M8
straps add to them). Antennas are not applicable, since the kit has no antenna rules. Every
timing, power and IR figure that touches the SRAMs rests on their typical-only views and is an
estimate. Four mutants survive, as in run 07, and the README gives the reason for each.
