Own checks on bad inputs
========================

Each of the project's own checks was run once on a copy of its input with one fault put in,
to see that it fails. The limits stayed as they are. The copies were made from a routed build
of the layout of commit 6f0eae0 in ``build/h5/rtb`` and kept under ``build/h5/``. The
four-state reset check ran in an export of the committed tree (RTL as of 35090e5), so that
``rtl/`` was never touched. Every check passed on the unchanged input first, and failed on
the bad one.

Where a make target would rebuild its input from the RTL, the copy was passed with ``-o``, so
that make takes it as it is. For ``check-floorplan`` and ``check-slvt`` an empty
``placed.odb`` stands beside the copied DEF, because the targets depend on it but read only
the DEF.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Bad input
     - Line printed
   * - ``check-floorplan``
     - ``placed.def`` with the register file ``u_input_fifo.g_bank[0]`` placed ``N`` in place
       of ``FN``, so its pins face the west edge
     - ``FAIL  u_input_fifo.g_bank\[0\].memory.memory at x 14.1, y 106.7-134.7, R0: west,
       north half, pins east``
   * - ``check-floorplan``
     - ``placed.def`` with the pin ``rr_in_data[0]`` moved from the west edge to
       ( 100008 16 ), on the south edge
     - ``FAIL  every pin on its edge and layer (1062 west, 1227 east, 114 north)
       {rr_in_data[0] on south M6}`` and ``FAIL  no pin on the south edge``
   * - ``check-slvt``
     - ``placed.def`` with every second standard cell swapped to its SLVT twin (41,354 of
       82,708 in COMPONENTS)
     - ``slvt_share: 86320 cells, RVT 35678, LVT 5676, SLVT 44966 (52.1%, at most 32%)``,
       then ``slvt_share: FAIL``
   * - ``check-clocks``
     - ``final.def`` of the signed-off layout with the gated core clock branch to
       ``u_fill_path.unpacker.align_start[4]`` on RVT cells: ``clockgate$_300`` from
       ``ICGx2_ASAP7_75t_L``, ``clkbuf_0__025404_`` and ``clkbuf_leaf_3__025404_`` from their
       SLVT to their RVT twins
     - ``FAIL  skew 87.1 ps (at most 60), from
       u_spill_path.g_lane[3].u_lane.g_entry[10].value[35]$_DFF_P_/CLK to
       u_fill_path.unpacker.align_start[4]$_DFFE_PP_/CLK`` in modes full and low at SS, with
       insertion 384.8 ps and tree 304.8 ps failing beside it
   * - ``scripts/check_route.py``
     - ``logs/route.log`` with the first global route's congestion table ending 4 tracks over
       (M6 and Total ``3 / 0 / 4``) and the matching GRT-9010 line
     - ``FAIL  first global route ends 4 tracks over the derated capacity``
   * - ``scripts/check_route.py``
     - ``reports/route_drc.rpt`` with one router short on M3
     - ``FAIL  1 router DRC violations``
   * - ``scan-flush``
     - placed netlist with the SI of ``u_fill_path.g_lane[2].decomp_lane.g_entry[0].value[17]``
       tied to its own D net
     - ``scan-flush: FAIL: chain 2 breaks after
       \u_fill_path.g_lane[2].decomp_lane.g_entry[5].value[17]$_DFF_P_``
   * - ``scan-flush``
     - placed netlist with the SE of the same flop tied to ``1'b0``, so the chain traces but
       cannot shift
     - ``chain 2  core_clk  length  3664  arrives never  not inverted  258 bits
       258 mismatches  FAIL``, then ``scan-flush: FAIL: scan shift failed, exit status 1``
   * - ``xcheck``
     - ``rtl/rtb_apb_regs.sv`` with ``apb_irq`` taken from a sticky flag without reset
       (``irq_sticky <= irq_sticky | irq_synced``)
     - ``xcheck:   8064 x apb_irq unknown`` in both modes, then
       ``xcheck: FAIL: mode full and low failed``
   * - ``views-check``
     - copy of the views with ``rtb_ss.spef`` cut at a net boundary, about half way
     - ``views-check: rtb_ss.spef    FAIL 49997 of 102065 drivers annotated, but 52041 drivers
       with loads have no parasitics and 0 have them in part (first apb_paddr[0])``
   * - ``views-check``
     - copy of the views with ``rtb_full.sdc`` naming the FF buffer library in
       ``set_driving_cell``
     - ``views-check: rtb_full.sdc   FAIL names asap7sc7p5t_INVBUF_RVT_FF_nldm_211120, which is
       not loaded at ss``

Commands
--------

.. code-block:: sh

   make check-floorplan BUILD=build/h5/bad/floorplan_macro -o build/h5/bad/floorplan_macro/placed.odb
   make check-floorplan BUILD=build/h5/bad/floorplan_pin -o build/h5/bad/floorplan_pin/placed.odb
   make check-slvt BUILD=build/h5/bad/slvt -o build/h5/bad/slvt/placed.odb
   make check-clocks STAGE=final BUILD=build/bad/clocks -o build/bad/clocks/final.odb
   python3 scripts/check_route.py --build build/h5/bad/route_overflow
   python3 scripts/check_route.py --build build/h5/bad/route_drc
   make scan-flush BUILD=build/h5/rtb SIMCHK=build/h5/bad/scan -o build/h5/bad/scan/placed.v -o build/h5/rtb/placed.odb
   make scan-flush BUILD=build/h5/rtb SIMCHK=build/h5/bad/scan_se -o build/h5/bad/scan_se/placed.v -o build/h5/rtb/placed.odb
   cd build/h5/xcopy && make xcheck SIMCHK=build/simchk
   make views-check BUILD=/var/cache/rtb-views/bad-cut VIEW_CORNERS=ss VIEW_MODES=full

Each ended with a non-zero status (make 2, the route check 1).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Unchanged input
     - Bad input
   * - ``check-floorplan``
     - ``check_floorplan: all passed``
     - 1 and 2 failed
   * - ``check-slvt``
     - 4.2% SLVT, pass
     - 52.1% SLVT, FAIL
   * - ``check-clocks`` (core_clk, SS)
     - insertion 337.3 ps, skew 39.5 ps
     - insertion 384.8 ps, skew 87.1 ps
   * - ``check_route.py``
     - 0 failed
     - 1 failed each
   * - ``scan-flush``
     - ``PASS: 8 chains, 23307 flops``
     - chain 2 broken or never arrives
   * - ``xcheck``
     - 0 errors in modes full and low
     - 13,530 errors in each mode

Notes
-----

``check-clocks`` was run again after its session was made to time the clock wires, on a copy
of the signed-off layout in ``build/rtb`` (unchanged input) and ``build/bad/clocks`` (bad
input, with an empty ``final.odb`` and a ``logs`` folder beside the DEF). At FF the RVT branch gave a skew of 44.6 ps, inside the 60 ps limit, so only the two
SS runs failed. That is enough, because ``check-clocks`` fails when any run fails. A first bad
input, a leaf buffer swapped to ``BUFx2_ASAP7_75t_R``, gave no result at all: the smaller cell's
pins no longer meet the routed wires, the SPEF written from that layout holds a net without
connections, and the timing tool stops with ``STA-1670`` on reading it back.

Until then the check timed the clock tree without the wires' resistance and capacitance. Its
session called ``extract_parasitics``, but the extraction stays in the layout database, and the
timing tool sees it only when it is written as SPEF and read back. The clocks were also made
propagated only after the placement estimate, which skips the nets of an ideal clock, so
``STAGE=cts`` timed no clock wires either. The session now propagates the clocks first, writes
and reads back the SPEF, and fails when the leaf clock nets carry no wire capacitance. The SPEF
it writes equals sign-off's ``parasitics/SS.spef`` apart from its date.

.. list-table::
   :header-rows: 1

   * - Late arrival at SS, mode full
     - Without wires
     - Check, fixed
     - Sign-off SPEF read in
   * - nfi_clk at ``u_output_fifo.rd_side[0]``
     - 218.1 ps
     - 313.2 ps
     - 313.2 ps
   * - mux output ``u_clock_mux.leg_or.or_cell/Y``
     - 70.4 ps
     - 80.0 ps
     - 80.0 ps
   * - ``axi_aclk`` at its pin
     - 235.4 ps
     - 338.3 ps
     - 338.3 ps

Each run of ``make check-clocks STAGE=final`` on the unchanged layout, before and after:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk insertion, skew, mux chain
     - nfi_clk insertion
     - pclk insertion
   * - full-ss
     - 249.6 to 337.3 ps, 56.2 to 39.5 ps, 70.4 to 80.0 ps
     - 228.0 to 321.6 ps
     - 279.4 to 312.4 ps
   * - full-ff
     - 156.0 to 216.1 ps, 35.0 to 29.2 ps, 42.6 to 46.3 ps
     - 144.8 to 210.1 ps
     - 178.4 to 198.8 ps
   * - low-ss
     - 250.9 to 338.5 ps, 56.2 to 39.5 ps, 71.7 to 81.2 ps
     - 228.0 to 321.6 ps
     - 279.4 to 312.4 ps
   * - low-ff
     - 156.6 to 216.7 ps, 35.0 to 29.2 ps, 43.3 to 46.9 ps
     - 144.8 to 210.1 ps
     - 178.4 to 198.8 ps

Every run passes on the routed layout with its wires. The mean core_clk latency midway between
early and late, 290.1 ps at SS in mode full, equals sign-off's figure. The check's insertion is
the latest late arrival, with the 5% derate, so it lies 47 ps above that mean.

With ``STAGE=cts`` the placement estimate now takes effect as well (core_clk insertion at SS
249.8 ps before, 358.5 ps after). There the mux chain in mode low at SS comes just over its
85 ps limit (printed as 85.0 ps) and fails, while the routed layout has 81.2 ps. The limit was
left as it is.

The fault in the scan netlist with a tied SI is found when the chains are traced, before the
simulation starts. The tied SE passes the trace and is found only by the shift itself.

Checks added for ECO 1
----------------------

Two checks were added or changed with ECO 1 and were seen to fail once:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Bad input
     - Line printed
   * - ``check-floorplan`` on a routed design
     - the ECO's ``final.def`` with the first ``NEW M7`` of a signal net's routing changed to
       ``NEW M8``, read by ``scripts/check_floorplan.tcl`` (exit 1)
     - ``FAIL  no signal wire above M7 (1 found)``
   * - ECO stage, final timing of the changed paths
     - the first version of ``flow/eco.tcl``, which put the new gate at the centre of all its
       pins, 42 um from the run-state flop ``run_state[1]``
     - ``eco: extracted wires, changed paths setup -10.5 ps, hold 167.2 ps`` and ``Error: eco.tcl,
       333 eco: a changed path fails after routing``

The first is the wire layer check, which read no routed wires before: a placed DEF has none.
The second is the check at the end of the ECO stage. Its run is described in run r14.
