Run 05: global route overflow
=============================

The layout of run 04 was rebuilt from scratch with ``make gds`` on 4 threads. It gave the same
figures as before, so the routing stage alone was then run again from the same clock tree
database for each global routing setting. The first global route ended 5 tracks over the derated
capacity, on 5 gcell edges, and the incremental route after repair 16 tracks over it, on 16
edges. Every such edge still had free tracks.

Cause
-----

Every overflowing edge at the staging rows lies in a gcell column that holds a pair of M5 straps
(x 164.46, 175.26 and 213.06 um), although only about one column in six holds one. The via
stacks from those straps down to the M2 rails take M4 tracks in every row, and the report gives
these edges 12 to 25 horizontal tracks::

    comment: capacity:12 usage:13 congestion:1
    bbox = (212.6100, 56.4300) - (213.1800, 57.0000) on Layer -

The incremental route adds edges over the input FIFO columns (x 13.7, 21.7 and 39.3 um, y 81 to
118 um), which carry ``wp_in_data`` and the repair buffers behind it. The SRAMs block M1 to M4, so
M6 is the only horizontal layer over them. A first route that holds back 30% of M4 to M7 shows
where horizontal demand runs highest: across the FIFO columns, over and beside the west end of
both staging rows (x 150 to 170 um), and above the east end of the south row (x 210 to 240 um).
The overflow is therefore a shortage of horizontal tracks on M4 and M6 wherever the FIFO macros,
the staging rows and the strap columns narrow the way east, and not a place where cells are
packed too tightly.

Tries
-----

Each setting was judged at global routing. The placement tries were routed on the placed
database before the clock tree, where the unchanged placement ends 3 tracks over.

.. list-table::
   :header-rows: 1

   * - Setting
     - First route
     - Incremental route
   * - 10% held back on M4 to M7 (run 04)
     - 5
     - 16
   * - as run 04, 100 rounds of congestion removal
     - 5
     - not run
   * - 5% on M4 to M7
     - 1
     - 1
   * - 20% on M2, 5% on M4 to M7
     - 0
     - 7
   * - 0% on M4 to M7
     - 0
     - not run
   * - 5% on M4, none on M6, 10% on M5 and M7 (kept)
     - 0
     - 0
   * - one site of padding on the cells within 12 to 14 um of both rows' inner edges
     - 31 (placed, before the tree)
     - not run
   * - 50% density blockage over the same bands
     - placement failed
     - not run

The padding moved cells from the row edges into the middle of the channel, and the overflow
followed them to the strap columns there. The density blockage covered tap and end cells, which
the detailed placer then reports as misplaced (``DPL-0033``). The kept setting gives back the
horizontal tracks that M4 and M6 held for the detailed router, which needs them least, because
no standard cell pin lies on either layer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 setting
     - Kept setting
   * - Overflow, first / incremental global route
     - 5 / 16 tracks
     - 0 / 0
   * - Router violations (iterations to zero)
     - 0 (7)
     - 0 (7)
   * - Antenna violations
     - 0
     - 0
   * - Setup WNS, full, SS
     - +18.8 ps
     - +11.1 ps
   * - Hold WNS, FF, worst mode
     - +7.5 ps
     - +7.8 ps
   * - Setup WNS, low, SS / shift, SS
     - +205.9 / +351.4 ps
     - +206.3 / +345.9 ps
   * - Cells without fill, decap and taps
     - 96,106
     - 96,501
   * - Hold buffers added in routing
     - 1,742
     - 2,128
   * - Design area, utilization
     - 25,133 um2, 68%
     - 25,159 um2, 68%
   * - Wire length
     - 1,124,673 um
     - 1,125,349 um
   * - Routing stage commands, 4 threads
     - 176 s
     - 177 s

The repair on the new global routes added 386 more hold buffers and ended 7.7 ps lower in setup,
and both stay positive in every mode. The router still warns that 13% of the die asks for more
than detailed routing can fill, up to 134% at (17.1, 82.1) um over the input FIFO columns, against
12.5% before. The detailed router closed it in the same 7 iterations as before. On 4 threads the whole build
from scratch took 10 min 41 s before the change and 9 min 46 s after it, and the build after it
gave the same slacks and overflow as the routing stage run alone.

Not checked on this layout: sign-off (``slack``, ``electrical``, ``clocks``), ``make
check-clocks STAGE=final``, the equivalence proof, and the layout picture in the documents. A
remedy that removes demand rather than margin was not tried. Fencing the pass-through stages only
beside the staging rows would move about a third of the bus (190 of 544 bits) out of the channel
and onto M6 over the SRAMs, and a wider M5 strap pitch would free M4 in the strap columns.

Hand-off views
--------------

``make views`` wrote the LEF abstract, the netlist, the SDC of each mode, and a timing model and
SPEF for each corner in 48 s. The models differ as they should at the ports, for example
``axi_awvalid`` after ``clk_sys`` at 433 ps at SS and 255 ps at FF for the smallest load. The kit
has one set of extraction rules, so the two SPEF files differ only in the last digit of a few
hundred values.
