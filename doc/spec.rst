Ponderosa-RTB specification
===========================

Ponderosa-RTB is the foggy-fine retention buffer of a DRAM-less QLC SSD
controller. A QLC wordline is programmed twice, and the fine pass of wordline
*n* follows the foggy pass of wordline *n+2*, so every foggy page must be kept
until its fine program. The block takes each foggy page from the write-path
sequencer, compresses it losslessly in 4 KB chunks, writes it to the host memory
buffer (HMB) through a 256-bit AXI4 master, and reads it back, earliest deadline
first, ahead of the die's fine program. The scrambler and LDPC encoder come after
the block and regenerate identical codewords, so the block stores plain page
data. The NoC encrypts HMB traffic, so the block does not.

The block is one flat level, ``rtb``, in ASAP7. Its core clock runs at 1.1 GHz at
the slow corner (SS, 0.63 V, 100 C) in full-rate mode. It holds about 80,000
cells with four lanes each way, and 18 SRAMs. What is seen at its ports and
registers is specified in the interface document.

Data flow
---------

The spill path carries foggy pages through the north half of the outline, from
west to east::

    wp_in -> input FIFO -> ingress -> compression lanes -> packer
          -> staging spill ring -> AXI write -> HMB

The fill path carries them back through the south half, from east to west::

    HMB -> AXI read -> staging fill ring -> unpacker -> decompression lanes
        -> egress -> output FIFO -> wp_out

The read-return bus of the flash channels (``rr_in`` to ``rr_out``, 512 data
bits and 32 sideband bits) crosses the middle from west to east through exactly
two flop stages on nfi_clk. It has no other connection to the design, and both
neighbours' timing assumes that latency.

Pages and groups
----------------

A page is 16 KB, 512 beats of 256 bits or 2,048 words of 64 bits. Its 10-bit
index is ``{die[3:0], slot[1:0], plane[1:0], page[1:0]}``, where the wordline
slot is 0, 1 or 2, so the block holds 768 pages (16 dies, three slots, four
planes, four pages). Slot 3 names no page, and a header that uses it is an index
error (see the interface document). The 16 pages of one die and slot form a
group (``index[9:4]``). Its number g = 3 x die + slot runs from 0 to 47 without
gaps, and the registers and the fill order use it. The pages of a group share
one 16-bit deadline in the sequencer's time base. The scheduler keeps 48 group
deadlines and compares them modulo 2^16.

Wordline slots
--------------

The fine pass of wordline *n* follows the foggy pass of wordline *n* + 2, so a
die holds three wordlines at once, from the moment the foggy data of wordline
*n* + 2 arrives until the fine data of wordline *n* has left. The block
therefore has three wordline slots a die and holds 768 pages. The 512 pages that
the requirements count are the two wordlines a die that wait between their
passes, and the third slot takes the wordline whose foggy pass is under way. The
768 descriptors fit in the same two descriptor SRAMs (see Host memory layout),
so no macro is added.

Two slots fail with one die alone. Foggy wordline 2 finds both slots holding
wordlines 0 and 1 and is dropped, and waiting for wordline 0 to leave would
deadlock, because fine wordline 0 follows foggy wordline 2. With the slot rule of
the interface document (foggy wordline *n* in slot *n* mod 3, released once
foggy *n* + 2 has been sent), one die runs as follows:

==== ============================= ======== ======== ========
Step Sequencer                     Slot 0   Slot 1   Slot 2
==== ============================= ======== ======== ========
1    foggy 0                       WL0      free     free
2    foggy 1                       WL0      WL1      free
3    foggy 2, release WL0          WL0      WL1      WL2
4    fine 0 read out               free     WL1      WL2
5    foggy 3, release WL1          WL3      WL1      WL2
6    fine 1 read out               WL3      free     WL2
7    foggy 4, release WL2          WL3      WL4      WL2
8    fine 2 read out               WL3      WL4      free
==== ============================= ======== ======== ========

Every fine pass frees the slot that the next foggy pass takes, so the order runs
on one die or on all 16 for as long as the sequencer sends. A die never holds
more than three groups, and with all 16 dies at step 3 the block holds all 768
pages.

Chunk format
------------

A page is compressed as four independent chunks of 512 words (chunk *c* holds
words 512\ *c* to 512\ *c* + 511). The parameter ``LANES`` (4 planned, 2 to 5
accepted) sets the lane count. Lane *l* takes words ``LANES*k + l`` of a chunk,
so group *k* holds ``n = min(LANES, 512 - LANES*k)`` words. With three or five
lanes the last group of a chunk holds only the two words that exist.

Each lane keeps its own dictionary of 16 entries of 64 bits, with a valid bit
each and a replacement pointer. All entries are invalid and the pointer is 0 at
the start of every chunk, so every chunk decodes alone. Each word gets the first
code in this table that applies:

============= ===== ========================================= ====== ==============
Code          Tag   Payload                                   Bits   Dictionary
============= ===== ========================================= ====== ==============
zero          00    none                                      2      unchanged
full match    01    entry index [3:0]                         6      unchanged
partial match 10    ``{word[15:0], index[3:0]}``              22     word pushed
literal       11    ``word[63:0]``                            66     word pushed
============= ===== ========================================= ====== ==============

A full match compares all 64 bits with every valid entry, and a partial match
compares the upper 48 bits. The lowest matching index wins. A push writes the
word into the entry at the pointer, sets it valid and advances the pointer by one
modulo 16, so the oldest entry is replaced.

A group is coded as its tag field (2\ *n* bits, lane 0 in the lowest two bits)
followed by the payloads of lanes 0 to *n*-1 in lane order. The unpacker reads
the tag field first, so it knows every payload length before it extracts them.
The chunk's groups are concatenated without gaps into a bit stream, least
significant bit first. Stream bit *b* is bit *b* mod 256 of chunk beat *b* div
256. The last beat is padded with zeros, and the chunk's stored length is the
number of beats, 1 to 132.

A literal word costs 66 bits, so the worst chunk is 512 x 66 = 33,792 bits,
exactly 132 beats at every lane count. Compressed data can thus be 3.1% larger
than raw data, and every size below allows for that. A group holds 8 to 264 bits
at four lanes and up to 330 bits at five, so the packer can complete two beats in
one cycle and the unpacker can consume two.

The unpacker takes exactly the stored length from the fill ring, whatever the
data holds, so a bad chunk never misaligns the next one. A chunk fails with a
format error when one of its groups would end past the stored length, or when the
stored length is 0 or over 132. The failing group's words and every later word of
that chunk are delivered as zero, and the rest of the chunk's beats are consumed.
A chunk that came back with a read error is decoded as received. A code that
names an entry not yet written in the chunk cannot come from the packer, and its
word is undefined (the entry's stale content). It is not reported.

The reference model in ``model/rtb_model.py`` implements this format at every
lane count, and ``model/gen_cases.py`` writes the vectors in
``tests/cases/format``. The model also holds the page index and group mapping,
the HMB addresses, the descriptor rows, the scheduler's rules and run control,
and you run its
own tests with ``python3 -m unittest discover -s model``.

Host memory layout
------------------

The HMB window is 24 MB at the start of a 32 MB-aligned region, so
``HMB_BASE`` has bits [39:25] only, and its bits [24:0] are zero. Every page has
a 32 KB slot and every chunk an 8 KB slot. The pages are numbered densely in the
window, although the index skips slot 3:

    *p* = 48 x die + 16 x slot + 4 x plane + page = 16 *g* + 4 x plane + page

so *p* runs from 0 to 767, and page *p* chunk *c* starts at
``HMB_BASE + p*32768 + c*8192``. Die 1 slot 0 plane 0 page 0, for example, has
the index 0x040 and *p* = 48, at ``HMB_BASE + 0x18_0000``. The largest offset is
that of the last byte of a 132-beat chunk 3 of page 767, 0x17F_F07F, below 24 MB
(0x180_0000). The address is therefore ``HMB_BASE[39:25]`` joined to a 25-bit
offset, with no carry into the base and no wrap at the top of the 40-bit space,
even at the highest base 0xFF_FE00_0000. A chunk of *L* beats is moved in
ceil(*L*/16) INCR bursts of 32-byte beats. Burst *b* carries beats 16\ *b* to
16\ *b* + 15 (fewer in the last) and starts 512\ *b* bytes after the chunk, so no
burst crosses a 4 KB boundary. The largest chunk (132 beats, 4,224 bytes) uses
just over half of its slot.

Each page has a 42-bit descriptor, which holds what its fill needs:

======== ==========================================================
Bits     Field
======== ==========================================================
[1:0]    write state: 0 free, 1 spilled, 2 write error
[7:2]    0
[39:8]   stored length of chunk *c* in bits [8\ *c* + 15 : 8\ *c* + 8]
[41:40]  0
======== ==========================================================

The two descriptor SRAMs (``fakeram_256x64``) hold the 768 descriptors three to
a row. Row *r* = 16 x die + 4 x plane + page (8 bits) is the 128 bits
``{odd SRAM, even SRAM}`` at address *r*, and the descriptor of slot *s* takes
bits [42\ *s* + 41 : 42\ *s*], so 126 of the 128 bits are used (32,256 of
32,768 bits in all). The state of a group's pages (present, released, filling)
stays in flops, so the fill choice needs no SRAM read and freeing a group needs
no SRAM write.

The SRAMs have no write mask, so a descriptor is written by reading its row,
merging the 42 bits of its slot and writing the row back. The scheduler collects
a page's four chunk lengths in flops and writes the record once, when the last
chunk is acknowledged. It orders that read and write against every other access
to the same row, so no update is lost, and it reads a page's descriptor for fill
only after the record has been written.

A page therefore costs the descriptor memories three accesses: one read and one
write at the end of its spill, and one read at its fill. Each path takes 512 core
cycles for a page at four words a cycle, so with both paths at full rate the
memories are busy for 3 of every 512 core cycles. After a core reset all 256 rows
are cleared in 256 core cycles (see Scheduler).

Units
-----

Every unit below runs on core_clk unless the table says otherwise. SRAMs, clock
gates, synchronizers and clock muxes sit behind the wrappers ``rtb_sram_sp``,
``rtb_sram_2clk``, ``rtb_clock_gate`` and ``rtb_sync``.

================== ============================================ ===================== ====================================================================== =======
Unit               Module                                       Clock                 Work                                                                   Cells
================== ============================================ ===================== ====================================================================== =======
Input FIFO         ``rtb_async_fifo``                           nfi_clk to core_clk   64 x 256 bits in four two-clock SRAMs, Gray pointers, header flags     800
Ingress            ``rtb_ingress``                              core_clk              header parse, page admission, word distribution to the lanes           1,500
Compression lane   ``rtb_comp_lane`` (one per lane)             core_clk              compare, code select and dictionary update in one cycle                5,500
Packer             ``rtb_packer``                               core_clk              group assembly, bit packing into beats, chunk length                   6,000
Staging crossbar   ``rtb_staging``                              core_clk              8 banks, 4 beat ports, per-quad arbitration, both rings                5,000
AXI master         ``rtb_axi_master``                           core_clk              write and read bursts, responses and errors                            2,700
Scheduler          ``rtb_scheduler``                            core_clk              descriptors, group state and deadlines, fill choice                    3,500
Unpacker           ``rtb_unpacker``                             core_clk              bit window, tag decode, payload extraction for all lanes               6,500
Decompression lane ``rtb_decomp_lane`` (one per lane)           core_clk              dictionary read, word rebuild and update in one cycle                  4,000
Egress             ``rtb_egress``                               core_clk              header and data beats for the output FIFO                              1,200
Output FIFO        ``rtb_async_fifo``                           core_clk to nfi_clk   as the input FIFO                                                      800
Pass-through       ``rtb_passthrough``                          nfi_clk               two registered stages of 544 bits without reset                        1,200
Registers          ``rtb_apb_regs``, ``rtb_core_regs``          pclk, core_clk        APB slave, run control, configuration, interrupts, counters            1,500
Clock and reset    ``rtb_clock_mux``, ``rtb_reset_sync``        all                   glitch-free core clock mux, test muxes, reset synchronizers            200
================== ============================================ ===================== ====================================================================== =======

The lane figures are per lane. With four lanes the estimates add up to about 69,000 cells before scan. Trial
synthesis sets ``LANES`` to come nearest 80,000. Each lane's dictionary entries
are written under a clock gate, one entry per push.

Memories
--------

================ ===== ======================= ===================== =========================
Use              Count Macro                   Size (um)             Clocks
================ ===== ======================= ===================== =========================
Staging banks    8     ``fakeram_256x64``      16.72 x 42            core_clk
Descriptors      2     ``fakeram_256x64``      16.72 x 42            core_clk
Input FIFO       4     ``fakeregfile_64x64``   8.36 x 28             write nfi_clk, read core_clk
Output FIFO      4     ``fakeregfile_64x64``   8.36 x 28             write core_clk, read nfi_clk
================ ===== ======================= ===================== =========================

The PDK provides these SRAMs with typical timing views only. Sign-off derates
them by 10%, and every timing and power figure that rests on them is an estimate.
The single-port SRAM gives its read data 218 ps (typical) after the clock. The
PDK's Verilog model of the two-clock register file has the wrong ports, and its
model of the single-port SRAM ORs each write into the old word and reads X while
disabled. The project therefore has its own models of both in ``macros/``, under
the macros' names, and every simulation uses them.

Clock gating
------------

A register bank that holds its value for many cycles is clocked through a clock
gate instead of a hold mux. Each gate is the wrapper ``rtb_clock_gate`` around the
PDK's integrated clock gate, and its test enable is ``scan_en``, so that shift
clocks every scan flop and capture tests each gate's enable. A gated bank loads
its next value on every edge that its gate passes, so a gate whose enable is stuck
high changes what the bank holds.

A gate's enable is the bank's load condition or its domain's synchronous reset.
Every register behind a gate therefore sees the edges that reset it, as an ungated
register does. An enable that would settle late in its cycle is registered one
cycle earlier, and that register resets to 1, so that the gate is open while the
domain is in reset. Each SRAM clock has a gate of its own in the SRAM wrapper,
enabled by that port's enable, so that a macro sees a clock edge only when it is
accessed. Its read data holds between accesses either way.

============================================= ===== ==========================================
Gates (synthesis of release 1.2)              Count Registers or macros behind them
============================================= ===== ==========================================
Dictionary entries, one per entry             128   8,192 flops
Register banks, written in the RTL            94    8,272 flops, 19 to 543 a gate
Register banks, added by synthesis            297   4,366 flops, registers of 8 bits or more with one enable
SRAM ports                                    26    10 single-port SRAMs, both ports of 8 register files
Clock mux legs                                2     the core clock
============================================= ===== ==========================================

In all, 20,830 of the 24,074 flops are behind a gate. Most of the rest load on
every edge of their clock, such as the two pass-through stages (1,088 flops), or
are synchronizers, Gray pointers and single flags, which are never gated.

Staging
-------

Staging holds 512 beats (16 KB) in eight banks of 256 x 64 bits. The banks form
two quads of four, a beat lives in one quad, and bit 0 of the beat address
selects the quad. The spill ring takes beats 0 to S-1 and the fill ring beats S
to 511, where S is the active ``SPILL_BEATS`` (256 after reset, 144 to 368 in
steps of 16, so each ring holds a whole 132-beat chunk).

Four ports share the quads: the packer (write), the AXI write channel (read), the
AXI read channel (write) and the unpacker (read). Each quad serves one beat a
cycle. The AXI read port has fixed priority at both quads, because ``axi_rready``
stays high and a read burst delivers a beat every cycle, alternating quads. The
other three ports share the remaining slots round-robin and wait on their own
ready signals, so the AXI write channel can show bubbles. A two-beat skid buffer
covers the registered grant. A read burst is issued only when the fill ring has
room for all of it, and a write burst only when all of its beats are, or will be
in order, in the spill ring.

Staging moves 2 beats (8 words) a cycle, and every compressed word crosses it
twice, so both directions together can carry 4 compressed words a cycle. At the
full nfi rate in both directions (2.91 raw words a core cycle each way, see
Throughput) staging would be busy in every cycle with compressed data at
4 / (2 x 2.91) = 69% of raw data. That is the staging limit, not a rate that the
block meets, and the rates measured are given in Throughput. Incompressible data
(103%) in both directions at once can move at most 4 / 1.031 = 3.88 raw words a
cycle in the two directions together, and because the AXI read port has priority,
the two need not get equal shares. The ready signals hold the sequencer back, and
nothing is lost.

Scheduler
---------

The scheduler keeps the page descriptors in SRAM and the state of the 48 groups
in flops (deadline, present map, released, filling, fill and read positions).

A group moves through these states:

============ ==================================================================
State        Meaning
============ ==================================================================
free         no page of the group is held
filling in   some pages are present (spilled, or ended by a write error)
complete     all 16 pages are present
released     a release beat for the group has been seen (possibly before it
             is complete)
ready        complete and released
filling      chosen for fill, pages being read from the HMB
delivered    every page pushed into the output FIFO, last page not yet read
============ ==================================================================

A group's deadline is taken from the first page accepted while none of its pages
is held. A header for a free page (neither present nor being spilled) is
accepted, and a header for any other page is dropped (DROP). While the page is
in a transitional state (its group delivered and waiting for ``wp_out`` to read
its last page, or an aborted page waiting for its write responses), the header
waits until the state settles and is judged after.

At every page boundary of the fill path the scheduler takes the ready group with
the earliest deadline and fills its pages in index order. Deadline *a* is before
*b* when (*a* - *b*) mod 2^16 is at least 2^15. Equal deadlines go to the lower
group number *g*. The order among ready groups is defined only while their
deadlines lie less than 2^15 apart. A group once chosen is finished before another
is chosen. Each page is requested as four chunk reads in chunk order, with the
lengths from its descriptor.

A choice is needed at most once a page, and pages are at least 512 core cycles
apart, so the comparison of 48 deadlines is spread over several core cycles and
never sets the critical path. A choice takes in every group that has been ready
for at least 64 core cycles when it is made. A group that became ready later can
be left to the next choice.

A page whose write got any BRESP error is marked error. It still counts as
present, and it is delivered in its turn as a header with the write-error bit and
512 zero beats, without any read. The group's 16 pages are freed together once
the last beat of its last page has been read at ``wp_out``, which the core learns
from the output FIFO's read pointer. Freeing clears the group's state in flops
and takes a few cycles, during which a header for one of its pages waits.

An accepted page cut short at the input (an nfi reset, or a new header in the
middle of the page) is completed with zero words, so every chunk still reaches
the HMB. It returns to free once its chunks are acknowledged, and the group stays
incomplete until the page is sent again.

Page headers that an nfi reset flushes from the input FIFO or the ingress skid
registers are found by counting. The nfi domain counts the page headers (kind 0,
slot 0 to 2) that pass ``wp_in`` in a 7-bit Gray counter and writes the index of
each into the next of 66 slots, in turn. Neither is cleared by an nfi reset.
Ingress counts the page headers that it takes, whether they are then accepted or
dropped, and steps its own slot number with each. Six core cycles after the core
has seen the nfi reset, every count launched before it has arrived, and the nfi
side accepts nothing until the reset ends. If the counts then differ, ingress
reads the index in its slot, which is that of the first header it never took,
and steps its count and slot past the flushed headers. While the block is
RUNNING it then raises one INPUT_ABORT with that index. A header that waits
after STOP would not have been taken, so it is flushed without a report. The
event waits while a page request is unanswered, so a page that the same reset
cuts is reported first. The FIFO and the skid registers hold at most 66 beats, so
the two counts never differ by more than 66, the 7-bit difference is exact, and
no slot is written again while its header can still be flushed.

When the core sees an nfi reset, the scheduler makes the fill path discard its
pages and stops requesting pages. The pages already requested, at most three
beyond the page at ``wp_out``, are still read and discarded, and the scheduler
waits until every page in flight has been reported. It then forgets every page
not yet read at ``wp_out``, rewinds each
chosen group to its first unread page, and continues with the oldest chosen group
first. A page whose last beat was read before the reset is still retired until the
core has seen the reset for six cycles, because the pointer update of that read can
reach the core after the reset does. A core reset loses every page and descriptor.
The descriptor memories are cleared in at most 256 core cycles after the reset ends,
and no header is accepted meanwhile.

Run control
-----------

The core registers hold a run state, which decides whether ingress takes page
headers and whether the scheduler may choose a group and issue its reads:

========= ============ ============ ========
State     STATUS       Page headers Fills
========= ============ ============ ========
IDLE      IDLE         wait         disabled
RUNNING   RUNNING      taken        enabled
STOPPING  RUNNING      wait         enabled
STOPPED   STOPPED      wait         enabled
========= ============ ============ ========

Release beats and write responses are handled in every state. START from IDLE
loads the active configuration and enters RUNNING, START from STOPPED enters
RUNNING without loading it, and STOP from RUNNING enters STOPPING. Every other
command is ignored (see the interface document, section Run control).

The state moves by itself only once both paths have been idle for two core cycles
in a row. The paths are idle when the spill path, the fill path and the AXI master
are, and the scheduler has no read outstanding and no descriptor clear under way.
One idle cycle is not enough, because both flags can be set for a single cycle
while a chunk passes from one unit to the next. STOPPING then enters STOPPED if
any page is held and IDLE if none is, and STOPPED enters IDLE once no page is
held. A page is held (STATUS [25:16]) from its acceptance until its group is
freed, or until it returns to free after being cut short. The count falls by 16
as the last page of each group is read at ``wp_out``, and by one as a cut page
returns to free.

The fill enable is that the state is not IDLE, and the pages of a group
that is complete and released are filled in the same order in STOPPING and
STOPPED as in RUNNING. IDLE is entered only with both paths idle and no page
held, and no page header is taken in IDLE, so a fill started in STOPPED has always
finished when the block enters IDLE, and no group can become ready for fill in
IDLE. A drain can pause between two groups, for example when a release arrives
late or a newly ready group waits for the next choice, so STATUS can show STOPPED
part way through a drain and IDLE at its end.

Release 1.0 enabled fills only in RUNNING, so a stopped block kept its held pages
until the next START. Release 1.1 delivers them and reaches IDLE by itself.

Clocks and modes
----------------

=========== ================== ===================== =========== =============
Clock       Source             Period                Setup       Relation
                                                     uncertainty
=========== ================== ===================== =========== =============
clk_sys     system PLL         0.909 ns              27 ps       asynchronous
clk_lp      always-on PLL      1.667 ns              50 ps       asynchronous
core_clk    mux of both        0.909 or 1.667 ns     27 or 50 ps follows source
axi_aclk    core_clk forwarded as core_clk           as core_clk same as core
nfi_clk     flash channels     1.25 ns               38 ps       asynchronous
pclk        APB                10 ns                 300 ps      asynchronous
scan_clk    tester             10 ns                 300 ps      shift only
=========== ================== ===================== =========== =============

Hold uncertainty is 8 ps on every clock. The block has three modes on one netlist
and one layout: ``full`` (core_clk from clk_sys), ``low`` (core_clk from clk_lp,
because low-power states stop the system PLL) and ``shift`` (every root from
scan_clk).

The core clock mux stands at the middle of the north edge, next to the clock
pins. Each leg has a test mux at its input (scan_clk while ``scan_mode`` is
high), a two-flop select synchronizer on the falling edge of its own clock, and an
ICG whose test enable is ``scan_mode``. A leg turns on only after it has seen the
other leg's enable off, and core_clk is the OR of both gated legs, so no pulse is
shorter than a phase of clk_sys (455 ps). The mux's control flops have no reset
and settle within three cycles of each source from any power-up state, so
core_clk keeps running through a core reset. ``core_clk_sel_ack`` comes from the
clk_lp leg's enable flop.

The NoC's side of the AXI interface must run on the same clock, so core_clk is
forwarded from the tree near the AXI registers to the east-edge output
``axi_aclk``, and the AXI budgets count from that pin. nfi_clk and pclk also pass
through test muxes, so in ``shift`` every flop, the mux's own included, is
clocked from scan_clk. In ``full`` and ``low`` the constraints define clk_sys,
clk_lp, nfi_clk and pclk, turn the unused leg off by case analysis on its enable,
and define core_clk as one generated clock at the mux output and axi_aclk on its
port. In ``shift`` only scan_clk is defined.

The clock domains meet at the two async FIFOs (Gray pointers into two-flop
synchronizers, data qualified by them), at the count of page headers from
``wp_in`` (a Gray count into a two-flop synchronizer, the last index qualified by
it), at the configuration from pclk (written only while the core is idle, then
static), at the request and acknowledge handshake between pclk and core_clk, at
the mux's select synchronizers, and at the resets.

Resets
------

Each domain has its own active-low reset input (``rst_core_n``, ``rst_nfi_n``,
``rst_apb_n``) and a reset synchronizer on its own clock, which asserts at once
and releases after two clock edges. In ``scan_mode`` the synchronizer passes the
raw input. The synchronizers and the clock mux's control flops are the only flops
with an asynchronous reset, and they are not scanned. Every other flop resets
synchronously, so it can be a scan flop. Dictionary entries, pipeline data, the
core's register answer to pclk and the synchronizers that carry a reset or the
core's idle state to another domain have no reset. The pass-through stages have no
reset, so the read-return bus keeps running through a reset of this block.

Each domain also sees the resets of the domains it exchanges data with, through
plain two-flop synchronizers (the nfi domain sees the core reset, the core domain
sees the nfi reset, and the pclk domain sees the core reset). These views keep
sampling through their own domain's reset, so that a domain never sees another in
reset only because it was reset itself. They start unknown at power-up and show
the other domain's reset two edges of their own clock after it asserts, well within
the minimum reset length. The pclk domain's view of the core's idle state works the same way.
Each side of an async FIFO is held in reset while either its own reset or its view
of the other side's reset is asserted. A FIFO pointer changes several Gray bits
when it is zeroed, so it is zeroed only once the other side must be holding its
view of it in reset: the input FIFO's write pointer and the output FIFO's taken
pointer on the 24th nfi_clk edge of a reset (30 ns), and the output FIFO's write
pointer on the 16th core_clk edge. The core's view of the output FIFO's taken
pointer stays out of reset until the core has seen an nfi reset for six cycles,
which is within about 20 ns of the fall of ``rst_nfi_n``, so every read made
before the reset is counted before the zero arrives. In ``scan_mode`` that view is
reset as soon as the core sees the nfi reset, and every pointer is zeroed on the
third edge. The nfi-side FIFO ports close synchronously on nfi_clk when the nfi
domain sees the core reset, and they are never gated asynchronously by the core
reset.

The core keeps its register answer through a core reset, so that pclk never
samples an answer half cleared. The pclk domain acts on the synchronized
acknowledge one pclk cycle after it arrives, which makes every core register access
one cycle longer. A core reset that fell before the acknowledge was sampled has
reached the pclk domain's view by then, even through a metastable first stage, and
the access ends with PSLVERR. An access that ends normally carries the core's
answer from before the reset.

The minimum reset length follows from the slowest of these views, the pclk
domain's view of a core reset, which must sample the reset on at least one pclk
edge (10 ns). Every reset input must be held low for at least 50 ns while all
clocks run. That covers at least four pclk edges, 30 cycles of clk_lp and 40 of
nfi_clk, so every view is asserted for several cycles of its own clock and every
pipeline and handshake that it must clear sees it. The same length lets every clock gate
pass at least two edges while its domain's reset, or its view of another domain's
reset, is asserted, so gated banks reset like the others. The effect of each reset,
alone and together, is specified in the interface document.

Floorplan
---------

The outline has a 2:1 aspect with its long edges north and south. Its size
follows from the cell and macro areas at the starting utilization of 62%, which
counts cells and macros over the core area:

============================================== ================
Item                                           Area (um²)
============================================== ================
10 single-port SRAMs (16.72 x 42 um)           7,022
8 two-clock register files (8.36 x 28 um)      1,873
about 18,000 scan flops at 0.36 um² (SDFHx1)   6,560
about 62,000 other cells at a mean of 0.09 um² 5,580
Total                                          21,035
Core area at 62%                               33,930
============================================== ================

A 2:1 outline of 33,930 um² is about 260 by 130 um. The cell areas are estimates
until trial synthesis, which fixes the outline. The third wordline slot adds 16
group states and deadlines and the descriptor packing to the scheduler, about
1,500 to 2,500 cells, so the outline is derived again at 62% from the
synthesized areas of that change.

The west edge takes the FIFO and pass-through input pins (1,063 pins), the east
edge the AXI4 and pass-through output pins (1,227), and the north edge the
clocks, mux select, resets, APB and scan (114). The south edge has no signal
pins. Pins use M4 and M6 on the west and east edges, and M5 and M7 on the north
edge. At one pin every third track (0.144 um on M4, 0.192 um on M6), a 130 um
edge holds about 1,580 pins, so the east edge is 78% full.

Macros and regions are placed along the data flow:

* The eight FIFO macros stand in two columns near the west edge, the input FIFO in
  the north half and the output FIFO in the south half, with their pins toward the
  core (about 17 by 112 um in all).
* The compression lanes and the packer lie in the north half, and the
  decompression lanes and the unpacker in the south half, between the FIFOs and
  staging.
* The staging banks stand in two rows of four, one along the north edge and one
  along the south edge, east of the lanes. The descriptor SRAMs stand at the east
  end of each row, next to the scheduler and the AXI master. Each row is about 84
  by 42 um, which leaves a channel of about 46 um between the rows for the
  crossbar.
* The pass-through stages are fenced in two narrow columns, stage 1 just east of
  the FIFO macros and stage 2 near the east edge. The bus runs horizontally on M4
  and M6, over the macros on M6, with repeaters in the channels between macros.
* The power grid has M1 rails, straps on M2 to M7 where needed, and a mesh on M8
  and M9, which carry no signals. Signal routing stops at M7.

Spare cells
-----------

Spare cells let a fix after tape-out be a metal-only ECO. They stand in groups of
13 cells over the whole standard-cell area, placed after the scan chains are
stitched, so that they are in no chain:

=========================== ===== ============================================
Cell                        Count Use in an ECO
=========================== ===== ============================================
``NAND2x1``, ``NOR2x1``     2, 2  logic
``INVx1``, ``BUFx2``        2, 1  logic and repeaters
``AOI22x1``, ``OAI22x1``    1, 1  logic
``AO22x1``                  1     2:1 mux, with one of the inverters on the select
``SDFHx1``                  2     registers, linked into a chain of their domain
``TIELOx1``                 1     drives every input of the group
=========================== ===== ============================================

Every cell is RVT. Every input, the flops' clock, D, SI and SE pins included, is
tied to the group's tie cell, and every output is open, so that the spares add no
load to a clock tree or a net. The kit has no 2:1 mux cell, so the AO22 stands in.
A flop that an ECO puts to use is linked into a chain of its domain by metal alone,
with scan in from its neighbour and scan enable from ``scan_en``, so full scan
survives the ECO. Spare cells are named ``spare_g<group>_<cell>_<index>``, and the
floorplan check and the scan flush know them by that name.

The groups stand on a grid of about 28 um. Tiles where the compression lanes, the
packer, the unpacker or the scheduler hold three quarters of the cells get four
groups instead of one, because logic fixes are most likely there, and groups are
added until every point of the rows lies within 20 um of one. Every cell is then
within 25 um of a group after placement. The spare cells take about 1% of the
cell area.

Timing budget
-------------

Every path inside the block gets the period less the setup uncertainty, and 5%
on-chip variation is applied on top. A port path gets what remains after the
neighbour's input or output delay:

============================================ ======= =========== ========= ==========
Path                                         Period  Uncertainty External  Inside
============================================ ======= =========== ========= ==========
core_clk register to register, ``full``      909     27          none      882
core_clk register to register, ``low``       1,667   50          none      1,617
nfi_clk register to register                 1,250   38          none      1,212
``wp_in`` and ``wp_out`` ports               1,250   38          500       712
pass-through pin to its nearest stage        1,250   38          625       587
pass-through stage 1 to stage 2              1,250   38          none      1,212
AXI ports from ``axi_aclk``, ``full``        909     27          364       518
AXI ports from ``axi_aclk``, ``low``         1,667   50          667       950
APB ports                                    10,000  300         4,000     5,700
============================================ ======= =========== ========= ==========

All figures are in ps, and the external delays are those of the interface
document.

Three loops must close in one core cycle (882 ps, or 840 ps after 5% OCV), and
every other path is registered at its unit's boundary and may be pipelined:

* the dictionary compare, select and update in every compression lane,
* the unpacker's bit offset, which needs the tag field at the current offset to
  find the next one (about 1,000 ps in RVT and 650 ps in SLVT, so it needs LVT or
  SLVT cells),
* the packer's offset and shift.

All three must fit under the cap of 32% SLVT cells. The SRAM read (218 ps
typical, 240 ps derated) is registered before the crossbar's outputs cross the
die.

The clock insertion delay is at most 380 ps from each clock pin, through the mux
for core_clk, and the skew within core_clk and within nfi_clk is at most 60 ps.
At SS the mux chain (test mux, ICG and OR) takes about 81 ps in SLVT and 127 ps in
RVT, so the chain gets at most 85 ps and the tree at most 295 ps. Clock cells are
SLVT or LVT (about 2% of cells), while flops stay RVT or LVT. Placed timing at
the slow corner, with scan flops, clock gates, OCV and uncertainty included, must
come within about 5% of the period before the RTL is frozen.

A mode switch takes at most three cycles of the old source (its select
synchronizer and ICG) and three of the new one, 3 x 0.909 + 3 x 1.667 = 7.7 ns,
against the limit of eight clk_lp cycles (13.3 ns).

Throughput
----------

The nfi port moves one beat (4 words) per nfi_clk cycle, 3.2 G words per second,
which is 2.91 words per core cycle at 1.1 GHz. Each path takes ``LANES`` words a
core cycle, so four lanes give 4.4 G words per second in ``full`` and 2.4 in
``low``. Three lanes are the least that keep up with the nfi port in ``full``
(3.3 G words per second). In ``low`` the ready signals hold the sequencer back to
the core's rate.

The testbench's sustained workload runs ``full`` with foggy pages in and fine
pages out at the same time. Its data mix is 30% zero words, 20% full matches,
20% partial matches and 30% literals, which compresses to (0.3 x 2 + 0.2 x 6 +
0.2 x 22 + 0.3 x 66) / 64 = 40.6% of raw data, well under the staging limit of
69%. Its AXI slave has a fixed latency of 200 ns (220 core cycles), during
which the fill path consumes about 2.8 x 0.406 / 4 x 220 = 63 beats, against a
fill ring of 256. The raw words taken at ``wp_in`` and given at ``wp_out`` per
core_clk cycle must each reach 2.8 (96% of the nfi rate) over the measured
window, and the bench reports them as ``bench_spill_words_per_cycle`` and
``bench_fill_words_per_cycle``.

The bench gives the rates below (run r23), in raw words a core cycle, as the
lowest of three seeds rounded down. A core_clk of 1.667 ns runs the core at the
rate of ``low``, and the AXI latency of 200 ns is then 120 core cycles. In
``full`` each path runs at the nfi port's rate, alone or together.

============================= ======== ================ ====== ======
Data                          core_clk Paths            Spill  Fill
============================= ======== ================ ====== ======
40.6% (workload)              0.909 ns each alone, both 2.90   2.90
40.6% (workload)              1.667 ns spill alone      3.96
40.6% (workload)              1.667 ns fill alone              3.98
40.6% (workload)              1.667 ns both             3.69   3.97
103%, fill ring of 144 beats  0.909 ns fill alone              1.41
103%, fill ring of 144 beats  1.667 ns fill alone              1.98
============================= ======== ================ ====== ======

A chunk reaches the unpacker only once all of its beats have arrived, and a read
burst is issued only with 16 beats of the fill ring free. In a fill ring of 144
beats (``SPILL_BEATS`` 368) a 132-beat chunk leaves 12, so the reads of the next
incompressible chunk start only as the unpacker takes the one before, and every
chunk waits for the whole AXI latency.
