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

Review of the 1.1 run-control change
------------------------------------

Release 1.1 lets the scheduler fill in every run state but IDLE, so a stopped
block delivers its held pages and enters IDLE by itself. The change was reviewed
by reading its plan, the specification and the RTL patch, together with the
run-state logic of the core registers and the group state of the scheduler that
the patch touches, and by working the cases below through the run-control rules
and the reference model. It found no fault in the patch. The rows below are the
hazards that the new behaviour exposes, and each is closed by a rule in the
interface (section Run control) and the integration notes. No requirement was
eased. The names in the last column are scenarios of the bench, which run in the
twelve bench runs (for example ``stop_drain`` in ``+test=mode_switch,stop_drain``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A page header sent after STOP blocks the releases behind it. STOP is written while group 7 (die 2 slot 1) is complete and not released, and the sequencer then sends the first header of the next wordline (page 0x0A0, die 2 slot 2) followed by the release of group 7. The header is not taken and waits at the head of the input FIFO, the release waits behind it, and the block stays in STOPPED with group 7 counted in STATUS [25:16] and refuses every configuration write until START.
     - major
     - None in the RTL. Ingress reads the input FIFO only at its head, and letting release beats pass a waiting header would take a second read port. The sequencer sends no page header after STOP, and START lets the header and the beats behind it in.
     - ``stop_release``, with a release taken while STOPPED. No bench run sends a header after STOP, and the model's run-control tests hold the release behind the header until START.
   * - C2
     - START during the drain races the step from STOPPING to STOPPED. Software writes STOP, reads RUNNING, and writes START to go on. A START that reaches the core in the cycle the second idle cycle moves the block to STOPPED is judged against STOPPING and ignored, so the block drains to STOPPED or IDLE with page headers waiting at ``wp_in``. In the other order, software reads STOPPED, the drain reaches IDLE, and its START then loads the configuration from the pclk registers.
     - minor
     - None. Every CTRL write is judged against the state before it, and no page is lost or delivered twice either way. Read STATUS after START and write START again until RUNNING shows. The pclk registers change only in IDLE or by an APB reset, so a START from IDLE loads the same values unless an APB reset came between.
     - ``stop_start``.
   * - C3
     - A group that is never released keeps the block in STOPPED. Group 20 (die 6 slot 2) is complete and not released, so after STOP the block shows STOPPED with STATUS [25:16] at 16 for good and refuses every configuration write. A group left incomplete by a page cut at ``wp_in`` (INPUT_ABORT) does the same, and after STOP its missing page cannot be sent, because page headers wait until START.
     - major
     - None, as in release 1.0, because the block cannot tell a late release from one that never comes. The stop procedure releases every held group before it waits for IDLE. GROUP_STATUS shows a group present and not released, and an incomplete group needs START, its page and STOP again.
     - ``stop_drain``, in which an unreleased group keeps the block in STOPPED until its release arrives.
   * - C4
     - An nfi reset during the drain could deliver pages twice or lose them. After STOP, pages 0 to 4 of group 12 (die 4 slot 0) have been read at ``wp_out``, page 5 is part way out, page 6 is being filled, and the release of group 30 (die 10 slot 0) is still in the input FIFO. ``rst_nfi_n`` flushes both FIFOs. The fill is held while the core sees the reset, so both paths rest and the STOP can reach STOPPED during it. Under the 1.0 fill rule the rewound group would then wait for START, and under either rule group 30 stays unreleased and keeps the block in STOPPED.
     - major
     - The scheduler rewinds every chosen group to its first unread page in every run state, and the fill enable outside IDLE lets pages 5 to 15 come again from STOPPED, while pages 0 to 4 do not. The sequencer sends its releases again right after the reset, so group 30 is delivered and the block enters IDLE.
     - ``stop_reset_nfi`` and ``release_after_reset``, and the model's tests of the same case.
   * - C5
     - A core reset during the drain loses the held pages. It comes while group 12 drains, after pages 0 to 4 have been read at ``wp_out``. Pages 5 to 15 and every other held page are lost, and the block comes back IDLE with the active copy at its reset values. A sequencer that sends all of group 12 again gets pages 0 to 4 twice, and one that sends none loses pages 5 to 15.
     - minor
     - None in the RTL, as in release 1.0. After it has configured and started the block, the sequencer sends again only the pages not yet read at ``wp_out``, with their releases.
     - ``stop_reset_core``.
   * - C6
     - A configuration write accepted during the drain would take effect by chance. A block in STOPPED is still filling in release 1.1. A new HMB_BASE accepted there would be used only if the drain reached IDLE before the next START, because START from STOPPED does not reload the active copy.
     - major
     - Configuration writes stay refused with PSLVERR until STATUS shows IDLE, as in release 1.0. The patch leaves that check, which follows the core's IDLE state, unchanged.
     - The model's test of the refusal until IDLE. No bench run of the change writes the configuration during a drain, so the check of R9 stands for it.
   * - C7
     - STATUS shows STOPPED part way through a drain. STOP comes while group 3 (die 1 slot 0) is filled, and the release of group 9 (die 3 slot 0), which is complete, arrives only after group 3's last page has been pushed. Both paths rest for two cycles, so STATUS shows STOPPED with group 9 counted, and IDLE once group 9 has been read. Software that takes STOPPED for the end of the drain, as the 1.0 procedure allowed, writes its configuration too early (refused) or writes START, which ends the drain.
     - minor
     - None, because the state is right. STOPPED with pages held means only that no group can be filled at that moment. The stop procedure waits for IDLE.
     - ``stop_drain`` and ``stop_release``.
   * - C8
     - A release sent again after an nfi reset can release the next wordline. The sequencer sends again the release of group 12 (die 4 slot 0, wordline 9). If it is handled in the cycle that group 12 is freed, or later, the scheduler sets the flag of the empty group, because a release is kept for a group that is not complete. Wordline 12, sent next into slot 0, is then filled as soon as it is complete, without its own release, and holds ``wp_out`` ahead of its fine pass (second review, case 1).
     - major
     - None in the RTL, because a release may come before a group's first page. The sequencer sends the releases again right after the reset, ahead of any page header, and only for groups not yet read to their last page. Each of those groups still has at least one page of 512 beats to deliver, so the release reaches it while it is held.
     - ``release_after_reset`` and ``release_twice``. Neither is known to send a release after its group is freed, and the model's tests show that such a release counts for the next wordline.

The same pass also found these sound: the fill order after STOP, which is the
earliest-deadline order of RUNNING, the fill enable falling at IDLE, which never
cuts a fill because IDLE needs both paths idle with no page held, a mode switch
during a drain, which changes neither the run state nor the group state, STOP
while STOPPING, STOPPED or IDLE, and STATUS bit 0, which shows STOPPING as
RUNNING.

Review of release 1.2
---------------------

Release 1.2 adds clock gates, power recovery and spare cells to the function of
1.1. One reviewer worked cases through that plan and its seams with the rest of
the design, and found three faults. The plan was changed for each before the RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A clock gate enabled only by its bank's load condition stops the bank's synchronous reset. At power-up with ``rst_core_n`` held, the ungated valid flops clear, the gate of the scheduler's group table stays shut, and the 48 group states stay unknown. In the first cycle after reset the earliest-deadline choice reads them, and in silicon a group that reads ready is filled from HMB pages never written. An nfi reset leaves gated FIFO pointers uncleared in the same way.
     - critical
     - A gate's enable is its bank's load condition or its domain's synchronous reset. The 50 ns minimum reset gives every gate at least two edges while the reset it sees is asserted (specification, section Resets). A register that carries an early enable resets to the open state.
     - ``make reset-check``: each reset alone and all three together at 50 ns, from a random and from an unknown start, in modes full and low, with an access on every port in the first cycle after each, then a whole group through the block. ``make reset-check-netlist`` runs the same bench on the synthesized and routed netlists, and ``make xcheck`` checks that no control output is unknown after reset. The reset runs fail on a scratch copy of the RTL whose input FIFO write pointer, or whose group table, is gated by its load condition alone. ``make xcheck`` alone does not catch that fault, because the four-state model of the gate passes an edge on an unknown enable.
   * - P2
     - A target on the total power (158.5 mW, 10% below 176.1 mW) is met by the gates on the SRAM clocks alone. The views charge every clock edge, and the SRAMs are enabled in only part of the cycles, so a build with every register gate stuck open would still pass.
     - major
     - The target is on the standard-cell part, at most 50.9 mW (10% below the 56.5 mW of 1.1), with the new gates counted in it. The total and the SRAM part are reported before and after, the SRAM part as an estimate that rests on the views.
     - Sign-off ``power`` on the workload before and after each class of fix, with the standard-cell part read from its report by ``make power-report`` (``scripts/power_report.py``).
   * - P3
     - Spare flops that are not scan flops break full scan once an ECO uses one. A metal-only ECO that adds a register to a lane wires a spare flop to a core_clk leaf, where it works in no chain, so the ECO fails the chain check or gives up full scan.
     - major
     - Spare flops are the design's scan flop (``SDFHx1``), with D, SI, SE and the clock tied low, so an ECO can link a used flop into a chain of its domain by metal alone.
     - The chain check of ``make check-floorplan`` and ``make scan-flush`` on the 1.2 layout, which pass with the spare flops in no chain. Linking a spare flop into a chain is left to the first metal-only ECO on 1.2 and has not been run.

The same pass found these sound: one more clock gate level within the 380 ps
insertion delay, and spare-group reach at about 1% of the cell area. It also
rested on one wrong premise. The plan took the dictionary entries and the clock
mux to be the only gated registers of 1.1, but synthesis of 1.1 had already added
519 gates of its own, so 16,092 of its 24,074 flops were behind a gate. The
register gates of 1.2 therefore act on the banks that synthesis had left ungated
(run r18).
