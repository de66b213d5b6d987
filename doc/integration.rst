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
builds its own trees. The figures below come from the routed block, timed with its extracted
wires in one mode and at one corner a run, by ``make check-clocks STAGE=final``. Every latency
is counted from the clock's input pin. Insertion is the late arrival at the last flop, with the
constraints' 5% derate, and the mean lies midway between the early and late arrivals of all
flops, as the sign-off report gives it. In mode full ``core_clk`` comes from ``clk_sys``, and
in mode low from ``clk_lp``.

============ ============= ======== ============ ======== ======== ============ ======== ========
Clock        Mode          Flops    SS insertion SS mean  SS skew  FF insertion FF mean  FF skew
============ ============= ======== ============ ======== ======== ============ ======== ========
core_clk     full          22,746   337.3 ps     290.1 ps 39.5 ps  216.1 ps     184.9 ps 29.2 ps
core_clk     low           22,746   338.5 ps     291.4 ps 39.5 ps  216.7 ps     185.6 ps 29.2 ps
nfi_clk      full and low  1,232    321.6 ps     294.5 ps 11.6 ps  210.1 ps     189.7 ps 14.2 ps
pclk         full and low  92       312.4 ps     292.9 ps 2.1 ps   198.8 ps     186.4 ps 2.5 ps
============ ============= ======== ============ ======== ======== ============ ======== ========

The core clock mux and the branches that leave the flop trees add the following. SRAM clock
pins are given against the mean late arrival at the flops of their clock.

============================================== ============= ================ ================
Figure                                         Mode          SS               FF
============================================== ============= ================ ================
Mux chain, clock pin to mux output             full          80.0 ps          46.3 ps
Mux chain, clock pin to mux output             low           81.2 ps          46.9 ps
SRAM clock pins on ``core_clk`` (18)           full and low  -7.4 to +1.1 ps  -6.8 to +3.6 ps
SRAM clock pins on ``nfi_clk`` (8)             full and low  -1.6 to +2.9 ps  -4.7 to +0.1 ps
``axi_aclk`` at its pin, from the clock pin    full          338.3 ps         216.8 ps
``axi_aclk`` at its pin, from the clock pin    low           339.5 ps         217.4 ps
``axi_aclk`` at its pin, from the mux output   full and low  258.3 ps         170.5 ps
============================================== ============= ================ ================

The mux chain is part of the ``core_clk`` insertion. ``axi_aclk`` is generated at the mux
output, which is its source pin, and leaves the east edge 23.4 ps (SS) or 17.0 ps (FF) after
the mean ``core_clk`` flop. Time the NoC's AXI registers against ``axi_aclk``, as the AXI port
budgets (364 ps in mode full, 667 ps in mode low) count from that pin.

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

``make views`` writes the hand-off views of the routed block into ``build/rtb/views/``: the LEF
abstract (``rtb.lef``), the netlist (``rtb.v``), the constraints of each mode as the layout
read them (``rtb_full.sdc``, ``rtb_low.sdc``, ``rtb_shift.sdc``), and for each corner a timing
model and the extracted parasitics (``rtb_ss.lib``, ``rtb_ff.lib``, ``rtb_ss.spef``,
``rtb_ff.spef``). Each timing model is written in a session with only its own corner loaded,
from constraints without ``set_driving_cell``, so that your own drivers are timed once. The kit
has one set of extraction rules, so the two SPEF files are nearly the same.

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
