Run 10: three wordline slots a die
===================================

The block now holds 768 pages, three wordline slots for each of the 16 dies, in the same ten
``fakeram_256x64`` and eight ``fakeregfile_64x64`` as before. The fine pass of wordline *n*
follows the foggy pass of wordline *n* + 2, so a die holds three wordlines from the arrival of
foggy *n* + 2 until fine *n* has been read. With two slots a die the foggy data of wordline 2
had no place, even with one die active (review item R4). Three 42-bit descriptors now share
one row of the descriptor SRAMs, and only the state of the 48 groups is kept in flops (review
item T3). The clock gates' test enables moved from scan_mode to scan_en in the same change.

The layout of commit 35090e5 was built and judged from a clean checkout with
``make signoff SIGNOFF_ARGS=--record THREADS=8``, from 12:09 to 14:20 UTC on 2026-12-23. The
sign-off command gave SIGNOFF PASS with 27 checks passed and rewrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 716 s
   PASS  bench        19 of 19 items passed, 1192 s
   PASS  power        6 of 6 items passed, 2467 s
   PASS  ir           2 of 2 items passed, 3575 s
   PASS  drc          3 of 3 items passed, 3624 s
   PASS  routing      6 of 6 items passed, 3635 s
   PASS  gatesim      24 of 24 items passed, 4977 s
   SIGNOFF PASS rtb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures of the layout before the change are those of run 09 (commit 42d6646).

The bench run foggy_fine on the old RTL
---------------------------------------

The bench run ``foggy_fine`` sends die 5 alone through seven wordlines in the program order,
then all 16 dies until every one of the 768 pages is held. It was run with the bench of the
three-slot change against the RTL of commit 19b0594 (512 pages, a 9-bit page index and an HMB
base kept from bit 24). It failed with 82,812 errors:

.. code-block:: text

   ERROR 566.365 ns: HMB_BASE_LO reads ff000000, expected fe000000 (mask ffffffff)
   ERROR 1242.483 ns: AXI AW address 40ffa00000 outside the window at 40fe000000
   ERROR 32143.577 ns: page 240 beat 0: got 0000000000000000000000000000000000000000000000000000000000000000, expected 0b5df4a0e6835720...
   147627.3 ns: die 5 through 7 wordlines, slot reused 0 times, longest wait 0 core cycles
   ERROR 148202.331 ns: AXI write of page 512 chunk 0, expected page 240 first
   ERROR 487766.365 ns: release of group 24 (die 8 slot 0) left group 0 with GROUP_STATUS 0007ffff
   ERROR 2000000.000 ns: watchdog: test foggy_fine still running after 2000000 ns
   2000000.0 ns: 880 pages accepted, 112 delivered, 0 dropped, 7890 write bursts, 1801 read bursts
   82812 errors
   BENCH FAIL

The old base register keeps bit 24, so its spills land outside the 24 MB window that the bench
serves, and the pages of die 5 are read back as zeros. The old 9-bit index has room for only two
slots a die, so the bench's slot 2 is read as a slot of another die. Page 512 (die 10, slot 2)
then takes the HMB place of page 240 (die 5, slot 0), and a release beat for die 8 also
releases die 0. Nothing is dropped, because the third wordline is stored over another die's
pages. After the die-5 part no group is delivered again, and the watchdog ends the run at 2 ms.

On the new RTL the same run passes in the sign-off bench and in all 24 gate-level runs:

.. code-block:: text

   147612.2 ns: die 5 through 7 wordlines, slot reused 4 times, longest wait 192 core cycles
   641361.9 ns: all 768 pages held
   1381321.9 ns: 1264 pages accepted, 1264 delivered, 0 dropped, 20067 write bursts, 20067 read bursts
   BENCH PASS

Route overflow between the FIFO register files
----------------------------------------------

A build of the 768-page RTL without the blockages below ended its first global route 1 track
over the derated capacity, on M2 at x 19.4 to 21.7 um, y 99.2 to 101.5 um:

.. code-block:: text

   M2              660741        227495           34.43%             1 /  0 /  1
   Total          5739922       1961014           34.16%             1 /  0 /  1

That gcell lies on the top edge of the input FIFO register file ``u_input_fifo.g_bank[1]``,
where the 6 um channel to ``g_bank[0]`` above it opens. The pass-through bus and the FIFO data
cross the two FIFO columns through these channels on the horizontal layers. That build had 335
logic cells in the six channels between stacked register files, and they took M2 tracks from
the wires that cross there.

Commit d166928 puts a soft placement blockage over each of the six channels in
``flow/floorplan.tcl``. A soft blockage keeps out only global placement, so the signed-off
layout still has 71 logic cells in them, and both global routes end with no overflow. The
router reports no violation, and ``scripts/check_route.py`` passes:

.. code-block:: text

   ok    first global route ends 0 tracks over the derated capacity
   ok    incremental global route ends 0 tracks over the derated capacity

The tightest gcell of the first global route moved to x 200.6 um, y 18.2 um, beside the south
staging row, which runs 05 and 08 found tight.

The scheduler after routing
---------------------------

The 48-way choice scans one group a cycle and registers both the 48-way select
(``scan_ready``, ``scan_deadline``) and the running best (``best_*``, ``pick_*``), so it was
expected to stay off the critical paths. The sign-off timing at SS in mode full lists the
slack of each of its 51,301 setup endpoints, and none of the 126 worst lies in the scheduler.
The worst scheduler endpoint is the page counter:

.. list-table::
   :header-rows: 1

   * - Endpoint (full, SS)
     - Startpoint
     - Slack
     - Rank
   * - ``u_scheduler.pages_held[9]``
     - ``u_scheduler.slot_page[37]``
     - +52.3 ps
     - 127
   * - ``u_scheduler.scan_stale``
     - ``u_scheduler.present[102]``
     - +83.3 ps
     - 838
   * - ``u_scheduler.pick_valid``
     - ``u_scheduler.present[90]``
     - +95.9 ps
     - 1,307
   * - ``u_scheduler.scan_ready``
     - ``u_scheduler.present[502]``
     - +100.3 ps
     - 1,491
   * - ``u_scheduler.scan_deadline[1]``
     - ``u_scheduler.scan_index[2]``
     - +117.8 ps
     - 2,359
   * - ``clockgate$_423/ENA`` (enable of ``best_deadline`` and ``best_group``)
     - ``u_scheduler.scan_deadline[2]``
     - +216.1 ps
     - 11,985

The worst endpoint of the whole block has +23.6 ps, so the choice registers keep 60 to 94 ps
more than the critical path, and the deadline compare 192 ps more. Their worst paths start at
the page-present flags, through the 48-wide ready and ready-rise terms, and not at the deadline
compare. In mode low the same endpoints keep +787 ps and more.

Before and after
----------------

Slacks are from the sign-off timing with the extracted SPEF. TNS is 0 in every mode and
corner of both runs, since no endpoint has a negative slack.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Run 09
     - Run 10
     - Source
   * - Cells after synthesis
     - 74,206
     - 76,390
     - synthesis log
   * - Standard cells and SRAMs after synthesis
     - 12,203 and 8,895 um2
     - 12,565 and 8,895 um2
     - synthesis log
   * - Standard cells after routing, utilization
     - 16,186 um2, 68.2%
     - 16,730 um2, 68.4%
     - sign-off ``placement``
   * - Die
     - 277.78 x 139.86 um, 38,850 um2
     - 280.53 x 140.94 um, 39,538 um2
     - sign-off ``placement``
   * - Setup WNS at SS (full, low, shift)
     - +42.0, +216.7, +367.6 ps
     - +23.6, +127.4, +354.7 ps
     - sign-off ``slack``
   * - Setup WNS at FF (full, low, shift)
     - +258.1, +428.7, +493.9 ps
     - +251.3, +422.0, +484.6 ps
     - sign-off ``slack``
   * - Hold WNS at FF (every mode)
     - +5.0 ps
     - +7.2 ps
     - sign-off ``slack``
   * - Hold WNS at SS (full, low, shift)
     - +31.4, +31.4, +31.4 ps
     - +33.1, +33.1, +28.4 ps
     - sign-off ``slack``
   * - Setup and hold TNS
     - 0
     - 0
     - sign-off timing
   * - Skew within core_clk and nfi_clk at SS
     - 43.8 and 10.5 ps
     - 56.2 and 25.1 ps
     - ``make check-clocks STAGE=final``
   * - core_clk insertion at SS (mux chain, tree)
     - 231.6 ps (70.4, 161.1)
     - 249.6 ps (70.4, 179.2)
     - ``make check-clocks STAGE=final``
   * - core_clk at the flops at SS, with wires
     - 250.2 to 284.6 ps (34.4 ps)
     - 274.2 to 312.5 ps (38.3 ps)
     - sign-off timing
   * - Static IR drop, VDD and VSS
     - 1.68% (11.8 mV) and 1.48% (10.4 mV)
     - 1.69% (11.8 mV) and 1.49% (10.4 mV)
     - sign-off ``ir``
   * - Power at TT, workload
     - 173.9 mW
     - 176.1 mW
     - sign-off ``power``
   * - Throughput, spill and fill
     - 2.903 and 2.903 words a cycle
     - 2.903 and 2.903 words a cycle
     - sign-off ``bench``
   * - Global route overflow, first and incremental
     - 0 and 0
     - 0 and 0 (1 and 0 before the blockages)
     - route log
   * - Router violations
     - 0
     - 0
     - route log
   * - DRC
     - 0, 72,097 stock markers, 79 of 392 windows
     - 0, 75,103 stock markers, 87 of 435 windows
     - sign-off ``drc``
   * - Wire length
     - 1,109,965 um
     - 1,149,238 um
     - sign-off ``routing``

The setup WNS in mode full fell by 18.4 ps. Its worst paths are the packer's offset adder and
the AXI master's credit counters behind the ready inputs, whose logic the change left as it was.
The packer endpoint ``offset_bits[7]`` had +67.0 ps in run 09, so the loss follows the new
placement and clock tree rather than the scheduler (run 11). The core_clk skew of the project's
check rose to 56.2 ps against its 60 ps limit, from
``u_spill_path.g_lane[1].u_lane.g_entry[12].value[0]`` to
``u_spill_path.u_ingress.spare_data[6]``. The power was taken over another window of another
workload run (360,676 to 380,697 ns, against 16,964 to 31,855 ns in run 09), because the bench
run changed with the RTL, so the two figures compare only roughly.

Failed or unchecked
-------------------

The project's own checks ran after the sign-off in the same ``make signoff``, and 12 of 13
passed. The check ``function`` failed only because the clean clone had no lock folder beside
it, so the lock comparison judged nothing and a run that judges nothing fails:

.. code-block:: text

   == function: signoff run signoff/rtb.toml --only lock -j 8 --out build/signoff/check-function
      FAIL (1 s), last lines of build/checks/function.log:
   12 passed, 1 failed

``make check-clocks`` passed in all four runs, but it times the clock tree without the wires'
resistance and capacitance (see ``own_checks_fail.rst``). At SS the check puts core_clk at the
flops at 193.4 to 249.6 ps, and the sign-off timing with the wires at 274.2 to 312.5 ps. The
sign-off ``clocks`` check judges only the skew between port registers (13.4 ps for core_clk at
SS) and the clock slew, so the skew within the tree with wires is not judged against the 60 ps
limit by any check.

Not checked on this layout: the hand-off views (``make views-check`` came later), antennas
(the kit has no rules), DRC outside the 87 windows drawn and the 14 rule classes that stock
blocks also break, and scan paths in the crossing search. Equivalence was proved with scan_mode
and scan_en low only. Every timing, power and IR figure that touches the SRAMs rests on their
typical-only views and is an estimate. The same four mutants as in run 09 survive.
