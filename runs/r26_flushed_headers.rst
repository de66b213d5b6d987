Run 26: every page header flushed by an nfi reset is reported
==============================================================

Release 1.3 reported a page header that an nfi reset flushed from the input FIFO with one
INPUT_ABORT naming the last page header that had passed ``wp_in``. When a page is cut short
by a header within its first 64 beats, the input FIFO and the ingress skid registers can hold
two or more page headers, and every one but the last was lost without a report. With the
sequencer's duties of the integration notes (send again the page that FIRST_ERROR names and
every page sent after it), the earlier pages never came back, their group was never filled, and
a drain never reached IDLE.

Cause and fix
-------------

The nfi domain kept only the index of the last accepted page header (``last_header_page``), and
ingress raised one INPUT_ABORT with it whenever the header counts of the two domains differed,
whatever the difference. The nfi domain now writes the index of each accepted page header into
the next of 66 slots (``rtb_header_ring``), each slot a 10-bit register behind its own clock
gate, cleared only with the header count. Ingress steps its own slot number with each page
header it takes, so its slot holds the first header that it has not taken. When the counts
differ six core cycles into an nfi reset, ingress reports the index in its slot and steps its
count and slot past the flushed headers. The input FIFO and the skid registers hold at most 66
beats, so no slot is written again while its header can still be flushed. FIRST_ERROR then
names the earliest page that the reset lost, and the sentence of the interface document that
excepted two headers in the input FIFO is gone.

The first layout of the change failed two checks before its sign-off had finished: the
sign-off's RTL reading took the 66 slots, each written on its own gated clock, for a memory
that no Liberty file holds (``rtl``: ``these cells are in no Liberty file and no [[macro]]:
$mem_v2``), and ``make equiv`` found no relation between the synthesized netlist and the RTL in
its 600 s (``INCONCLUSIVE``, 10 points of ``flush_page`` differing). The slots are now one
packed vector, and a slot number past the last reads zero, where the array read had left it
undefined. The RTL check then passed, and the equivalence proof closed in 17 s. That layout
was dropped and its sign-off stopped.

Directed bench
--------------

The directed bench ``flushed_headers`` of ``make reset-check`` (``make reset-directed
DIRECTED=flushed_headers``) works the case through. Warm-up groups are sent and read, the pages
of group 15 before the cut page are written, and the write address channel is held from the cut
page's header on, so that its zero fill waits for the staging banks. The cut page and the
pages after it get their header and 10 data beats (or none), the last page its header and as
many beats as ``wp_in`` takes. Software reads and clears the cut page's report, the nfi domain is
reset for 50 to 100 ns, and the sequencer does its duties. The bench checks the number of page
headers in flight at the reset, that FIRST_ERROR names the first flushed page, that every page of
the group comes out once and in order with the data last sent, and that the drain ends in IDLE
with every count as expected. The RTL of 1.3 was run in a worktree of commit 343673c with this
bench and the reset check script of this change.

============================================ ========================== ==========================
Cases                                        RTL of 1.3                 Mended RTL
============================================ ========================== ==========================
1, 2, 3 and 5 headers flushed, mode full;    10 cases, 45 errors; only  10 cases, 0 errors
2 and 5, mode low; 14 header-only pages in   the one-header case passes
both modes; 14 after 4 and 7 warm-up groups
(slot wrap at 66, count wrap at 128)
============================================ ========================== ==========================

.. code-block:: text

   RTL of 1.3:
   case mode full, 0 warm-up groups, 2 headers after a page cut at 10 beats: 2 page headers in
     flight at the reset, FIRST_ERROR 8004014f, 1 pages sent again from 0000014f
   case mode full, 0 warm-up groups, 2 headers after a page cut at 10 beats: 0 pages out by
     42673.001 ns, 5 errors
   Mended RTL:
   case mode full, 0 warm-up groups, 2 headers after a page cut at 10 beats: 2 page headers in
     flight at the reset, FIRST_ERROR 8004014e, 2 pages sent again from 0000014e
   case mode full, 0 warm-up groups, 2 headers after a page cut at 10 beats: 16 pages out by
     45743.001 ns, 0 errors

A second part of the bench then puts the first flushed header into each of the 66 slots in
turn, with the number of warm-up groups and flushed headers chosen for each slot (76 cases in
all, 14 s). The sign-off's mutant runs left two survivors in the ring (below); with the mutation
applied to a copy of the RTL (``scripts/reset_check.py --rtl DIR --directed flushed_headers``)
the bench failed on each: one slot's gate enable inverted gave 6 errors, the write slot's wrap
inverted 350.

``make reset-check`` on the mended RTL: 21 of 21 runs (16 reset runs, 5 directed benches).
``make xcheck``: pass in modes full and low.

Layout
------

``make gds THREADS=8`` at commit 778686c built the layout in the outline and with the pins of 1.1,
with the flow of 1.3 unchanged. Synthesis gave 74,183 cells with 24,861 registers (72,903 and
24,197 for 1.3). The ring takes 733 cells: 660 flops, 66 clock gates and the 7-bit write slot.
The starting utilization rose from 61.5% to 62.4% with the spare cells, which meets the plan's
62% for the first time since 1.1, so the row for it in ``signoff/pending`` is gone. The first
layout with the unpacked slots had ended its global routes 22 tracks over on 21 gcell edges; the
layout of 778686c ended them 7 and 4 tracks over, on M2 at the pin edges of the third and fourth
staging columns, all with free tracks, and detailed routing left no violation. The row
``route_overflow`` holds these figures.

.. code-block:: text

   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

=============================== ======================= =======================
Figure                          Layout of 1.3 (r25)     Layout of 1.4
=============================== ======================= =======================
Setup WNS at SS, flow           +16.6 ps                +15.3 ps
Hold WNS at FF, flow            +5.0 ps                 +3.8 ps
Overflow, first / after repair  2 / 1                   7 / 4
Router DRC                      0                       0
Setup WNS at SS, sign-off       +31.4 ps                +31.2 ps
Hold WNS at FF, sign-off        +2.7 ps                 +4.4 ps
Standard-cell power at TT       46.11 mW                46.18 mW
Starting utilization, spares    61.5%                   62.4%
Spare groups, farthest cell     89, 20.2 um             89, 19.8 um
=============================== ======================= =======================

Own checks of the layout
------------------------

Each ran on its own beside the sign-off, not through ``scripts/check_all.sh``.

================================= =============================================================
Check                             Result
================================= =============================================================
``make check-clocks STAGE=final`` core_clk insertion 322.1 ps at SS, skew 39.1 ps, mux chain 81.4 ps; nfi_clk 317.8 ps, skew 17.5 ps
``make check-floorplan``          pass, 89 spare groups, farthest cell 19.8 um, 151.8 um2 (0.98%)
``make check-utilization``        62.4% with the spare cells, 62% to the nearest point (pass)
``make check-slvt``               5.0% SLVT (4,345 of 86,628 placed cells), at most 32%
``make scan-flush``               8 chains, 24,851 flops, no mismatch
``make equiv``                    routed equal to synthesized, synthesized equal to RTL (26 s)
``make reset-check-netlist``      8 of 8 runs on the routed netlist from an unknown start (6.1 min), and 8 of 8 from a random start (``RESET_STARTS=random``, seed 1, 66.6 min)
``scripts/check_route.py``        0 router DRC, overflow 7 and 4 tracks (open, listed with 7 and 4)
================================= =============================================================

Sign-off
--------

``signoff run signoff/rtb.toml --record -j 12 --out build/signoff/rtb14`` ran from 22:13 to
23:40 UTC, beside the own checks above, and ended:

.. code-block:: text

   PASS  crossings    19 of 19 items passed, 492 s
   PASS  rtl          6 of 6 items passed, 759 s
   PASS  power        6 of 6 items passed, 2844 s
   PASS  ir           2 of 2 items passed, 3012 s
   PASS  mutants      2 of 2 items passed, 3510 s
   PASS  gatesim      24 of 24 items passed, 4812 s
   SIGNOFF PASS rtb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================= ======================================================
Figure                                  Layout of 1.4
======================================= ======================================================
Setup WNS at SS                         +31.2 ps full, +113.8 ps low, +340.0 ps shift
Hold WNS at FF                          +4.4 ps in every mode
Standard-cell power at TT               46.18 mW (clock 10.65, sequential 15.86, combinational 19.66)
Power of the header index ring          0.17 mW
Total power at TT                       144.0 mW, 97.9 mW of it for the SRAMs
Static IR drop                          1.49% on VDD, 1.33% on VSS
Router violations, opens                0, 0 of 101,137 nets
Utilization after routing               68.9%, 99,776 placed cells
Coverage, mutants                       99.77% lines, 99.61% branches; 90.0% all, 75.0% control
======================================= ======================================================

Eight mutants survive, six of them those of 1.3. The two new ones are in the ring: slot 36's
gate enable inverted, and the write slot's wrap at 65 inverted. The locked bench never reads a
slot after several flushed headers, so it cannot see either, and the sign-off's mutant runs take
only that bench. The directed bench ``flushed_headers`` fails on both (above).

Continuous integration (``.ci/run`` with an empty environment apart from ``PATH``) ran alone on
the machine in a clean clone of commit 69920fe and passed in 16.9 minutes (1,011 s): 17 passed,
0 failed, nothing open. Its layout step built the same routed DEF byte for byte.

Release run
-----------

``signoff run signoff/rtb.toml --release -j 12 --out build/signoff/rtb14-release`` ran on the
same layout from 00:06 to 01:25 UTC on 2026-12-26, beside the random-start reset runs on the
routed netlist, and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3566 s
   PASS  gatesim      24 of 24 items passed, 4749 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

The reset runs from a random start were not run on the synthesized netlist. ``make signoff`` was not run as
one command from a clean checkout. The directed bench runs on the RTL only, since it reads the
header counts by hierarchical name to check that each case flushes the headers it means to.
