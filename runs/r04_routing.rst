Run 04: routing
===============

The clock tree database of run 03 was taken through ``make route``, ``make gds`` and
``make picture`` on 8 threads, and the routed DEF through ``make check-clocks STAGE=final`` and
``signoff run signoff/rtb.toml --only slack,electrical,clocks``. Three faults stopped the first
attempts before any figure could be read.

* The SRAMs had been placed exactly on the site grid, so their M4 pins lay between tracks and
  the detailed router found no way in (``DRT-0073 ... 2994 pins have none``). The floorplan now
  lets the macro placer move each SRAM onto the tracks.
* Once the SRAMs moved up by 18 to 42 nm, the clock mux region at the middle of the north edge
  kept no free row above the first staging bank's halo (``GPL-0303``). The region and the clock
  pins now stand just west of the bank.
* Fill of one Vt cannot close a gap between cells of another (``DPL-0050 No fillers found for
  LVTN``). The fill list now holds the filler and decap cells of all three flavours.

Global route
------------

The first complete route held back a quarter of every layer, as the platform does, and placed
at 70% density. Global routing ended 5,734 tracks over that derated capacity, though no edge ran
out of real tracks and the detailed router finished with no violation. The overflow sat in the
strip between the staging rows, where the crossbar, the AXI master and the pass-through bus
cross (x 180 to 220 um), and at the pins of the west FIFO columns.

.. list-table::
   :header-rows: 1

   * - Placement density, tracks held back
     - Overflow (first route / after repair)
     - Die above 100% of what detailed routing fills
     - Setup WNS, SS
   * - 70%, 25% on every layer
     - 5,734 / not reached
     - 4.0%
     - not reached
   * - 70%, 15% on every layer
     - 153 / 134
     - 8.5%
     - +13.6 ps
   * - 70%, 15%, routability-driven placement
     - 163 / 162
     - 8.0%
     - +22.2 ps
   * - 62%, 15% on every layer
     - 54 / 46
     - 6.2%
     - +14.4 ps
   * - 62%, soft blockage at 55% over the strip
     - 2 / 28
     - 15.3%
     - +15.7 ps
   * - 62%, 25% on M2, 20% on M3, 10% above (kept)
     - 2 / 5
     - 9.8%
     - +17.2 ps

Cell pins are reached through M2 and M3, so the layers above need less held back for the
detailed router. The kept setting still ends 2 tracks over the derated capacity on M4 (5 after
the repair buffers), at the pins of the south output FIFO column, at the west end of the south
staging row and above bank 2, and every such edge has free tracks. The placer raises the 62%
density to the least it can reach here (``GPL-0302``). The run is repeatable: two runs from the
same inputs gave the same figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations after detailed routing
     - 0 (6 iterations)
   * - Antenna violations
     - 0 (the kit gives no antenna rules)
   * - Setup WNS / TNS, full, SS (router, extracted)
     - +17.2 ps / 0
   * - Hold WNS, FF, every mode (router, extracted)
     - +8.0 ps
   * - Setup WNS, low, SS / shift, SS
     - +247.3 ps / +338.2 ps
   * - core_clk skew SS / FF, insertion SS (``make check-clocks STAGE=final``)
     - 36.4 / 21.9 ps, 222.1 ps
   * - Mux chain / tree, SS
     - 70.4 / 151.6 ps
   * - nfi_clk skew SS / FF, insertion SS
     - 15.4 / 10.0 ps, 196.0 ps
   * - Design area, utilization
     - 25,424 um2, 69%
   * - Wire length
     - 1.11 m
   * - SLVT share of cells
     - 5.5%

Sign-off on the earlier layout (70% density, 15% held back) passed ``slack`` (66 of 66 items,
setup +33.6 ps at SS, hold +5.5 ps at FF) and ``clocks`` (27 of 27), and failed ``electrical`` on
one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

Port buffering skips ``scan_clk`` because mode full holds it by case analysis. The placement
stage now buffers it by hand. Sign-off reads the mean clock arrival at SS as 264 ps for core_clk,
274 ps for nfi_clk and 273 ps for pclk, so the root delays of run 03 hold after routing.

Times on 8 threads, from a clean build: synthesis 8 s, floorplan 3 s, placement 32 s, clock tree
115 to 150 s, routing 92 to 145 s, GDS merge 90 s, picture 2 s, clock check 60 s (four runs of
one thread). The sign-off run of ``slack,electrical,clocks`` took 37 min, of which ``clocks``
took 2,221 s.

The GDS is merged by KLayout with the platform's layer map, which puts pin shapes on datatype
251, where the sign-off trace reads them. The SRAMs stay empty cells, as the kit has no layout
for them. Not run yet: DRC and LVS on the GDS, the power grid, IR drop, and the equivalence of
the routed netlist.
