Run 07: whole sign-off run on the frozen RTL
============================================

The RTL frozen at commit a1bd2be was taken through ``make gds`` on 8 threads with the flow of
commit 881c891, which ends both global routes with no overflow. The layout is the one that
continuous integration builds from a clean checkout of commit d7659f2 (the routed DEF was
compared byte for byte). ``signoff run signoff/rtb.toml -j 8 --record`` then judged it, every
check in every mode, in 44 minutes, and wrote ``runs/signoff.csv``. It passed 26 checks and
failed two:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1764 s
         fail final/test=scan_clock: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
         ERROR 203994.548 ns: group 2 shows pages 0000 present, expected ffff
   FAIL  ir           0 of 2 items passed, 1787 s
         fail drop/VDD: 8.7599 % (at most 2), 61.3 mV at u_input_fifo.g_bank[0].memory.memory (18.328, 120.576)
         fail drop/VSS: 6.9414 % (at most 2), 48.6 mV at u_input_fifo.g_bank[1].memory.memory (18.328, 86.592)
   SIGNOFF FAIL rtb (not signed off): 26 passed; failed: gatesim, ir

Both were listed in ``signoff/pending``. The gate-level failure was a fault of the bench, fixed
after the run (below).

IR drop
-------

The grid is fed over the 13 M9 pin shapes of each rail. The worst pins are the eight FIFO
register files in the two west columns (x 18 and 37 um), and the cells between those columns
read down to 0.655 V. Outside the FIFO columns the worst cell of each 20 um column still reads
0.677 to 0.687 V, 1.9 to 3.3% below the supply, while the average drop is 1.6%. So the SRAMs'
M4 supply pins are joined to the grid too weakly, and the grid as a whole is too weak for 2%
at this power. Note that the sign-off power adds the 2 mW and 3 mW that the specification
assumes for each register file and SRAM to what the SRAMs' Liberty views give (5.3 mW and
3.1 mW on this workload), so the FIFO register files draw 7.3 mW each in this analysis. The
grid was not changed in this run.

Gate simulation in scan mode
----------------------------

The bench run ``scan_clock`` (scan_mode high, scan_en low, every root on scan_clk) passes on the
RTL and on the synthesized netlist. On the routed netlist 16 pages are accepted and 64 write
bursts leave, but GROUP_STATUS never shows the pages present, and the watchdog ends the run.
Equivalence is proved only with scan_mode low, so this mode rests on simulation alone.

Probes in both netlists showed the AXI write responses and their synchronizers stepping on the
same cycles, and the first divergence at the first admitted page. Synthesis infers 495 clock
gates (7,530 register bits) from register enables and ties their test enables low, and the
layout's scan step connects them to ``scan_mode``. With scan_mode high every register behind
them loads on every edge, the page numbers of the spill path among them, so the group never
showed present. Silicon would do the same, and the specification promises no data path in
scan mode, so the bench was at fault. The run now checks only what scan mode promises (register
access, axi_aclk and apb_pready following scan_clk, the pass-through, and each reset passing its
synchronizer without a clock edge), and ``--only gatesim`` then passed 24 of 24 (commit
7f6cb7a). The integration notes now say that scan mode opens the inferred gates too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup WNS, SS (full, low, shift)
     - +26.1, +209.3, +376.6 ps
     - +30.4, +188.6, +362.6 ps
   * - Hold WNS, FF (full, low, shift)
     - +6.5, +6.5, +7.7 ps
     - +6.3, +6.3, +6.3 ps
   * - Lines and branches covered
     - 99.7%, 99.3%
     - 99.7%, 99.5%
   * - Mutants caught (all, control)
     - 93.3%, 85.0%
     - 96.7%, 85.0%
   * - Synthesized cells
     - 74,002
     - 74,188 (74,206 with ties and buffers)
   * - Cell and macro area after routing
     - 16,050 and 8,895 um2
     - 16,202 and 8,895 um2, 68.2% of the core
   * - Die
     - 278.37 x 139.32 um, 38,783 um2
     - 277.78 x 139.86 um, 38,850 um2
   * - Power at TT, workload
     - not measured
     - 174.4 mW (macros 119.4, clock 12.7, leakage 2.4)
   * - Static IR drop, VDD and VSS
     - not measured
     - 8.76% and 6.94%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - Crossings, structure
     - fail (no entries)
     - pass 15 of 15, pass 7 of 7

DRC ran on 79 of the die's 392 windows, as the check draws them, and 55,706 markers in the 14
rule classes that stock blocks also break were not judged. Antennas are not applicable, since
the kit has no antenna rules. The mutant survivors are listed in the README with the reason
that no port shows them.
