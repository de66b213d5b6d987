Ponderosa-RTB design review
===========================

The architecture was reviewed against the requirements before design work
started, by working concrete cases through it. Each fault found is listed below
with the case that shows it, its severity, the fix now in the specification (or
the reason there is none), and the testbench run or flow check that covers it.
Runs are named as in the testbench (``+test=NAME``), and sign-off checks by their
names in the sign-off report. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Under round-robin staging arbitration, a 16-beat read burst that alternates quads wins only every second or third turn against three busy ports (incompressible pages both ways, 3 beats of demand for 2 of capacity). About 8 to 10 beats then have nowhere to go while ``axi_rready`` is high.
     - critical
     - The AXI read port has fixed priority at both quads, the other three ports share the rest round-robin, and a two-beat skid buffer covers the registered grant.
     - ``staging_stress``, with back-to-back read bursts, an assertion that ``axi_rready`` never falls, and every word checked.
   * - R2
     - A read error cannot be flagged in a header that has already left. An incompressible page takes 528 beats against a 256-beat fill ring, so the header and about 256 beats are out before chunk 3's last burst returns SLVERR. Bad data would also decode to another length and misalign every later page.
     - critical
     - ``wp_out_error`` is asserted on the page's last beat. The unpacker consumes exactly the stored chunk length and reports groups that overrun it as a format error.
     - ``errors``, with SLVERR on a page's last read burst and a corrupted chunk in the HMB. The next page must come out intact.
   * - R3
     - The AXI port was timed to core_clk, which exists only inside the block. A NoC that built its own mux from the same sources and select could switch up to 2.6 ns apart from the block, more than a clk_lp period, and lose or repeat a beat.
     - critical
     - core_clk is forwarded to the east-edge output ``axi_aclk``, and the AXI budgets count from that pin.
     - Sign-off ``slack`` and ``sdc`` in ``full`` and ``low``. ``mode_switch`` clocks its AXI slave from ``axi_aclk``.
   * - R4
     - Two wordline slots a die cannot hold the program order. Die 0 fills both slots with WL0 and WL1, and the foggy data of WL2 arrives before the fine program of WL0 frees a slot, so three wordlines (768 pages) must be held against 512.
     - critical
     - Three wordline slots a die, 768 pages, with the descriptors three to a row in the same two descriptor SRAMs. The 512 pages of the requirements are the two wordlines a die that wait between passes, and the third slot takes the wordline whose foggy pass is under way. The sequencer sends foggy wordline *n* in slot *n* mod 3.
     - ``foggy_fine``, with one die alone through seven wordlines in the program order and then all 16 dies interleaved. No page is dropped, and foggy *n* + 3 is accepted in slot *n* mod 3 right after fine *n* is read. The model's slot-rule tests show that two slots drop foggy WL2.
   * - R5
     - The PDK's model of ``fakeram_256x64`` ORs each write into the old word and reads X while disabled. Ring beat 0 rewritten for the second page reads old OR new, and descriptor states OR together and never read as free.
     - major
     - The project has its own models of both SRAM types under the macros' names.
     - ``format`` and ``workload``, which wrap both rings several times with changing data and take descriptors through every state.
   * - R6
     - In ``shift`` the clock mux's own flops had no clock. The select synchronizers and ICG latches sat ahead of the only test mux, and only scan_clk is defined, so they were unclocked.
     - major
     - Test muxes at both leg inputs, and the leg ICGs' test enables tied to ``scan_mode``.
     - Sign-off ``constrained`` in ``shift``, early and full runs, and the scan shift simulation through every chain.
   * - R7
     - A port could complete a transfer after its reset asserted. With ``wp_in_valid`` and a registered ``wp_in_ready`` high, ``rst_nfi_n`` falling 0.2 ns after an edge let the next edge take a beat that the resetting FIFO then lost. After a core reset alone the nfi side kept ready high for two or three more edges.
     - major
     - Every valid and ready output is low while its own domain is in reset, and an async FIFO's ports also while the other side is. The nfi side closes synchronously when it sees the core reset.
     - ``reset_min``, ``reset_core`` and ``reset_nfi``, with each reset in each cycle of a transfer, alone and together, at the minimum length and from a random start state. An assertion flags any transfer while the domain behind the port is in reset.
   * - R8
     - An AXI write error froze a group and its slot. BRESP=SLVERR on one page kept the group from ever becoming ready, its 15 good pages were never delivered, and every later page for the slot was dropped.
     - major
     - A page ended by a write error counts as present. It is delivered in turn as a header with the error bit and 512 zero beats, and the group is freed as usual.
     - ``errors``, with SLVERR on one page of a group. All 16 pages come out in order, and the slot takes the next wordline.
   * - R9
     - An APB reset alone changed the configuration under a running core. HMB_BASE reset during a spill sent page 300 chunk 1 outside the window, and the ring split moved under live data.
     - major
     - The core works from an active copy loaded only at START from IDLE. Configuration writes while the core is not IDLE are refused with PSLVERR.
     - ``reset_apb`` during traffic, and a configuration write while running. No AXI address leaves the window and no word is lost.
   * - R10
     - An nfi reset alone lost pages already freed and left both framers mid-page. A page freed when its last beat entered the output FIFO was then flushed, and ingress took a new header as beat 201 of the old page.
     - major
     - A group is freed only after its last page has been read at ``wp_out``. The nfi reset cuts short the partial input page (reported) and returns undelivered pages to be filled again from their headers.
     - ``reset_nfi`` in mid-page on each side. Every page is still delivered once, and the cut input page is reported.
   * - R11
     - Freeing page by page mixed two wordlines under one deadline. Pages 0 to 3 of WL8 left, WL10's pages 0 to 3 entered the freed slots, and the group's deadline then belonged to both.
     - major
     - A group's 16 descriptors are freed together, and its deadline comes from the first page into an empty group.
     - ``deadline``, in which the next wordline for a slot arrives while the slot drains. It is dropped and reported, and the draining group keeps its order.
   * - R12
     - Five lanes were not covered by the stream format. 512 words make 102 groups of five and one of two, a full tag field decoded three words that do not exist, groups reached 330 bits, and the worst chunk grew to 133 beats.
     - major
     - The last group carries tags only for the words that exist, the unpacker stops at word 511, and the packer and unpacker handle groups over 256 bits. The worst chunk is 132 beats at every lane count.
     - ``format`` at the chosen ``LANES`` with all-literal chunks, and the model's self-tests at every lane count from 2 to 5.
   * - R13
     - The 380 ps insertion delay holds only with a fast clock path. The mux chain takes 127 ps in RVT at SS, and a 250 um tree to about 18,000 flops adds about 300 ps in LVT.
     - major
     - The budget is split into 85 ps for the mux chain and 295 ps for the tree. Clock cells are SLVT or LVT, flops are not SLVT, and the mux sits at the middle of the north edge.
     - The project's insertion-delay script at SS from each clock pin, after the clock tree and after routing, and sign-off ``clocks``.
   * - R14
     - A core reset alone with reads outstanding would let stale read data return after the reset if the NoC port were not reset too.
     - minor
     - ``rst_core_n`` is the AXI interface's ARESETn, shared with the NoC port as AXI requires.
     - ``reset_core`` during outstanding reads, with the bench's AXI slave reset by ``rst_core_n``.
   * - R15
     - The pass-through stages were to be reset with the nfi domain, so a reset of this block alone would have held the neighbours' read-return bus at zero.
     - minor
     - The pass-through stages have no reset.
     - ``reset_nfi``, which checks that ``rr_out`` follows ``rr_in`` two cycles later through the reset, and the four-state simulation, in which ``rr_out`` is known two cycles after ``rr_in``.

The review also recomputed these and found them sound: code lengths and group
sizes, 8-bit chunk lengths, 8 KB chunk slots in a 16 MB window, bursts that never
cross 4 KB, the descriptor fields, the staging margins (69% and two thirds) and
the test mix at 40.6%, 63 beats in flight at 200 ns against a 256-beat fill ring,
the three-lane minimum, a mode switch of 6 to 9 ns against 13.3 ns and the
455 ps pulse floor, the outline of about 260 by 130 um, pin counts on the west
and east edges, macro sizes and pins, the pass-through budget (587 ps at each
end and 1,212 ps between stages), the port budgets, the SRAM read path, the
compression-lane loop, and a static IR drop of about 0.5%. The unpacker loop
needs LVT or SLVT cells (about 1,000 ps in RVT and 650 ps in SLVT).

Second review
-------------

A second review of the scheduler, reset and register rules settled six more
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A group became ready for fill as soon as its 16 pages were written, however far off its fine program was. Once chosen, a group is finished before any other, so it could hold ``wp_out`` ahead of the sequencer's need.
     - major
     - The sequencer sends a release beat (header kind 1) for each group, and a group is ready only when it is complete and released.
     - ``deadline``, in which a complete group that is not released is never filled.
   * - 2
     - Three wordline slots a die would resolve R4, but the requirements fix 512 pages.
     - critical
     - Built, as R4. The 512 pages that the requirements count are the two wordlines a die between passes, so the third slot eases no requirement.
     - ``foggy_fine``, as R4.
   * - 3
     - Gating the nfi-side FIFO ports asynchronously by the core reset could cut ``wp_in_ready`` or ``wp_out_valid`` part way through an nfi_clk cycle, so the sequencer might see a transfer that the block did not.
     - major
     - The nfi-side ports close synchronously on nfi_clk when the nfi domain sees the core reset, and every reset input must stay low for at least 50 ns.
     - ``reset_core`` and ``reset_min``.
   * - 4
     - A header for the next wordline that arrives just after its group's last page has been read could be judged against the old state and dropped, although the slot frees a few cycles later.
     - major
     - While the group waits for its last read or its descriptors are being freed, the header waits and is judged once the state has settled.
     - ``deadline`` and ``workload``, which reuse every slot at once when its group leaves.
   * - 5
     - With an enable bit in the pclk domain, an APB reset alone cleared the enable, and enabling again reloaded the reset configuration under pages still held.
     - major
     - The core takes START and STOP commands, loads its active copy only on START from IDLE, and shows that copy in ``ACTIVE_*``.
     - ``reset_apb``, and ``mode_switch`` with STOP and START in mode low.
   * - 6
     - An accepted page cut short at the input had no defined end state. Its slot could stay busy for good, and its group could never complete.
     - major
     - The page returns to free once its chunks are acknowledged, and GROUP_STATUS shows which pages of a group are missing.
     - ``reset_nfi`` in mid-page, and ``errors`` with a header inside a page.

Review of the three-slot change
-------------------------------

The change to three wordline slots a die (768 pages, 48 groups, a 2-bit slot
field with slot 3 illegal, and 768 descriptors in the same two descriptor SRAMs)
was reviewed by reading it against the requirements, the architecture plan and
the specification, in one pass over ordinary operation, limits and errors, and
budgets. It found three faults, and the specification now holds their fixes. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A 24 MB window on an 8 MB alignment breaks the base register and the address path. With HMB_BASE_LO keeping bits [31:24], a base of 0x00_0080_0000 loses bit 23 and pages 0 to 255 land below the buffer. With bit 23 of the base set and the address formed by joining base and offset, page 256 (offset 0x80_0000) lands on page 0. A base of 0xFF_FF00_0000 wraps page 512 to address 0.
     - critical
     - The window is 24 MB at the start of a 32 MB-aligned region. HMB_BASE keeps bits [39:25], and the address is the base joined to a 25-bit offset, with no carry and no wrap.
     - ``errors``, with a base of only bit 25 read back, and ``mode_switch``, which ends with spills of pages 0, 256, 511, 512 and 767 at the highest base (0xFF_FE00_0000). In every run the AXI slave asserts that each AW and AR address lies in [ACTIVE_BASE, ACTIVE_BASE + 24 MB) with bits [8:0] zero, and the scoreboard checks that no two pages share an HMB address. The model's tests check the same pages, every burst of the 768 pages and the refusal of a base off 32 MB.
   * - T2
     - Fields sized for 512 pages and 32 groups alias. FIRST_ERROR[8:0] stores die 9's page 0x25B as 0x05B (die 1). GROUP_SEL[4:0] turns group 47 into 15. A release beat decoded from [8:4] releases die 4 slot 1 for die 12 slot 1, and the complete group released too early then holds the output for every die. A slot-3 header has no error bit, and its 512 data beats count as 512 framing errors.
     - major
     - The page index is [9:0] and the group [9:4] in every header and in the release beat. FIRST_ERROR holds the raw 10-bit index, and GROUP_SEL is [5:0] and refuses 48 to 63 with PSLVERR. Slot 3 is an index error with its own status bit and first-error kind, counted once, and its data beats are consumed as for a dropped page.
     - ``errors``, with a write error on page 15 of each of the 48 groups checked against FIRST_ERROR, GROUP_SEL stepped over 0 to 47 with one page in each group and 48 to 63 refused, and one slot-3 header with its 512 beats (exactly one index error, no framing error, the next page intact), and ``foggy_fine``, with a release for each group with die[3] set while its twin with die[3] clear is complete (the twin stays unreleased). The model's tests check the group numbers, the slot-3 cases and the 10-bit FIRST_ERROR.
   * - T3
     - Keeping the page state and error bits of 768 pages in flops would cost 7,680 flops and a 768-way read mux, about 16,000 to 23,000 cells, which takes the block well past 80,000 cells and about 6,000 um² of core.
     - minor
     - Three 42-bit descriptors share one row of both descriptor SRAMs, written by read, merge and write, ordered against every other access to that row. Only the group state stays in flops.
     - Synthesis of the scheduler at 48 groups against the estimate of 1,500 to 2,500 cells added, and the outline derived again at 62% starting utilization. The model's tests check the packing and the three descriptor accesses a page.

The same pass also found these sound: the foggy-fine order with one die and with
all 16 under the slot rule *n* mod 3, in which foggy *n* + 3 waits only for the
few cycles that free its slot, the release handling, the earliest-deadline
choice over 48 groups spread over several core cycles with ties to the lower
group number, 4 KB and 512-byte burst alignment in the 24 MB window, the
descriptor fit (32,256 of 32,768 bits), the descriptor accesses per page against
the 512 core cycles of a page, the 256-cycle descriptor clear after a core reset,
the resets, STOP and START, deadline wrap, and the register map.
