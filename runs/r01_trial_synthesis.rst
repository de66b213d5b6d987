Run 01: trial synthesis and the lane count
==========================================

The whole RTL at commit 2edb9f1 was synthesized at the slow corner (SS, 909 ps, the full-mode
constraints) with ``make synth`` and again with ``LANES`` set to 3 in a scratch copy of the
package, using the same synthesis script and settings. Registers are kept under their own names,
so the counts include every register of the text.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated worst slack (ps)
   * - 3
     - 74,185
     - 20,577
     - 20,226
     - -51
   * - 4
     - 84,835
     - 23,278
     - 21,953
     - -82

Four lanes come nearest the planned 80,000 cells (4,835 above, against 5,815 below with three),
and three lanes are also the least that keep up with the nfi port in full mode, so ``LANES``
stays at 4. The slack figures are the synthesis estimate with ideal clocks and wires by fan-out,
before any repair. The worst estimated paths start at the AXI write-ready input and fan out to
about 260 register enables, and at the spill path's stall enable, which drives about 3,000
enables. Both are left to placement repair for now.
