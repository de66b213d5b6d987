Ponderosa-RTB integration notes
===============================

The block is delivered as one flat hard macro, ``rtb``, placed and routed in ASAP7 with
signal routing on M2 to M7. M8 and M9 carry only its power mesh. The M8 straps stand every
5.4 um and cover most of the block, so join your grid to the block's supply pins, which are its
M9 straps (1.6 um every 21.6 um), and run no M8 of your own across it. The figures
below come from the sign-off run of release 1.1 (run r17) unless a section names the layout of
1.2. Release 1.2 keeps the outline, pins, pin shapes and pin order of 1.1, which the sign-off's
frozen check compares (run r22), so the outline and pins of its LEF abstract are those of 1.1 and
it drops into the same place. Its function and ports are those of 1.1. It adds clock gates, which
lower its power, and spare cells for metal-only ECOs (section Spare cells for ECOs).

Outline and pins
----------------

=========== ===========================================================
Item        Value
=========== ===========================================================
Die         280.53 x 140.94 um (39,538 um2), long edges north and south
Core        276.21 x 136.62 um, 2.16 um inside the die on every side
Utilization 62% of the core at the floorplan, 68.4% after routing
=========== ===========================================================

The die is the ``DIEAREA`` of ``final.def``, the core and the starting utilization are from
the floorplan log, and the routed utilization is the sign-off ``placement`` figure.

The pins below are read from the ``PINS`` section of the routed ``final.def``. The LEF
abstract of ``make views`` is written from the same database, so it has the same pins.

===== ================================================================================= ====== =====
Edge  Pins                                                                              Layers Count
===== ================================================================================= ====== =====
West  ``wp_in_data[255:0]``, ``wp_in_valid``, ``wp_in_ready``, ``wp_in_sop``,           M4, M6 1,063
      ``wp_out_data[255:0]``, ``wp_out_valid``, ``wp_out_ready``, ``wp_out_sop``,
      ``wp_out_error``, ``rr_in_data[511:0]``, ``rr_in_side[31:0]``
East  ``axi_aclk``, write address (``axi_awaddr[39:0]``, ``axi_awid[3:0]``,             M4, M6 1,227
      ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awvalid``,
      ``axi_awready``), write data (``axi_wdata[255:0]``, ``axi_wstrb[31:0]``,
      ``axi_wlast``, ``axi_wvalid``, ``axi_wready``), write response (``axi_bid[3:0]``,
      ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``), read address (``axi_ar*``,
      as write address), read data (``axi_rdata[255:0]``, ``axi_rid[3:0]``,
      ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``),
      ``rr_out_data[511:0]``, ``rr_out_side[31:0]``
North ``clk_sys``, ``clk_lp``, ``nfi_clk``, ``pclk``, ``scan_clk``, ``core_clk_sel``,   M5, M7 114
      ``core_clk_sel_ack``, ``rst_core_n``, ``rst_nfi_n``, ``rst_apb_n``,
      ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_psel``,
      ``apb_penable``, ``apb_pwrite``, ``apb_prdata[31:0]``, ``apb_pready``,
      ``apb_pslverr``, ``apb_irq``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
      ``scan_out[7:0]``
South none                                                                              none   0
===== ================================================================================= ====== =====

The 2,404 signal pins are spread over the two layers of their edge (west 626 on M4 and 437
on M6, east 702 on M4 and 525 on M6, north 63 on M5 and 51 on M7). Each pin is one shape of
0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 or 0.032 x 0.069 um
on M7, and no pin lies within 4 um of a corner. The five clock pins stand together on M7 at
x = 128.9 to 129.4 um on the north edge, above the core clock mux, and ``axi_aclk`` leaves the
east edge at y = 70.3 um. The supply pins are in section Power.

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

Mode switching
--------------

The core runs from clk_sys in mode full and from clk_lp in mode low. ``core_clk_sel``
selects the source and ``core_clk_sel_ack`` shows the source in use (1 = clk_lp). Switch
as follows:

==== ================================================================================
Step Action
==== ================================================================================
1    Check that both PLLs run.
2    Set ``core_clk_sel`` to the new source, 1 for clk_lp (mode low) or 0 for clk_sys
     (mode full).
3    Wait until ``core_clk_sel_ack`` equals ``core_clk_sel``. It follows within eight
     clk_lp cycles (13.3 ns). Leave ``core_clk_sel`` alone until then.
4    After a switch to clk_lp, you can stop the system PLL. Start it again and let it
     settle before you switch back.
==== ================================================================================

Both signals are asynchronous. ``core_clk_sel`` enters through a falling-edge synchronizer in
each leg of the core clock mux, and ``core_clk_sel_ack`` comes from the clk_lp leg's enable
flop, so synchronize it where you read it. The constraints of modes full and low bound both
wires to 909 ps. The mux has no reset, so a switch also works while the core is in reset. No
core_clk or ``axi_aclk`` pulse is shorter than a phase of clk_sys (455 ps), and pages in
flight lose or repeat no word.

The bench run ``mode_switch`` of run r10 switches while three groups are filled and read. It
prints a line as each switch is done, then "longest switch 4.820 ns, limit 13.336 ns", and at
the end "shortest axi_aclk pulse 0.454 ns" and "BENCH PASS" (sign-off
``bench/run.test=mode_switch.log``):

============================================================= ================ =================================
Figure                                                        Measured         Limit
============================================================= ================ =================================
Switches under traffic                                        20, ten each way none
Longest switch, from ``core_clk_sel`` to ``core_clk_sel_ack`` 4.820 ns         13.336 ns, eight clk_lp cycles
Shortest ``axi_aclk`` pulse over the run                      0.454 ns         a phase of clk_sys (0.909 ns / 2)
``axi_aclk`` period three cycles after each switch            the new source   within 2 ps
============================================================= ================ =================================

The bench simulates the RTL with a 1 ps time step, so half of the 0.909 ns period shows as
0.454 ns, and its pulse check allows 1.5 ps for that rounding. The specification's worst case
for a switch is 7.7 ns, three cycles of each source.

Resets
------

Each reset input is asynchronous and active low, and resets its own domain through a
synchronizer that asserts at once and releases two edges of the domain's clock after the
input rises. Hold every reset input low for at least 50 ns with every clock running, whether
you assert it alone or with the others. That covers at least four pclk edges, 30 clk_lp
cycles and 40 nfi_clk cycles, so each domain that watches another domain's reset also sees
it (bench run ``reset_min`` asserts 50 ns resets alone and together). ``rst_core_n`` is also
the ARESETn of the AXI interface, so reset the NoC port with it, and let no response from
before a core reset arrive after it.

============== =================================================== ====================================================================
Reset          Effect                                              Ports while the logic behind them is in reset
============== =================================================== ====================================================================
``rst_core_n`` Every page held, every descriptor and the core      ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready`` and
               registers are lost, both FIFOs are flushed and      ``axi_rready`` low within 5 ns. ``wp_in_ready`` and ``wp_out_valid``
               the AXI master is reset. The pclk registers keep    low one to three nfi_clk cycles after the input falls. A core
               their values and take configuration writes.         register access still waiting after the first two or three pclk
                                                                   edges ends with ``apb_pslverr`` and read data 0.
                                                                   ``apb_irq`` falls within three pclk cycles, because the interrupt
                                                                   enables are cleared.
``rst_nfi_n``  Both FIFOs are flushed. An accepted page at         ``wp_in_ready`` and ``wp_out_valid`` low within 5 ns, ``wp_out_sop``
               ``wp_in`` is cut short (INPUT_ABORT), and so is a   and ``wp_out_error`` low from the first nfi_clk edge.
               page whose header was still in the input FIFO
               while the block was RUNNING.
               Pages being filled are discarded, and every page
               not fully read at ``wp_out`` comes again from its
               header. The run state, registers and held pages
               stay.
``rst_apb_n``  HMB_BASE and SPILL_BEATS return to their reset      ``apb_pready`` low within 5 ns, ``apb_pslverr``, ``apb_prdata`` and
               values and an APB transfer in progress ends. The    ``apb_irq`` low from the first pclk edge.
               core runs on with its active configuration.
All three      The effects of each. The block is then IDLE with    All of the above.
               the configuration at its reset values.
============== =================================================== ====================================================================

The effects are those of the interface document (section Resets). The ports are as the RTL
gates them (``rtb.sv``, ``rtb_async_fifo.sv``, ``rtb_apb_regs.sv``), and 5 ns is the bound that
the constraints of modes full and low put on the reset wires. Data, address and sideband
outputs carry no meaning while their valid is low. ``axi_aclk`` keeps running through every
reset, ``core_clk_sel_ack`` keeps its value, and ``rr_out_*`` keeps following ``rr_in_*``.

After ``rst_core_n`` rises, wait three pclk cycles before you access a core register, because
the pclk domain sees the end of the core reset two pclk edges after its own synchronizer. The
block shows IDLE in STATUS once its descriptors are cleared, at most 256 core cycles after
the reset ends. Configure it and START it again, and have the sequencer send every page again.

Timing views and constraints
----------------------------

The constraints of the three modes are in ``constraints/``: ``rtb_full.sdc``,
``rtb_low.sdc`` and ``rtb_shift.sdc``. Port budgets count from the mean clock arrival at the
port registers, except the AXI budgets, which count from ``axi_aclk``. In mode shift every
root runs from ``scan_clk``, and every port has 40% of its period.

``make views`` writes the hand-off views of the routed block into ``build/rtb/views/``. It
reads the routed database and needs no layout stage to run again. The views of release 1.1
come from the layout of ECO 1: ``make views BUILD=build/rtb_eco`` writes them into
``build/rtb_eco/views/`` with the same names, after ``make eco`` has built that layout. The
ECO adds one gate and changes no port, pin or clock, so the LEF abstract and the constraints of
1.1 are byte for byte those of 1.0 (compared in run r14), and only the netlist, the SPEF, the GDS
and the timing models differ.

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

The written ``rtb_shift.sdc`` ends with one line that the layout's constraints do not have: it
sets the test enables of the two leg gates of the core clock mux to 0. In mode shift they are
held at 1 by ``scan_mode``, and a timing tool that passes no rising edge through a clock gate
whose test enable is held at 1, as OpenSTA does, then leaves every core_clk register untimed.
With the enables at 0 the gates pass ``scan_clk`` through the same arcs, and the shift models
carry core_clk paths. Keep the line if your tool behaves the same way.

``make views-check`` reads the views back. It times the netlist with each corner's SPEF flat
in each mode, and the LEF abstract with each model in a wrapper at its ports, and fails when a
view is missing, does not read or leaves a loaded net without parasitics.

Port budgets
------------

The constraints give your side of each port the maximum input or output delay below, in ps,
with the share of the period in parentheses. The minimum delay is 0 on every port, so the
block meets hold with no delay on your side. In mode shift every delay counts
from scan_clk (10 ns). In modes full and low a delay counts from the mean clock arrival at the
port registers, except on the AXI ports, where it counts from ``axi_aclk`` at its pin. A
port held at a constant is set by case analysis and not timed, so you must tie it to that
value in the mode. "At most" marks the asynchronous inputs and output, whose wires inside the
block are bounded by a maximum delay instead.

============================================ ======================== ============= ============= ===========
Ports                                        Clock in full and low    Full          Low           Shift
============================================ ======================== ============= ============= ===========
``wp_in_*``, ``wp_out_*``                    nfi_clk                  500 (40%)     500 (40%)     4,000 (40%)
``rr_in_*``, ``rr_out_*``                    nfi_clk                  625 (50%)     625 (50%)     4,000 (40%)
``axi_*`` but ``axi_aclk``                   ``axi_aclk``, at its pin 364 (40%)     667 (40%)     4,000 (40%)
``apb_*``                                    pclk                     4,000 (40%)   4,000 (40%)   4,000 (40%)
``scan_in[5:0]``, ``scan_out[5:0]``          core_clk                 363.6 (40%)   666.7 (40%)   4,000 (40%)
``scan_in[6]``, ``scan_out[6]``              nfi_clk                  500 (40%)     500 (40%)     4,000 (40%)
``scan_in[7]``, ``scan_out[7]``              pclk                     4,000 (40%)   4,000 (40%)   4,000 (40%)
``scan_en``                                  none                     held at 0     held at 0     4,000 (40%)
``scan_mode``                                none                     held at 0     held at 0     held at 1
``scan_clk``                                 none                     held at 0     held at 0     the clock
``rst_core_n``, ``rst_nfi_n``, ``rst_apb_n`` none                     at most 5,000 at most 5,000 4,000 (40%)
``core_clk_sel``, ``core_clk_sel_ack``       none                     at most 909   at most 909   4,000 (40%)
============================================ ======================== ============= ============= ===========

In every mode each input is driven by ``BUFx4_ASAP7_75t_R`` (``set_driving_cell``, pin Y), the
clock inputs included, and each output drives 4 fF (``set_load 4``). Keep your drivers at
least that strong and your loads at most that large, or time the ports again with your own.

Host memory window and run control
----------------------------------

The block keeps its pages in a window of 24 MB of host memory, 768 pages of 32 KB, at the start
of a 32 MB-aligned region, so only ``HMB_BASE[39:25]`` is set and any base from 0 to
0xFF_FE00_0000 can be used. Page *p* chunk *c* starts at ``HMB_BASE + p*32768 + c*8192``, the
highest byte written is ``HMB_BASE + 0x17F_F07F``, and no burst crosses a 4 KB boundary. The
block never addresses the top 8 MB of the region. These rules are in the specification
(section Host memory layout).

Start and stop the block over APB with the register sequence below (interface document,
sections Registers and Run control). For the base 0x13_CE00_0000, for example, write
0xCE00_0000 to HMB_BASE_LO and 0x13 to HMB_BASE_HI.

==== ========================= ========================= ==========================================
Step Access                    Value                     Notes
==== ========================= ========================= ==========================================
1    read STATUS (0x008)       until bit 2 (IDLE) is 1   first read 3 pclk cycles after a core reset
2    write HMB_BASE_LO (0x010) HMB_BASE[31:0]            bits [24:0] are ignored
3    write HMB_BASE_HI (0x014) HMB_BASE[39:32]
4    write SPILL_BEATS (0x018) 144 to 368 in steps of 16 only to change the reset value 256
5    write IRQ_ENABLE (0x034)  events for ``apb_irq``    bits 0 to 6, as IRQ_STATUS
6    write CTRL (0x004)        0x1 (START)               STATUS bit 0 (RUNNING) rises
7    write CTRL (0x004)        0x2 (STOP)                after the sequencer's last page header
8    read STATUS (0x008)       until bit 2 (IDLE) is 1   every held group must be released first
==== ========================= ========================= ==========================================

A configuration write while STATUS does not show IDLE and the core is not in reset, or a
SPILL_BEATS value outside the steps, is ignored and answered with ``apb_pslverr``. START from STOPPED runs
again with the configuration already loaded.

STOP ends the intake of page headers. From release 1.1 the block then fills and delivers
every held page of a complete, released group and enters IDLE by itself, where release 1.0
kept them until the next START. STATUS can show STOPPED (bit 1) while a drain pauses between
groups, and it stays there while a group that is not released or not complete is held, so
wait for IDLE. To change the configuration without a core reset, stop the block in this way,
then write the new values and START. Stop it the same way before you assert ``rst_nfi_n``,
so that the held pages are delivered before the FIFOs are flushed, and START it once the
reset has ended. A core reset also returns the block to IDLE, with every page lost.

Sequencer duties
----------------

The write-path sequencer keeps the block free of drops by following the rules below. The
interface document gives them in full (section Write path input, subsection Wordline slots,
and sections Run control, Resets and Requests that meet).

========== ================================================================================
Duty       Rule
========== ================================================================================
Page       Send a header beat (``wp_in_sop`` = 1) with the index
           ``{die[3:0], slot[1:0], plane[1:0], page[1:0]}`` in [9:0], kind 0 in [13:12] and
           the deadline in [31:16], then the 512 data beats.
Slot       Send the foggy pages of wordline *n* of a die in slot *n* mod 3. Slot 3 names
           no page and is reported as INDEX_ERROR.
Release    Send the release beat of wordline *n* (a header of kind 1, with the group in
           [9:4] and no data) once the foggy pages of wordline *n* + 2 have been sent.
Next foggy Send the foggy pages of wordline *n* + 3 once the last beat of fine wordline *n*
           has been read at ``wp_out``. The first header can wait a few core cycles at
           ``wp_in`` while the group is freed.
Cut page   A page cut short by an nfi reset, or by a header in its middle, is reported as
           INPUT_ABORT (IRQ_STATUS bit 4). Send it again in full. Its header waits until
           the cut page has been written, and the group is not filled until the page
           comes again. A page whose header an nfi reset flushes from the input FIFO is
           reported in the same way while the block is RUNNING.
After STOP Send no page header, only release beats. A header sent after STOP waits at
           the head of the input FIFO until START and holds back every release behind it.
Drain      Before you wait for IDLE, release every held group, also one whose fine pass
           is not yet due, and read its pages at ``wp_out``. A group left unreleased keeps
           the block in STOPPED.
nfi reset  Discard the part of a page read at ``wp_out``, because every page not fully
           read comes again from its header. Right after the reset, ahead of any page
           header, send again the release of every group that you have released and not
           yet read to its last page, because a release still in the input FIFO is flushed
           with it (bench run ``release_after_reset``). A second release has no effect while
           its group is held. One that reaches a group already freed counts for the next
           wordline of that slot, so send none for a group that has left. Then, if
           INPUT_ABORT is set, send again the page that FIRST_ERROR names and every page
           whose header you sent after it, in the same order. FIRST_ERROR names the
           earliest page that the reset lost, provided that IRQ_STATUS was clear before
           the reset (reset checks ``input_abort`` and ``flushed_headers``).
Core reset Send again every page not yet read at ``wp_out``, with its release, once the
           block runs.
========== ================================================================================

Test
----

The block has eight scan chains, controlled by three inputs:

============= =========== =============================================================================
Input         In function In test
============= =========== =============================================================================
``scan_mode`` tie low     High selects ``scan_clk`` for every clock root and holds the two leg gates
                          of the core clock mux open. Each reset input then reaches its domain without
                          a clock edge.
``scan_en``   tie low     Test enable of every scan flop and of every other clock gate, the 297
                          gates that synthesis infers from register enables included (floorplan
                          log of 1.2). High shifts
                          every flop on each rising edge of ``scan_clk``. Low lets the gates follow
                          their functional enables, so capture tests them, and the block works on
                          ``scan_clk`` with pages sent and received (bench run ``scan_clock``). Time it
                          against ``scan_clk`` as mode shift does (section Port budgets).
``scan_clk``  hold low    Tester clock, 10 ns.
============= =========== =============================================================================

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and each chain holds the flops of one
clock domain. Every scan flop has only an inverting output, so a chain with an odd number of
flops inverts the data. The lengths are those that the placement log prints (lines "scan:
chain"), and the inversions those that the scan flush check of run r10 found by tracing each
chain (``make scan-flush``, which shifted all 24,064 flops without a mismatch):

===== ================= ===== ================================
Chain Clock in function Flops ``scan_out`` against ``scan_in``
===== ================= ===== ================================
0     core_clk          3,790 not inverted
1     core_clk          3,791 inverted
2     core_clk          3,791 inverted
3     core_clk          3,790 not inverted
4     core_clk          3,791 inverted
5     core_clk          3,791 inverted
6     nfi_clk           1,230 not inverted
7     pclk              90    not inverted
===== ================= ===== ================================

The clock mux flops and the reset synchronizers, 28 registers in all, are not scanned
(floorplan log, "scan: 24064 flops swapped, 28 registers left out"). The chains are stitched
in the layout, so the RTL holds ``scan_out`` low and only the routed netlist shifts.

Spare cells for ECOs
--------------------

The layout holds 90 groups of spare cells for a metal-only ECO, each of two ``NAND2x1``, two
``NOR2x1``, two ``INVx1``, a ``BUFx2``, an ``AOI22x1``, an ``OAI22x1``, an ``AO22x1`` (the 2:1
mux, with one of the inverters on its select) and two ``SDFHx1`` scan flops, all RVT. Every
standard cell lies within 20 um of a group. A cell of group *g* is named
``spare_g<g>_<cell>_<index>`` (for example ``spare_g012_nand2_0``), and every input of the
group, the flops' clock, D, SI and SE pins included, is on the net ``spare_g<g>_tie`` from its
``TIELOx1``. Every output is open.

To use a spare cell, you take its inputs off the tie net and its output to the loads, and route
only the changed nets. A spare flop that you put to use must also join a scan chain of its
clock domain: its SE pin goes to ``scan_en``, its SI pin to the output of the flop before it in
the chain, and the next flop's SI pin to its QN output. The chain then grows by one flop and
its inversion changes, so the test program must be written again. Its clock pin goes to a leaf
of its domain's clock tree, whose skew you must then check.

Power
-----

The block has two supply pins, VDD and VSS, each made of 13 straps on M9 that run the height of
the core in pairs 3.2 um apart (``PINS`` of ``final.def``). Join your grid to every strap:

=== ===== ====== ====== ======= ================= =================
Net Layer Shapes Width  Pitch   Centres (x)       Extent (y)
=== ===== ====== ====== ======= ================= =================
VDD M9    13     1.6 um 21.6 um 8.56 to 267.76 um 2.15 to 138.79 um
VSS M9    13     1.6 um 21.6 um 5.36 to 264.56 um 2.15 to 138.96 um
=== ===== ====== ====== ======= ================= =================

Inside the block the grid is built by ``flow/pdn.tcl``:

====== ======== ======================== ================= ===============================
Layer  Width    Spacing to the other net Pitch of each net Use
====== ======== ======================== ================= ===============================
M1, M2 0.018 um alternate rows           0.54 um           rails along the rows
M5     0.12 um  0.072 um                 5.4 um            straps, and the SRAMs' M4 rails
M6     0.288 um 0.096 um                 10.8 um           straps
M7     0.288 um 0.096 um                 10.8 um           straps
M8     1.6 um   1.1 um                   5.4 um            mesh
M9     1.6 um   1.6 um                   21.6 um           mesh and supply pins
====== ======== ======================== ================= ===============================

Over the FIFO register files, M5 straps of 0.12 um at a 1.08 um pitch and M7 straps of
0.544 um at a 4.32 um pitch carry their supply up to the M8 mesh.

On the workload of bench run ``workload`` in mode full, with activity from 360,676 to
380,697 ns, the sign-off ``power`` check of the 1.2 layout (run r22) gives 143.4 mW at TT (``power_mw`` in
``report.json``), of which 2.4 mW leakage:

======================== ==========================================================
Part                     Power at TT
======================== ==========================================================
Clock network            9.8 mW
Sequential cells         15.8 mW
Combinational cells      20.1 mW
SRAMs and register files 97.7 mW (51.7 mW from their Liberty views, 46.0 mW added)
Total                    143.4 mW
======================== ==========================================================

The SRAM views are typical only, so their share is an estimate. Sign-off adds 3 mW for each of
the ten ``fakeram_256x64`` and 2 mW for each of the eight ``fakeregfile_64x64`` to what their
Liberty views give (``macro_mw`` in ``signoff/rtb.limits.toml``, and ``power/instances.tsv``).
The activity comes from a simulation without cell delays, so glitch power is left out.

The requirements allow 2% static IR drop on each rail (``ir_drop_pct`` in
``signoff/rtb.limits.toml``). The drops of the levels of a hierarchy add, so the grid above
the block gets only what the block leaves. The sign-off ``ir`` check of run r22 solves the
block's grid at 0.7 V with the 143.4 mW above and an ideal supply on its 13 M9 straps per
net (``ir/VDD.log``, ``ir/VSS.log``):

==== ================= ============ ======================
Rail Drop in the block Limit        Left to the grid above
==== ================= ============ ======================
VDD  1.49% (10.4 mV)   2% (14.0 mV) 0.51% (3.6 mV)
VSS  1.32% (9.3 mV)    2% (14.0 mV) 0.68% (4.7 mV)
==== ================= ============ ======================

The worst drops are at the output FIFO register files, on VDD at bank 1 (18.3, 53.1 um) and on
VSS at bank 2 (36.7, 19.1 um). Keep the drop of your grid at the block's M9 straps within the
last column, with the block drawing its 143.4 mW.
