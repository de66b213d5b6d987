Run 02: first floorplan and placement
=====================================

The RTL at commit 2edb9f1 was taken through ``make place`` with the constraints of mode full
(``scan_en`` left free for the flow), at the slow corner SS and the fast corner FF. Clocks are
still ideal, so the slacks below have no skew and the hold figures are not yet meaningful.

Two faults in the constraints showed on the way, both from asynchronous or idle inputs.

The resets were first bounded by one core period (909 ps) on every path. A reset also clears its
synchronizer, whose output gates the valid and ready ports at once, so the bound ran on to the
outputs and the output delay was taken from it. ``rst_apb_n`` to ``apb_pready`` then had
909 - 4000 ps, and synthesis reported pclk missed by 3,269 ps and relaxed every clock. The bound
is now 5,000 ps, a tenth of the 50 ns minimum reset, which leaves at least 1 ns on every such
output.

``scan_clk`` had an input delay in modes full and low, because the early sign-off run asked for
one. It then entered the test muxes as data, and their clock gating checks failed::

    Startpoint: scan_clk (input port clocked by core_clk)
    Endpoint: _113336_ (rising clock gating-check end-point clocked by clk_lp)
                                   -434.83   slack (VIOLATED)

``scan_clk`` is now held low by case analysis outside shift.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesis estimate, worst miss
     - 3,269 ps (pclk)
     - met
   * - Placed setup WNS, SS
     - -434.8 ps
     - +25.0 ps
   * - Placed setup TNS, SS
     - -434.8 ps
     - 0
   * - Early sign-off (``--early`` on ``placed.def``)
     - FAIL (constrained, scan_clk)
     - PARTIAL, lock, placement, constrained, exceptions and sdc passed

The placed design has 96,986 standard cells (84,835 from synthesis, the rest port buffers, ties,
taps and repair buffers), a 279.1 x 137.7 um core at 62.0% starting utilization and 64.8% after
placement, and 3.4% SLVT cells. ``make check-floorplan`` and ``make check-slvt`` pass.

The worst setup paths at SS all lie in the unpacker's bit-position loop
(``u_fill_path.unpacker.position`` to itself, +25 ps, then ``end_distance`` at +33 ps). Next come
``u_axi_master.read_reserved`` (+44 ps), ``u_staging.spill_count`` (+45 ps), the compression lane's
``code_index`` (+48 ps) and the packer's ``offset_bits`` (+49 ps).

Not checked yet: the clock tree, hold, and hold in mode shift between the core, nfi and pclk
trees, which meet only there. Synthesis inferred no clock gates (``SEQ-011 ... no enable can be
taken``), because every register clock passes through test muxes that are written as logic.
