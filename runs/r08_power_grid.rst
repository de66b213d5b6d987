Run 08: power grid for the static IR drop
=========================================

The sign-off run of run 07 read a static drop of 8.76% on VDD and 6.94% on VSS against the 2%
limit. The grid in ``flow/pdn.tcl`` was changed, and the layout was rebuilt from scratch with
``make gds`` on 4 threads. ``signoff run --only power,ir`` then judged it with the workload's
activity at TT (173.9 mW), with each rail fed over its 13 M9 pin shapes as before:

.. code-block:: text

   PASS  power        6 of 6 items passed, 556 s
   PASS  ir           2 of 2 items passed, 710 s
         note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9

Its report gives the two items as:

.. code-block:: text

   drop/VDD  pass  1.683 % (at most 2), 11.8 mV at u_output_fifo.g_bank[1].memory.memory (18.328, 53.088)
   drop/VSS  pass  1.4823 % (at most 2), 10.4 mV at u_output_fifo.g_bank[2].memory.memory (36.688, 19.056)

The row for the IR drop in ``signoff/pending`` was removed, since nothing fails under it.

Cause
-----

Each FIFO register file draws 7.3 mW in the sign-off analysis (10.4 mA), on an 8.36 um wide
macro. Its supplies arrive on 18 M4 rails, which only the one core M5 strap of 0.12 um that
crosses each macro picked up. That strap met two or three M6 straps of 0.288 um over the macro,
and M7 came only every 21.6 um. The 61.3 mV of the worst pin built up in that single M5 strap
and in the M6 straps beside it.

Away from the macros the current of each 21.6 um square passed through one M7 strap, which
reached the M8 mesh only every 21.6 um. With the resistance of one layer at a time set to
nearly zero, the average drop on VDD fell from 11.6 mV to 6.4 mV for M7, to 9.3 mV for M8 and to
10.5 mV for M6, while M5 alone took the worst macro pin from 81 to 47 mV. These figures come from
the router's own solver, which reads the macro pins about a third higher than sign-off does and
the cells within a few percent of it.

A third, smaller cause showed once the macros were fixed. The rows beside a macro start past
its 2 um halo, so the rails of the rows just east of the FIFO columns hung up to 5 um past the
last M5 strap. The cells there read 2.0% on the layout of the third build below.

Fix
---

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Before
     - After
   * - M7 straps
     - 0.544 um at 21.6 um
     - 0.288 um at 10.8 um, about the same metal
   * - M8 straps
     - 1.6 um at 21.6 um
     - 1.6 um at 5.4 um
   * - Over each register file
     - M4 to M5 vias to the core straps
     - own M5 straps of 0.12 um at 1.08 um, own M7 straps of 0.544 um at 4.32 um, joined to
       the core M6 straps and to M8
   * - Rail ends beside macros
     - open up to 5 um
     - fed by short M5 straps (``pdngen -feed_rail_ends``)
   * - Gaps between stacked register files
     - no grid piece
     - the M6 pieces that the grid generator adds there are removed

M8 carries no signal, so the dense mesh costs no routing. The register files keep the core's
M6, because M6 is the only horizontal layer over the FIFO columns. The grid generator joins the
stubs of the core M5 and M7 straps in each gap between stacked register files with a short M6
piece. Those pieces take M6 tracks in the only channels across the FIFO columns, so the flow
removes them after ``pdngen``. The stubs stay connected through the M2 rails and M8.

Most of the choices were set by the global route. Each grid was first judged by a separate
static analysis of the routed database of run 07 with that grid in place, using the sign-off's
layer resistances and instance powers. On the unchanged layout it gives exactly the sign-off's
8.76% and 6.94%. The worst cell and the worst macro pin on VDD were:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst cell
     - Worst macro
     - Global route overflow (first, incremental)
   * - run 07
     - 6.42%
     - 8.76%
     - 0, 0
   * - M8 at 5.4 um, M7 0.544 um at 10.8 um
     - 2.07%
     - 4.47%
     - not built
   * - as above, M5 of 0.216 um at 2.16 um over every SRAM
     - 1.69%
     - 2.24%
     - not built
   * - M7 0.288 um at 10.8 um, register files with own M5 (0.216 um), M6 at 5.4 um and M7
     - 1.23%
     - 1.29%
     - 60, 40
   * - register files with own M5 of 0.408 um and M7, core M6
     - 1.35%
     - 1.50%
     - 144, 122
   * - register files with own M5 of 0.12 um at 1.08 um and M7
     - 1.39%
     - 1.68%
     - 6, 3
   * - as above, gap pieces removed
     - 1.39%
     - 1.68%
     - 13 (build stopped)
   * - as above, rail ends fed (kept)
     - 1.15% (on the layout of the 6, 3 build)
     - 1.68%
     - 0, 0

The extra M6 straps over the register files and the wider M5 straps both overflowed the gaps
between the FIFO macros and the edges above and below the columns. The build without fed rail
ends overflowed by 13 tracks at the M5 strap column near x 213 um beside the south staging
row, which run 05 already found tight. A global route of that build's clock tree database with
the original grid ends 17 tracks over in the same place, against 10 with the new grid, so the
overflow there follows the placement rather than the grid. The SRAM grid of the staging banks
and descriptors is unchanged, since their pins read under 1.3%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Static IR drop, VDD (sign-off)
     - 8.76%, 61.3 mV
     - 1.68%, 11.8 mV
   * - Static IR drop, VSS (sign-off)
     - 6.94%, 48.6 mV
     - 1.48%, 10.4 mV
   * - Worst standard cell, VDD / VSS (sign-off)
     - 6.42% / 5.13%
     - 1.25% / 0.95%
   * - Average drop of the cells, VDD / VSS
     - 1.67% / 1.26%
     - 0.44% / 0.32%
   * - Setup WNS, full, SS
     - +12.7 ps
     - +17.5 ps
   * - Hold WNS, FF, every mode
     - +7.7 ps
     - +5.4 ps
   * - Setup WNS, low, SS / shift, SS
     - +166.4 / +332.8 ps
     - +208.0 / +354.2 ps
   * - Overflow, first / incremental global route
     - 0 / 0
     - 0 / 0
   * - Router violations
     - 0
     - 0
   * - Global route tracks on M5, M6, M7
     - 1,078,595, 979,735, 881,550
     - 1,050,376, 979,121, 855,395
   * - Design area, utilization
     - 25,285 um2, 68%
     - 25,270 um2, 68%

The worst pins are still the output FIFO register files, whose current leaves through the two
or three core M6 straps that cross each of them. More M6 over the FIFO columns would lower it,
but that overflowed the global route (see the table above). The grid takes 2.6% of the M5
tracks and 3.0% of the M7 tracks that the global route saw before, and M6 is unchanged. The
slacks are from the flow's own timing after routing (``reports/route_wns.txt``).

Note that the dense M8 mesh covers 59% of M8 over the block, so a parent grid must join the
block on its M9 pins and cannot run its own M8 straps across it.

``make check-floorplan`` passes. Not checked on this layout: the other sign-off checks
(``drc``, ``lvs``, ``routing``, timing in every mode), the equivalence proof and the views.
Whether the global routes stay free of overflow is sensitive to the placement, and a build on
another thread count can end a few tracks over.
