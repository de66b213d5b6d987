Ponderosa-RTB interface
=======================

The block ``rtb`` connects to five neighbours. The write-path sequencer sends
foggy pages into ``wp_in`` and takes fine pages from ``wp_out``, both on nfi_clk.
The flash channels' read-return bus passes through from ``rr_in`` to ``rr_out``.
The NoC holds the host memory buffer behind a 256-bit AXI4 master, clocked by the
block's own ``axi_aclk``. The system controller configures and watches the block
through APB registers on pclk. This document gives everything you can see at
those ports. The chunk format and the HMB layout are given in the specification
(sections Chunk format and Host memory layout), and the fill order in its section
Scheduler.

Ports
-----

Every port is a scalar or a packed vector. Valid and ready pairs transfer on a
rising edge of their clock when both are high, and a valid never depends on the
ready of the same interface. A valid, once high, stays high with its data
unchanged until the transfer, unless a reset ends it (see Resets).

================== ====== ===== ========== ===================================================
Port               Dir    Bits  Clock      Use
================== ====== ===== ========== ===================================================
clk_sys            in     1                system PLL, 1.1 GHz
clk_lp             in     1                always-on PLL, 600 MHz
nfi_clk            in     1                flash channel fabric, 800 MHz
pclk               in     1                APB clock, 100 MHz
scan_clk           in     1                tester clock, 100 MHz, shift only
core_clk_sel       in     1     async      0 runs the core from clk_sys, 1 from clk_lp
core_clk_sel_ack   out    1     async      source in use (1 = clk_lp)
rst_core_n         in     1     async      core reset, also ARESETn of the AXI interface
rst_nfi_n          in     1     async      nfi domain reset
rst_apb_n          in     1     async      APB domain reset
scan_mode          in     1     static     1 selects scan_clk for every clock root
scan_en            in     1     scan_clk   scan shift enable
scan_in            in     8     scan_clk   scan chain inputs
scan_out           out    8     scan_clk   scan chain outputs (low until the chains are stitched)
wp_in_valid        in     1     nfi_clk    input beat valid
wp_in_ready        out    1     nfi_clk    input beat ready
wp_in_sop          in     1     nfi_clk    the beat is a header
wp_in_data         in     256   nfi_clk    header or data beat
wp_out_valid       out    1     nfi_clk    output beat valid
wp_out_ready       in     1     nfi_clk    output beat ready
wp_out_sop         out    1     nfi_clk    the beat is a header
wp_out_error       out    1     nfi_clk    read or format error, on a page's last beat
wp_out_data        out    256   nfi_clk    header or data beat
rr_in_data         in     512   nfi_clk    read-return data
rr_in_side         in     32    nfi_clk    read-return sideband
rr_out_data        out    512   nfi_clk    rr_in_data two nfi_clk cycles later
rr_out_side        out    32    nfi_clk    rr_in_side two nfi_clk cycles later
axi_aclk           out    1                core_clk forwarded, the AXI clock
axi_aw*            out          axi_aclk   write address channel (id 4, addr 40, len 8, size 3, burst 2)
axi_awready        in     1     axi_aclk
axi_w*             out          axi_aclk   write data channel (data 256, strb 32, last, valid)
axi_wready         in     1     axi_aclk
axi_b*             in           axi_aclk   write response channel (id 4, resp 2, valid)
axi_bready         out    1     axi_aclk
axi_ar*            out          axi_aclk   read address channel (id 4, addr 40, len 8, size 3, burst 2)
axi_arready        in     1     axi_aclk
axi_r*             in           axi_aclk   read data channel (id 4, data 256, resp 2, last, valid)
axi_rready         out    1     axi_aclk
apb_psel           in     1     pclk       APB select
apb_penable        in     1     pclk       APB enable
apb_pwrite         in     1     pclk       APB write
apb_paddr          in     12    pclk       byte address
apb_pwdata         in     32    pclk       write data
apb_pstrb          in     4     pclk       write byte strobes
apb_prdata         out    32    pclk       read data
apb_pready         out    1     pclk       transfer done
apb_pslverr        out    1     pclk       transfer refused or failed
apb_irq            out    1     pclk       interrupt, level, high while any enabled status bit is set
================== ====== ===== ========== ===================================================

Timing at the ports
-------------------

The clocks are unrelated to each other, except ``axi_aclk``, which is core_clk.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The
neighbours use the part of each period given here, and the block the rest:

================================= ====== ========== ====================== =================
Ports                             Edge   Clock      Input and output delay Reference
================================= ====== ========== ====================== =================
``wp_in_*``, ``wp_out_*``         west   nfi_clk    500 ps                 port registers
``rr_in_*``                       west   nfi_clk    625 ps                 port registers
``rr_out_*``                      east   nfi_clk    625 ps                 port registers
``axi_*``, ``full``               east   axi_aclk   364 ps                 ``axi_aclk`` pin
``axi_*``, ``low``                east   axi_aclk   667 ps                 ``axi_aclk`` pin
``apb_*``                         north  pclk       4 ns                   port registers
``scan_*``, and all in ``shift``  north  scan_clk   40% of the period      port registers
================================= ====== ========== ====================== =================

A delay that counts from the port registers counts from the mean arrival of the
clock there. The clocks, the mux select and acknowledge and the resets sit on the
north edge and have no delay budget.

Write path input
----------------

The sequencer sends each foggy page as one header beat (``wp_in_sop`` = 1)
followed by its 512 data beats. Data beat *k* carries words 4\ *k* to 4\ *k* + 3
of the page, word *j* of the beat in bits ``[64j+63:64j]``. A header beat holds:

========= ======================================================================
Bits      Field
========= ======================================================================
[9:0]     page index ``{die[3:0], slot[1:0], plane[1:0], page[1:0]}``, slot 0
          to 2
[13:12]   kind: 0 page (512 data beats follow), 1 group release (no data
          follows, ``[9:4]`` names the group and ``[3:0]`` is ignored), 2 and
          3 reserved
[31:16]   deadline, for kind 0, in the sequencer's time base
others    ignored, bits [11:10] included
========= ======================================================================

The block holds 768 pages: 16 dies, three wordline slots, four planes and four
pages. The 16 pages of one die and slot form a group (``index[9:4]``). The
registers number the groups g = 3 x die + slot, from 0 to 47, so group 47 is die
15 slot 2. The pages of a group share the deadline of the first page accepted
while the group holds none. A release beat tells the block that the group may be
filled once all 16 pages have been written to the HMB. It may come before or
after the last page.

A page header is accepted when the page's slot is free, and dropped when it is
not (DROP). The data beats of a dropped page are taken and discarded at full
rate. Beats are handled in order, and a page header waits at the head of the
input FIFO while the block is not RUNNING, so ``wp_in`` takes up to 66 beats, the
header included, before ``wp_in_ready`` falls. A reserved header, or a data beat
outside a page, is dropped and
reported (FRAMING, one event per beat). A header inside a page ends that page.
If the page was accepted, its missing beats are filled with zero words, it is
reported (INPUT_ABORT), and its slot becomes free again once its data has been
written, without being delivered. The new header is then handled as usual.

Slot 3 names no page. A page header with slot 3 is an index error
(INDEX_ERROR), reported once, with the header's bits [9:0] in FIRST_ERROR, and
it is not a DROP. Its 512 data beats are taken and discarded at full rate as for
a dropped page, and they raise no FRAMING. A header among those beats ends the
discard, as in a dropped page, and is handled as usual. Like every page header,
a slot-3 header waits while the block is not RUNNING. A release beat with slot 3
is an index error in the same way and releases nothing.

Wordline slots
~~~~~~~~~~~~~~

The sequencer programs each die in the order foggy 0, foggy 1, foggy 2, fine 0,
foggy 3, fine 1, foggy 4, fine 2 and so on, so the fine pass of wordline *n*
follows the foggy pass of wordline *n* + 2. To follow that order without a drop,
it uses the slots of each die as follows:

* The foggy pages of wordline *n* are sent in slot *n* mod 3.
* The release beat of wordline *n* is sent once its fine pass can take data,
  that is once the foggy pages of wordline *n* + 2 have been sent.
* The foggy pages of wordline *n* + 3 are sent once the last beat of fine
  wordline *n* has been read at ``wp_out``.

A die then holds at most three wordlines, *n*, *n* + 1 and *n* + 2 while fine
*n* is pending, and the order runs without a drop on one die or on all 16. The
block frees the group of fine wordline *n* a few core cycles after its last beat
is read, so the first header of foggy wordline *n* + 3 can wait at the head of
the input FIFO for those cycles. It is then accepted in the freed slot. The
specification explains why the block has three slots a die.

The input FIFO holds 64 beats. In ``full`` mode the block takes one beat per
nfi_clk cycle in both directions together with data that compresses to 40.6%, as
the testbench's workload does (2.90 words a core cycle each way, run r23). Data
that compresses less well can be taken more slowly, and at 69% staging would be
busy in every cycle (see the specification, sections Staging and Throughput).
Then, and in ``low`` mode, ``wp_in_ready`` holds the sequencer back, and nothing
is lost.

Write path output
-----------------

The block delivers each fine page as one header beat (``wp_out_sop`` = 1)
followed by 512 data beats, laid out as at the input. The header holds:

========= ======================================================================
Bits      Field
========= ======================================================================
[9:0]     page index, as received in the input header
[12]      write error: the page's HMB write failed, and its 512 data beats are
          zero
[31:16]   the group's deadline
others    0
========= ======================================================================

``wp_out_error`` is 1 only on the 512th data beat of a page, when any of its
chunks came back with a read error or failed with a format error, and 0 on every
other beat. The words of a read-error chunk are decoded as received. The words of
a format-error chunk are zero from its failing group on (see the specification,
section Chunk format). A write-error page has no reads, so its
``wp_out_error`` is 0.

Pages come out group by group. A group is filled once all its 16 pages are
written and its release has been seen, earliest deadline first, and its pages
come out in index order. Every page is delivered once, except after an nfi reset
(see Resets). A page's slot, and those of its whole group, become free once the
group's last data beat has been read at ``wp_out``.

Read-return pass-through
------------------------

``rr_out_data`` and ``rr_out_side`` repeat ``rr_in_data`` and ``rr_in_side``
exactly two nfi_clk cycles later. The two stages have no reset, so the bus keeps
running through every reset of the block, and it is independent of everything
else in the block.

AXI4 master
-----------

The block writes compressed chunks to the HMB and reads them back. Every chunk is
written with exactly its stored length, and its last beat is padded with zeros.
The fields that never change are:

================================ ==================================================
Field                            Value
================================ ==================================================
``axi_awid``                     0
``axi_arid``                     1
``axi_awsize``, ``axi_arsize``   3'b101 (32 bytes)
``axi_awburst``, ``axi_arburst`` 2'b01 (INCR)
``axi_wstrb``                    all ones
``axi_bready``, ``axi_rready``   1 while the core is out of reset
================================ ==================================================

Page *p* chunk *c* of *L* beats is written and read as ceil(*L*/16) bursts. Burst
*b* starts at ``HMB_BASE + p*32768 + c*8192 + b*512`` with ``axi_awlen`` (or
``axi_arlen``) one less than its beat count (at most 16), and ``axi_wlast`` marks
its last beat. Here *p* = 48 x die + 16 x slot + 4 x plane + page is the page's
place in the HMB, 0 to 767 (see the specification, section Host memory layout),
and ``HMB_BASE`` is the active base (``ACTIVE_BASE_*``). The offset
``p*32768 + c*8192 + b*512`` is below 24 MB, so ``axi_awaddr`` and
``axi_araddr`` are ``ACTIVE_BASE[39:25]`` joined to a 25-bit offset. No address
leaves the 24 MB window, the top 8 MB of the 32 MB region are never addressed,
and no burst crosses a 4 KB boundary.

At most 8 write bursts and 8 read bursts are outstanding. The NoC must return
responses in order within each ID, as AXI requires. A response with
``axi_bresp`` or ``axi_rresp`` other than OKAY is an error (SLVERR and DECERR
alike), and so is a response with an unexpected ID or a read burst whose
``axi_rlast`` is not on its last beat. A write error marks the page, which is
then delivered as a write-error page (WRITE_ERROR). A read error marks the page's
last beat with ``wp_out_error`` (READ_ERROR). WRITE_ERROR, READ_ERROR and
FORMAT_ERROR are each one event a page, however many of its responses or chunks
fail.

``rst_core_n`` is the interface's ARESETn, so the NoC's port must reset with the
core, and no response from before a core reset may arrive after it.

Registers
---------

The registers are 32 bits wide at byte addresses, little-endian, on APB with
byte strobes. ``pstrb`` is honoured on read-write fields. A register in the pclk
domain answers after one wait state. A core register access crosses into
core_clk and back and answers after five wait states, or more if the core clock
switches source during the access or the core's answer meets a pclk edge. One of
the five lets the pclk domain see a core reset that comes with the answer (see
Resets).

========= =================== ====== ====== ===================================================================================
Address   Name                Access Domain Fields
========= =================== ====== ====== ===================================================================================
0x000     ID                  RO     pclk   0x5254_4201
0x004     CTRL                WO     core   bit 0 START, bit 1 STOP (see Run control), reads 0
0x008     STATUS              RO     core   bit 0 RUNNING, bit 1 STOPPED, bit 2 IDLE, [25:16] pages held (0 to 768)
0x010     HMB_BASE_LO         RW     pclk   [31:25] HMB_BASE[31:25], bits [24:0] read 0, reset 0
0x014     HMB_BASE_HI         RW     pclk   [7:0] HMB_BASE[39:32], reset 0
0x018     SPILL_BEATS         RW     pclk   [9:0] spill ring size in beats, reset 256
0x020     ACTIVE_BASE_LO      RO     core   active copy of HMB_BASE_LO
0x024     ACTIVE_BASE_HI      RO     core   active copy of HMB_BASE_HI
0x028     ACTIVE_SPILL_BEATS  RO     core   active copy of SPILL_BEATS
0x030     IRQ_STATUS          RW1C   core   bit 0 DROP, 1 WRITE_ERROR, 2 READ_ERROR, 3 FORMAT_ERROR, 4 INPUT_ABORT, 5 FRAMING, 6 INDEX_ERROR
0x034     IRQ_ENABLE          RW     core   same bits, reset 0
0x038     FIRST_ERROR         RO     core   bit 31 valid, [18:16] kind (bit number in IRQ_STATUS), [9:0] page
0x040     CNT_SPILLED         RO     core   pages whose four chunks were acknowledged with OKAY
0x044     CNT_DELIVERED       RO     core   pages whose last beat was read at ``wp_out``
0x048     CNT_DROPPED         RO     core   page headers dropped (DROP)
0x04C     CNT_ERRORS          RO     core   events of IRQ_STATUS bits 1 to 6
0x050     GROUP_SEL           RW     core   [5:0] group g shown in GROUP_STATUS and GROUP_DEADLINE, reset 0
0x054     GROUP_STATUS        RO     core   [15:0] pages present, bit 16 released, bit 17 filling (from the group's choice until it is freed), bit 18 deadline valid
0x058     GROUP_DEADLINE      RO     core   [15:0] deadline of the selected group, 0 while not valid
========= =================== ====== ====== ===================================================================================

``apb_pslverr`` is asserted, and read data is 0, in these cases:

* an address not in the table,
* a write to HMB_BASE_LO, HMB_BASE_HI or SPILL_BEATS while STATUS does not show
  IDLE and the core is not in reset (the write is ignored),
* a write to SPILL_BEATS whose bits [9:0], after merging the strobes, are not a
  multiple of 16 from 144 to 368, so that both rings hold a whole chunk (the write
  is ignored),
* a write to GROUP_SEL whose bits [5:0], after merging the strobes, are 48 to 63,
  which name no group (the write is ignored),
* an access to a core register while the pclk domain sees the core in reset, or
  one that is still waiting when the pclk domain sees the core enter reset.

Software must use word addresses (``apb_paddr[1:0]`` zero). The registers held in
the pclk domain ignore ``apb_paddr[1:0]``, while a core register access with
``apb_paddr[1:0]`` not zero is an address not in the table and ends with
``apb_pslverr``.

A write to a read-only register is ignored without an error. The counters are 32
bits and wrap. A page is present in GROUP_STATUS once it has been written to the
HMB, with or without a write error. CNT_SPILLED and WRITE_ERROR also count the
write responses of a page that was cut short. FIRST_ERROR records the kind and
page of the first event after IRQ_STATUS was last all zero, and it keeps them
until IRQ_STATUS reads all zero again. The page is the raw 10-bit index of the
header or page concerned (the header's bits [9:0] for INDEX_ERROR, 0 for
FRAMING). HMB_BASE_LO ignores written bits [24:0], because the window starts on a
32 MB boundary. ``apb_irq`` is the OR of IRQ_STATUS and IRQ_ENABLE, through a
synchronizer into pclk, so it follows a change within three pclk cycles.

Run control
-----------

The core runs from an active copy of the configuration (``ACTIVE_*``), which is
loaded from the pclk registers only when it starts from IDLE. A write to CTRL is
judged against the state before the write, so at most one of START and STOP acts:

=========== ============= ============ ===== ================================ ===============
State       STATUS        Page headers Fills START                            STOP
=========== ============= ============ ===== ================================ ===============
IDLE        IDLE = 1      wait         none  loads the active copy, RUNNING   ignored
RUNNING     RUNNING = 1   taken        yes   ignored                          STOPPING
STOPPING    RUNNING = 1   wait         yes   ignored                          ignored
STOPPED     STOPPED = 1   wait         yes   RUNNING, without reloading       ignored
=========== ============= ============ ===== ================================ ===============

STOPPING is a STOP in progress, and STATUS shows it as RUNNING.

After STOP the block takes no new page header at ``wp_in``. Release beats and
the write responses of pages already taken are still handled, the page being
taken at ``wp_in`` is finished, and the block keeps filling and delivering every
held page whose group is complete and released, in the usual order. STATUS keeps
RUNNING until both paths have been idle for two core cycles in a row, and then
shows STOPPED if any page is held and IDLE if none is. While STOPPED, the fills of
released groups go on, and the block enters IDLE by itself, with no START, once no
page is held and both paths are idle. STATUS [25:16] falls by 16 as the last page
of each group is read at ``wp_out``, and by one as a page cut short returns to
free.

A drain can pause between two groups, for example while a release is on its way,
so STATUS can show STOPPED part way through a drain and IDLE at its end. Only IDLE
tells you that the drain has ended. A group that is never released, or never
completed, keeps the block in STOPPED with its pages counted in STATUS [25:16].

A page header that arrives after STOP is not taken. It waits at the head of the
input FIFO, and every beat behind it waits with it, release beats included, until
START. After STOP the sequencer must therefore send release beats only.

The core comes out of reset in IDLE, but STATUS shows IDLE only once the
descriptors have been cleared, at most 256 core cycles after the reset ends.

Release 1.0 differed as follows:

============================== ====================================== ======================================
Case                           Release 1.0                            Release 1.1
============================== ====================================== ======================================
Fill after STOP                the page being filled is finished, and every held page of a complete,
                               no other fill starts                   released group is filled and delivered
STOPPED with released groups   held until START                       delivered, then IDLE with no START
Release beat while STOPPED     kept, group filled after START         group filled and delivered, then IDLE
Change of configuration        pages delivered while RUNNING, then    STOP, every group released, then wait
                               STOP                                   for IDLE
============================== ====================================== ======================================

To start the block, write HMB_BASE_LO, HMB_BASE_HI and SPILL_BEATS while STATUS
shows IDLE, then write START. To stop it with every held page delivered, follow
these steps:

==== ===========================================================================
Step Action
==== ===========================================================================
1    Have the sequencer send no more page headers, and let it finish the page
     it is sending.
2    Write STOP.
3    Make sure that every held group is complete and released. GROUP_STATUS
     shows a held group's present pages and its release flag. Send any missing
     release beat. A group that misses a page needs START, the page, and STOP
     again, because no page header is taken after STOP.
4    Wait until STATUS shows IDLE. Keep reading ``wp_out`` meanwhile.
==== ===========================================================================

To change the configuration, stop the block with these steps, then write the
new values and START. Before you reset the write path (``rst_nfi_n``), stop the
block in the same way, so that the held pages are delivered before the reset
flushes the FIFOs, and write START once the reset has ended. An nfi reset without
these steps is also allowed, with the effects given in section Resets.

Resets
------

Each reset input is active low and asynchronous. It must be held low for at least
50 ns while every clock runs, and it may be released at any time after that.
Every valid and ready output is low while the logic behind it is in reset, so no
transfer completes in the cycle a reset asserts or during it:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Outputs
     - Held low while
   * - ``wp_in_ready``, ``wp_out_valid``
     - the nfi domain is in reset, or it sees the core in reset (closed on nfi_clk, one to three nfi_clk cycles after ``rst_core_n`` falls)
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``
     - the core is in reset
   * - ``apb_pready``
     - the pclk domain is in reset

Each domain leaves reset two edges of its own clock after its input rises, and a
domain that sees another's reset sees its end two edges of its own clock later
still. A domain's own reset never makes it see another domain in reset, so after
an nfi reset alone ``wp_in_ready`` rises on the third nfi_clk edge after
``rst_nfi_n`` rises. The first transfer after a reset ends is handled as usual.

``rst_core_n`` alone loses every page held, every descriptor and all core
registers (run state, active configuration, interrupts, FIRST_ERROR, counters and
GROUP_SEL). The AXI interface is reset with it. The FIFOs are flushed, so a page
on ``wp_out`` stops part way and a page on ``wp_in`` is lost. The pclk registers
keep their values, and configuration writes are accepted while the core is in
reset. After the reset the block is IDLE, and you must configure it and START
again, and send every page again.

``rst_nfi_n`` alone flushes both FIFOs. The page being taken at ``wp_in`` is cut
short and reported (INPUT_ABORT) if it was accepted. Pages being filled are
discarded, and every page not yet fully read at ``wp_out`` is delivered again
from its header once the reset has ended, starting at the first unread page of
the group that was chosen first. Pages already read are not repeated. The run
state, the registers and the pages held otherwise stay as they were.

Page headers that have passed ``wp_in`` but are still in the input FIFO are
flushed with it. One more INPUT_ABORT event reports them after any cut page,
with the index of the first of them, which is the first page header that passed
``wp_in`` after the last one that the block took. Release beats, slot-3 headers
and page headers that wait while the block is not RUNNING (after STOP) are
flushed without a report, so send such a header again after START. So when
INPUT_ABORT is the first error, FIRST_ERROR names the earliest page that the
reset lost, and every page header sent after that page was lost too.

``rst_apb_n`` alone returns HMB_BASE and SPILL_BEATS to their reset values and
ends any APB transfer in progress. The core keeps running with its active copy of
the configuration, so no page and no address is affected.

Resets asserted together have the effects of each. After all three the block is
IDLE with the configuration at its reset values.

A core register access that is waiting when ``rst_core_n`` falls ends with
``apb_pslverr`` and read data 0. The pclk domain sees the reset on the second pclk
edge after it falls, or on the third if its synchronizer resolves late, so an access
whose ``apb_pready`` rises no later than that edge can still complete as usual. Such
an access carries the core's answer from before the reset. A read then returns the
register's value, and a write has taken effect before the reset.

Allow three pclk cycles after ``rst_core_n`` rises before you access a core
register, because the pclk domain sees the end of the core reset two pclk edges
after its own synchronizer. An access before then may get ``apb_pslverr``.

Mode switching
--------------

``core_clk_sel`` selects the core clock source, and ``core_clk_sel_ack`` shows
the source in use once the switch is complete, within eight clk_lp cycles
(13.3 ns). Change ``core_clk_sel`` only while both sources run, and do not change
it again until the acknowledge has followed. Stop the system PLL only after the
acknowledge shows clk_lp. No core_clk or ``axi_aclk`` pulse is ever shorter than
a phase of clk_sys (455 ps), and a switch under traffic loses or repeats no word.
The mux has no reset, so you can switch while the core is in reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Header for a page whose slot is not free
     - Dropped with its data beats. DROP is set, CNT_DROPPED counts it, and FIRST_ERROR names the page if it is the first error.
   * - Header for a page whose group waits for ``wp_out`` to read its last page, or for a cut-short page not yet acknowledged
     - The header waits at ``wp_in`` until the group's last page has been read (or the cut page acknowledged) and the slot is free, and it is then accepted. This covers foggy wordline *n* + 3 sent right after fine wordline *n* has been read.
   * - Page header with slot 3
     - One INDEX_ERROR event, and no DROP (CNT_DROPPED is unchanged). Its 512 data beats are discarded without FRAMING.
   * - Slot-3 header among the data beats of a dropped page, or any header among the beats of a slot-3 header
     - The new header ends the discard, the missing beats are not reported, and the new header is judged as usual. Each header is reported once.
   * - Slot-3 header among the data beats of an accepted page
     - The accepted page is cut short (INPUT_ABORT), and the slot-3 header is an index error with its beats discarded.
   * - Release beat with slot 3
     - An index error as for a slot-3 page header. No group is released, and no data beats follow it.
   * - Header for a page of a group still being filled
     - Dropped, because the slot is not free.
   * - Later pages of a group with another deadline
     - Accepted, and the group keeps the first page's deadline.
   * - Release before the group is complete
     - Kept, and the group is filled once it is complete.
   * - Release after the group is complete
     - The group becomes ready at once.
   * - Release for a group that is being filled or waits for ``wp_out``
     - No effect, because the flag is cleared when the group is freed.
   * - Release beat handled in the cycle that the group's last page is written to the HMB
     - Both take effect, and the group is ready.
   * - Release for die 12 slot 1 while die 4 slot 1 is complete and not released
     - Only die 12 slot 1 is released, because the group field is [9:4]. Die 4 slot 1 stays unreleased and is not filled.
   * - Two ready groups with equal deadlines
     - The lower group number g is filled first.
   * - Ready groups with deadlines 2^15 or more apart
     - The order between them is free.
   * - A group becomes ready while another is being filled
     - The group being filled is finished first.
   * - A group becomes ready during a choice
     - It can be left to the next choice (see the specification, section Scheduler).
   * - Configuration write while STATUS does not show IDLE and the core is not in reset
     - Ignored with PSLVERR, in STOPPED, during a drain and during the descriptor clear after a core reset too. The active copy never changes while the core runs.
   * - Configuration write in the first pclk cycles after START
     - May be accepted, because the pclk domain sees IDLE end up to three pclk cycles late. The active copy is already loaded, so the value takes effect at the next START from IDLE.
   * - START and STOP in one write
     - Judged against the state before the write, so only the command that applies to that state acts.
   * - START during a drain
     - Ignored while STATUS shows RUNNING (STOPPING), including a START that reaches the core in the cycle the block enters STOPPED. From STOPPED, START enters RUNNING without reloading the active copy, page headers are taken again, and the fill goes on. No page is lost or delivered twice in either case. START after the drain has reached IDLE loads the active copy as usual.
   * - STOP while STOPPING, STOPPED or IDLE
     - Ignored.
   * - STOP in the middle of a fill
     - The page in progress and the rest of its group are delivered, then every other complete and released group in the usual order. The block then enters IDLE, or STOPPED while a group that is incomplete or not released is held.
   * - Release beat while STOPPED or STOPPING
     - Taken. The group is filled once it is complete and delivered, and the block then enters IDLE if no page is left.
   * - Page header sent after STOP
     - Not taken. It waits at the head of the input FIFO until START, and every beat behind it waits with it, release beats included. A group whose release waits there stays held, so the block stays in STOPPED, and ``wp_in_ready`` falls once the FIFO is full.
   * - Page header after STOP inside the page being taken
     - The page is cut short (INPUT_ABORT if it was accepted), and the header waits until START.
   * - Held group never released
     - Never filled. After STOP the block stays in STOPPED with the group's pages counted in STATUS [25:16], and configuration writes are refused. GROUP_STATUS shows the group present and not released. Its release lets the drain end in IDLE. START, or a core reset (which loses every held page), also ends the STOPPED state.
   * - nfi reset during a drain
     - As in section Resets. Pages being filled are discarded, and every page not fully read at ``wp_out`` is delivered again from its header once the reset has ended. The run state is kept, and a STOP in progress can reach STOPPED while the nfi domain is in reset. The drain then goes on and ends in IDLE once every held page has been read. A release beat still in the input FIFO is flushed, and its group keeps the block in STOPPED until the release is sent again. A page header waiting there is flushed too, without a report, because the block is not RUNNING. Send it again after START.
   * - Core reset during a drain
     - Every held page is lost, and pages already read at ``wp_out`` stay delivered. The block is IDLE after the reset, with the active copy at its reset values, and you must configure it, START it and send the lost pages again.
   * - Mode switch during a drain
     - No effect on the drain. No word is lost or repeated.
   * - Release beat sent twice for one group
     - The second release has no effect while the group is held and not yet freed, because the flag is already set and is cleared when the group is freed. A release handled in the cycle the group is freed, or later, finds no page held and is kept as a release before the group is complete, so the next wordline sent to that slot is filled as soon as it is complete, without its own release.
   * - Releases sent again after an nfi reset
     - A release flushed from the input FIFO takes effect when it comes again. A release that was handled before the reset has no effect when it comes again, as long as its group is still held (see Release beat sent twice). Send them right after the reset, ahead of any page header.
   * - Two error events in one cycle
     - Both IRQ_STATUS bits are set, CNT_ERRORS counts both, and FIRST_ERROR takes the lower kind number.
   * - Event in the cycle of an IRQ_STATUS write that clears its bit
     - The event wins and its bit stays set. If the write cleared every other bit, IRQ_STATUS is still not zero, so FIRST_ERROR keeps the earlier error until you clear again.
   * - Read error and format error in one page
     - One ``wp_out_error``, and READ_ERROR and FORMAT_ERROR each once.
   * - Write error on a page that was cut short
     - WRITE_ERROR is reported, and the page is freed like any cut page.
   * - Write error on one page of a group
     - The other 15 pages are delivered normally, and the group is freed.
   * - Staging ports that want the same bank quad
     - The AXI read port goes first, and the packer, the AXI write port and the unpacker share the rest in turn. Only throughput is affected.
   * - ``wp_out_ready`` held low
     - The fill path stalls, and no data is lost.
   * - nfi reset while a page leaves at ``wp_out``
     - That page is delivered again from its header after the reset.
   * - Core reset while a core register access waits
     - The access ends with PSLVERR and read data 0, unless ``apb_pready`` rises on one of the first three pclk edges after ``rst_core_n`` falls (see Resets).
   * - GROUP_SEL written, then GROUP_STATUS read
     - The read shows the new group.
   * - GROUP_SEL written with 48 to 63
     - Ignored with PSLVERR. GROUP_SEL keeps its value, and GROUP_STATUS and GROUP_DEADLINE still show the group selected before.
   * - GROUP_SEL written with byte strobe 0 low
     - No change and no PSLVERR, because the merged value is the group already selected.
   * - GROUP_SEL write of 48 to 63 still waiting when the core enters reset
     - It ends with PSLVERR and read data 0, like any access cut by the reset, and GROUP_SEL is 0 after the reset.
   * - HMB_BASE_LO written with any of bits [24:0] set
     - Those bits are ignored and read 0. The write is not refused for them.
