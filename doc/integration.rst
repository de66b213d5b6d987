Ponderosa-RTB integration notes
===============================

The block is delivered as one flat hard macro, ``rtb``, placed and routed in ASAP7 with
signal routing on M1 to M7. M8 and M9 carry only its power mesh. The M8 straps stand every
5.4 um and cover most of the block, so join your grid to the block's supply pins, which are its
M9 straps (1.6 um every 21.6 um), and run no M8 of your own across it. The figures below come from
the routed design of ``make gds``.

Outline and pins
----------------

=============== ============================================================
Item            Value
=============== ============================================================
Die             277.78 x 139.86 um (38,850 um2), long edges north and south
Core            273.46 x 135.54 um, 62% starting utilization
West edge       ``wp_in_*``, ``wp_out_*``, ``rr_in_*`` on M4 and M6
East edge       ``axi_*`` (``axi_aclk`` included), ``rr_out_*`` on M4 and M6
North edge      clocks, ``core_clk_sel``, ``core_clk_sel_ack``, resets, ``apb_*``, ``scan_*`` on M5 and M7
South edge      no signal pins
=============== ============================================================

The flash channels' read-return bus enters on the west edge and leaves on the east edge
through exactly two nfi_clk flop stages, so its neighbours see a latency of two nfi_clk
cycles. The stages have no reset, so the bus keeps running through any reset of the block.

Clocks
------

Drive every clock input from a buffer no weaker than ``BUFx4_ASAP7_75t_R``. The block
builds its own trees. Insertion delays at SS after routing, measured from each clock pin
by ``make check-clocks STAGE=final``:

=================== ============== ============ ==========
Clock               Sinks          Insertion    Skew
=================== ============== ============ ==========
core_clk (clk_sys)  21,989 flops   231.6 ps     43.8 ps
nfi_clk             1,232 flops    190.6 ps     10.5 ps
pclk                92 flops       258.2 ps     2.6 ps
=================== ============== ============ ==========

The core clock mux adds 70.4 ps of this insertion at SS. ``axi_aclk`` leaves the east edge
209.1 ps after ``clk_sys`` at its pin. Time the NoC's AXI registers against ``axi_aclk``, as
the AXI port budgets (364 ps in mode full, 667 ps in mode low) count from that pin.

``core_clk_sel`` and ``core_clk_sel_ack`` are asynchronous. Stop the system PLL only after
``core_clk_sel_ack`` shows that the core runs from ``clk_lp``, and change ``core_clk_sel``
only while both PLLs run.

Resets
------

Each reset input is asynchronous and active low, and must stay low for at least 50 ns with
every clock running. ``rst_core_n`` is also the ARESETn of the AXI interface, so reset the
NoC port with it.

Timing views and constraints
----------------------------

The constraints of the three modes are in ``constraints/``: ``rtb_full.sdc``,
``rtb_low.sdc`` and ``rtb_shift.sdc``. Port budgets count from the mean clock arrival at the
port registers, except the AXI budgets, which count from ``axi_aclk``. In mode shift every
root runs from ``scan_clk``, and every port has 40% of its period.

``make views`` writes the hand-off views of the routed block into ``build/rtb/views/``. It
reads the routed database and needs no layout stage to run again.

=========================== ============================================== =======================================
File                        Contents                                       Written by
=========================== ============================================== =======================================
``rtb.gds``                 merged layout, SRAMs as empty cells            ``make gds``, copied by ``make views``
``rtb.lef``                 LEF abstract                                   ``make views``
``rtb.v``                   routed netlist                                 ``make views``
``rtb_<mode>.sdc``          constraints of mode full, low or shift         ``make views``, both corners loaded
``rtb_<corner>.spef``       extracted parasitics at SS or FF               ``make views``, one session a corner
``rtb_<mode>_<corner>.lib`` timing model of one mode at one corner         ``make views``, one session a model
=========================== ============================================== =======================================

The constraints read at either corner, because the port driving cell (``BUFx4_ASAP7_75t_R``) is
given without a library. Each port budget counts from the register nearest the mean clock
arrival at both corners (``-reference_pin``). Each timing model (library
``rtb_<mode>_<corner>``, cell ``rtb``) is written with only its own corner loaded, from its
mode's constraints without ``set_driving_cell``, so that your own drivers are timed once. Use
the model of the mode and corner that you time. The kit has one set of extraction rules, so the
two SPEF files are nearly the same. The SPEF leaves out the drivers of nets that have no load
and no wire.

``make views-check`` reads the views back. It times the netlist with each corner's SPEF flat
in each mode, and the LEF abstract with each model in a wrapper at its ports, and fails when a
view is missing, does not read or leaves a loaded net without parasitics.

Test
----

``scan_mode`` high selects ``scan_clk`` for every clock root and holds the two leg gates of
the core clock mux open. ``scan_en`` is the test enable of every other clock gate, the gates
that synthesis infers from register enables included, and of every scan flop. With
``scan_en`` high every flop shifts on each edge of ``scan_clk``. With ``scan_en`` low the gates
follow their functional enables, so capture tests them, and the block works on ``scan_clk``
with pages sent and received (bench run ``scan_clock``). Each reset input then reaches its
domain without a clock edge. Time ``scan_en`` against ``scan_clk`` as the mode shift
constraints do (40% of the period at the port).
The eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 5 hold the core_clk
flops, chain 6 the nfi_clk flops and chain 7 the pclk flops. Every scan flop has only an
inverting output, so a chain inverts the data when it holds an odd number of flops. The
clock mux flops and the reset synchronizers are not scanned.

Power
-----

The requirements allow 2% static IR drop on each rail. In a hierarchy that budget is shared
between the levels, because their drops add, so leave the block its own share when you plan
the grid above it. For IR analysis the block counts 3 mW for each 256x64 SRAM and 2 mW for
each 64x64 register file. SRAM timing and power rest on typical-only views and are estimates.
