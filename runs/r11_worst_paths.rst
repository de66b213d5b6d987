Run 11: worst paths of the three-slot layout
============================================

These are the worst setup paths of each mode at SS and the worst hold paths at FF on the layout
of run 10 (commit 35090e5), as the sign-off timing found them with the extracted SPEF of each
corner. Its reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under the sign-off
folder) give the five worst paths of every path group, which holds the three worst of each
mode, so no separate timing session was run. Units are named as in the unit table of
``doc/spec.rst``.

Setup at SS
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 24 24 8 14 23

   * - Mode
     - Startpoint
     - Endpoint
     - Slack
     - Units
     - Limited by
   * - full
     - ``u_spill_path.g_lane[1].u_lane.out_valid``
     - ``u_spill_path.u_packer.offset_bits[7]``
     - +23.6 ps
     - compression lane 1 to packer
     - logic depth, and a capture clock 37 ps early
   * - full
     - ``u_spill_path.g_lane[1].u_lane.out_valid``
     - ``u_spill_path.u_packer.offset_bits[8]``
     - +24.2 ps
     - compression lane 1 to packer
     - as above
   * - full
     - ``axi_arready``
     - ``u_axi_master.read_reserved[5]``
     - +25.4 ps
     - AXI port to AXI master
     - port budget
   * - low
     - ``wp_out_ready``
     - ``u_output_fifo.taken_gray[5]``
     - +127.4 ps
     - nfi port to output FIFO
     - port budget, hold buffers on the port
   * - low
     - ``wp_out_ready``
     - ``u_output_fifo.taken_gray[4]``
     - +148.8 ps
     - nfi port to output FIFO
     - as above
   * - low
     - ``wp_out_ready``
     - ``u_output_fifo.read_gray[5]``
     - +177.4 ps
     - nfi port to output FIFO
     - as above
   * - shift
     - ``core_clk_sel``
     - ``u_clock_mux.sys_request_sync`` (falling edge)
     - +354.7 ps
     - port to clock mux
     - the clock mux, half a scan_clk cycle
   * - shift
     - ``core_clk_sel``
     - ``u_clock_mux.lp_request_sync`` (falling edge)
     - +357.9 ps
     - port to clock mux
     - as above
   * - shift
     - ``u_clock_mux.lp_enable`` (falling edge)
     - ``core_clk_sel_ack``
     - +819.8 ps
     - clock mux to port
     - port budget

The next endpoints in mode full are the write credit counter from ``axi_awready``
(``u_axi_master.write_outstanding[3]``, +26.5 ps), another bit of the read credit counter
(+28.0 ps) and the unpacker's position logic (``u_fill_path.unpacker.end_distance[4]``,
+29.9 ps).

Packer offset
~~~~~~~~~~~~~

The packer adds the tag bits of a group and the four lanes' payload lengths in a chain of 9-bit
adders, and the lane count that starts the chain comes from each lane's ``out_valid``. The
path takes 816 ps from the clock pin through 18 logic cells, 8 of them full adders:

.. code-block:: text

                    0.0286    0.0017    0.3149 ^ u_spill_path.g_lane[1].u_lane.out_valid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     1    2.1335    0.0946    0.0583    0.8563 ^ _107375_/CON (FAx1_ASAP7_75t_R)
     3    1.6428    0.0645    0.0353    1.0781 v _112582_/CON (FAx1_ASAP7_75t_L)
                    0.0162    0.0000    1.1304 ^ u_spill_path.u_packer.offset_bits[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     3   24.2399    0.0371    0.0207    1.1487 ^ clockgate$_69/GCLK (ICGx8DC_ASAP7_75t_SL)
                    0.0292    0.0036    1.1873 ^ u_spill_path.u_packer.offset_bits[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0236   slack (MET)

The capture flop sits behind the clock gate ``clockgate$_69`` and sees core_clk at 278 ps,
37 ps before the launch flop at 315 ps. The same endpoint had +67.0 ps in run 09.

AXI credit counters
~~~~~~~~~~~~~~~~~~~

``axi_arready`` enters with the 364 ps input budget, counted from axi_aclk at its pin (338 ps
at SS). The read credit counter then needs 422 ps for the load decision and a 10-bit add and
subtract. A 29 ps hold buffer (``hold31980``) lies on the path. In run 09 this endpoint had
+59.2 ps and the write counter +74.1 ps.

Output FIFO read pointer
~~~~~~~~~~~~~~~~~~~~~~~~

``wp_out_ready`` has 500 ps of the 1,250 ps nfi_clk cycle. The input delay counts from nfi_clk
at the pass-through flop ``u_passthrough.stage2[448]``, 314 ps into the tree, while the capture
flop sees nfi_clk at 275 ps. Two hold buffers on the port then take 70 ps before the ripple
increment of the read pointer and its Gray code:

.. code-block:: text

                    0.0214    0.0009    0.3142 ^ u_passthrough.stage2[448]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.5000    0.8142 v input external delay
     1    0.6730    0.0111    0.0304    0.8469 v hold24269/Y (BUFx2_ASAP7_75t_R)
     1    1.2439    0.0165    0.0405    0.8874 v hold24270/Y (BUFx4_ASAP7_75t_R)
                    0.0283    0.0000    1.3258 ^ u_output_fifo.taken_gray[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        0.1274   slack (MET)

The nfi_clk root carries five delay buffers (113 ps at SS) that match its insertion to
core_clk's. The same endpoint had +288.8 ps in run 09. These paths are the same in mode full,
where the core_clk paths above are worse. In mode low the core_clk paths keep +457 ps and more.

Clock mux select
~~~~~~~~~~~~~~~~

In mode shift ``core_clk_sel`` has a 4,000 ps input delay, counted from a flop 362 ps into the
clock tree. The request synchronizers of the clock mux capture it on the falling edge of
scan_clk at the root of the tree (76 ps), with 300 ps of uncertainty, so half a 10 ns cycle
leaves 355 ps. The acknowledge output is launched on the same falling edge and keeps 820 ps
against its 4,000 ps output budget.

Hold at FF
----------

The worst three hold paths are the same in all three modes:

.. list-table::
   :header-rows: 1
   :widths: 26 26 8 18 22

   * - Startpoint
     - Endpoint
     - Slack
     - Units
     - Limited by
   * - ``u_axi_master.write_record_beats[7][5]``
     - ``u_axi_master.response_error`` (SI)
     - +7.2 ps
     - AXI master
     - clock skew on a scan hop
   * - ``u_spill_path.u_packer.fifo_data[0][236]``
     - ``u_staging.access_data[0][167]`` (SI)
     - +7.3 ps
     - packer to staging crossbar
     - as above
   * - ``u_staging.queue_data[1][318]``
     - ``u_staging.access_row[0][0]`` (SI)
     - +7.4 ps
     - staging crossbar
     - as above

Each is a scan chain hop from QN straight to SI with no logic between. The launch flop sits
behind a clock gate (``clockgate$_63``, ``clockgate$_470``, ``clockgate$_391``) and sees
core_clk at 164 to 174 ps, while the ungated capture flop sees it at 206 to 208 ps:

.. code-block:: text

    10    6.9127    0.0135    0.0182    0.1734 ^ clockgate$_63/GCLK (ICGx4_ASAP7_75t_L)
     2    1.3191    0.0167    0.0368    0.2110 v u_axi_master.write_record_beats[7][5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                    0.0167    0.0002    0.2111 v u_axi_master.response_error$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0194    0.0012    0.2066 ^ u_axi_master.response_error$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0072   slack (MET)

Hold at SS is +33.1 ps in modes full and low, from ``u_fill_path.unpacker.position[4]`` to
``u_fill_path.unpacker.align_start[4]`` in the unpacker, and +28.4 ps in mode shift, from
``u_clock_mux.lp_enable`` to ``u_clock_mux.sys_request_sync`` in the clock mux.

Next steps for more margin
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - What to try
   * - Packer offset
     - Add the four payload lengths as a tree, (lane 0 + lane 1) + (lane 2 + lane 3), and the
       tag bits last, which halves the adder chain. Otherwise let the clock tree delay the
       branch behind ``clockgate$_69`` by about 30 ps, if the paths that leave those flops
       can spare it.
   * - AXI credit counters
     - Take ``axi_arready`` and ``axi_awready`` into the counters one cycle later from a
       registered handshake and keep one more burst of credit in hand, so that the port
       leaves the adder. Place the counters beside the east-edge AXI pins.
   * - Output FIFO read pointer
     - Register the next Gray value of the read pointer, so that ``wp_out_ready`` only selects
       between two registered values. Move the hold delay from the port input itself to the
       few endpoints that need it, so that it leaves the setup path.
   * - Clock mux select
     - Nothing is needed at 355 ps in a 10 ns test cycle. Taking the input delay from the
       mux's own clock pin would make the figure the true margin.
   * - Hold on scan hops
     - Order the scan chains so that a hop stays among the flops of one clock gate, or repair
       hold on SI pins to a margin of 15 ps. The flop-to-flop SI hops keep more than 330 ps of
       setup slack at SS in mode full, so the delay cells cost only area.
