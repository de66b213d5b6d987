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
     - ``final.def`` with the core clock leaf buffer ``clkbuf_leaf_100_net14432`` changed from
       ``BUFx12f_ASAP7_75t_SL`` to ``BUFx2_ASAP7_75t_R``
     - ``FAIL  skew 128.6 ps (at most 60), from u_scheduler.unread_count[2]$_DFFE_PP_/CLK to
       u_spill_path.u_ingress.buffer[7][31]$_DFFE_PP_/CLK`` in modes full and low at SS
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

Commands
--------

.. code-block:: sh

   make check-floorplan BUILD=build/h5/bad/floorplan_macro -o build/h5/bad/floorplan_macro/placed.odb
   make check-floorplan BUILD=build/h5/bad/floorplan_pin -o build/h5/bad/floorplan_pin/placed.odb
   make check-slvt BUILD=build/h5/bad/slvt -o build/h5/bad/slvt/placed.odb
   make check-clocks STAGE=final BUILD=build/h5/bad/clocks THREADS=4 -o build/h5/bad/clocks/final.odb
   python3 scripts/check_route.py --build build/h5/bad/route_overflow
   python3 scripts/check_route.py --build build/h5/bad/route_drc
   make scan-flush BUILD=build/h5/rtb SIMCHK=build/h5/bad/scan -o build/h5/bad/scan/placed.v -o build/h5/rtb/placed.odb
   make scan-flush BUILD=build/h5/rtb SIMCHK=build/h5/bad/scan_se -o build/h5/bad/scan_se/placed.v -o build/h5/rtb/placed.odb
   cd build/h5/xcopy && make xcheck SIMCHK=build/simchk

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
     - insertion 225.8 ps, skew 47.1 ps
     - insertion 307.4 ps, skew 128.6 ps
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

At FF the weakened leaf buffer gave a skew of 59.2 ps, just inside the 60 ps limit, so only the
two SS runs failed. That is enough, because ``check-clocks`` fails when any run fails.

``check-clocks`` times the clock tree without the wires' resistance and capacitance. Its
session calls ``extract_parasitics``, yet the arrivals it reads equal those of the same session
with no parasitics at all: nfi_clk reaches ``u_output_fifo.rd_side[0]`` at 143.8 to 167.1 ps
either way at SS, against 229.7 to 263.7 ps with the extracted SPEF read in. Its insertion
figures are therefore 60 to 90 ps low at SS, and a tree that breaks 380 ps only with its wires
would pass it. Sign-off's own clock check reads the SPEF and is not affected. The check was left
as it is.

The fault in the scan netlist with a tied SI is found when the chains are traced, before the
simulation starts. The tied SE passes the trace and is found only by the shift itself.
