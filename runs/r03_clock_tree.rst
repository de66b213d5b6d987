Run 03: clock tree
==================

The RTL from commit 911ff42 on, with the clock test muxes and the core clock OR as kit cells,
was taken through ``make cts`` on 8 threads. The final figures are from commit 68253b4. Synthesis now infers 495 clock gates for 7,530 register
bits, which brought the netlist from 84,835 to 74,095 cells. The SLVT share stays at 3.5% of the
cells. The tree stage was tried four ways before the one in ``flow/cts.tcl`` stood. Each try
was judged by the router's timing in all three modes and by ``make check-clocks``.

SRAM clock pins
---------------

The first try took the 26 SRAM clock pins off the tree before it was built and hung each on the
leaf of the nearest flop afterwards, to keep the SRAMs off a tree of their own. The builder had
also copied the nfi and APB test muxes, so the nearest flop that could be traced back to the
original mux lay far off, and the input FIFO write clock came late::

     297.27  518.12 ^ u_input_fifo.g_bank[0].memory.memory/wclk (fakeregfile_64x64)
                    -331.02   slack (VIOLATED)

Hanging the pins one level above the leaf gave SRAM clocks up to 166 ps behind their flops,
because that level drives a net across half a staging row. With the pins left on the tree as
ordinary sinks, the builder clocks every SRAM within 5 ps of the mean flop latency, and skew
fell as well. The pins now stay connected, and the builder is kept from copying gates.

Test muxes and the mux flops
----------------------------

The builder puts a root buffer at each clock pin, ahead of the test mux, and balances the two
falling-edge flops of each mux leg against the core tree with nine buffers. Both are taken out
after the tree. The mux chain from ``clk_sys`` to the OR output fell from 93.1 to 70.7 ps at SS.

Shift mode
----------

In shift every root is ``scan_clk`` and the port budgets count from the mean arrival over all
domains. With the nfi tree at about 170 ps and the APB tree at about 105 ps against 270 ps for
the core, the shift hold misses reached -418 ps, TNS -596 ns. Building the tree in mode shift
balanced nothing across the muxes and left 105 ps of skew within core_clk. The nfi and APB roots
are now delayed by a chain of buffers until their latency meets the core's (3 and 9 buffers).

A mode defined after its constraints had no scenes when the port budgets looked for the mean
clock arrival, so the shift inputs counted from time zero. ``read_modes`` now defines the scenes
first. ``axi_aclk`` had an output delay in shift and was timed as data against the tester
budget. It is a generated clock in shift now, as in the other modes.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree, router's timing)
     - First try
     - Final
   * - Setup WNS, full, SS
     - 0.1 ps
     - 9.7 ps
   * - Hold WNS, full, FF
     - -330.3 ps
     - 7.0 ps
   * - Hold WNS, shift, SS
     - -607.9 ps
     - 32.3 ps
   * - Hold buffers
     - 5,893 (repair gave up)
     - 7,943
   * - core_clk skew, SS / FF (``make check-clocks``)
     - 105.4 / 54.3 ps
     - 43.9 / 26.8 ps
   * - Stage time
     - 7 min 3 s
     - 2 min 30 s

Setup and hold are met in modes full, low and shift at both corners after the tree. Most hold
buffers pad the scan chain hops and the 50 ps hold time of the SRAM inputs. ``axi_aclk`` leaves
from a leaf buffer by the AXI master, 23 ps after the mean core flop at SS.

The low mode was timed with the same tree, with the leg through ``clk_lp``. Hold in shift inside
the core leans on the router's timer, which, unlike OpenSTA, passes rising edges through a clock
gate whose test enable is held high.
