Run 24: repairs at the resets
=============================

Four faults of release 1.2 lost or repeated pages, or answered a register access wrongly, at a
reset of one domain. Each is mended in the RTL, and each has a directed bench in the reset check
(``make reset-check``, or ``make reset-directed DIRECTED=NAME`` alone) that fails on the RTL of
release 1.2 and passes on the mended RTL. The RTL of 1.2 was taken from commit 1ceed7f, whose
``rtl/`` is that of the RTL freeze of 1.2 (20645b1), with
``python3 scripts/reset_check.py --rtl DIR --directed NAME``.

Cause and fix
-------------

A page header that had passed ``wp_in`` but still sat in the input FIFO or the ingress skid
registers was flushed by an nfi reset without a trace. The nfi domain now counts the page
headers that pass ``wp_in`` in a Gray counter that the nfi reset leaves alone, and ingress counts
those it takes. Six core cycles into the reset the two are compared, and a difference raises
INPUT_ABORT with the index of the last header, while the block is RUNNING. A header that waits
after STOP would not have been taken, and the locked bench run ``release_after_reset`` expects
no event for it, so it is flushed without a report.

The scheduler retired the page at ``wp_out`` in the first cycle in which the core saw an nfi
reset, from the output FIFO's taken pointer, which crosses on a separate synchronizer. A read
that arrived after the reset view was lost, and a zeroed pointer that arrived before it retired
an unread page. The core's view of the taken pointer now lives for six core cycles after the
core sees the reset, the retire window lasts as long, and the nfi side zeroes the pointer only on
the 24th nfi_clk edge of its reset. The same cause stood at the write pointers, which were zeroed
on the first edge of a reset while the other side could still fetch behind them. The input
FIFO's write pointer is now zeroed on the 24th nfi_clk edge and the output FIFO's on the 16th
core_clk edge.

A core register access whose acknowledge had crossed to pclk when a core reset fell completed
with the answer as the reset cleared it. The core's answer now has no reset, and the pclk domain
acts on the acknowledge one pclk cycle after it arrives, by when it sees a core reset that fell
before. Every core register access is one pclk cycle longer. The views of another domain's
reset were reset by their own domain, so an APB reset alone refused core accesses for two pclk
cycles, an nfi reset alone held ``wp_in_ready`` low two extra cycles, and a core reset alone
started an nfi discard. The views, and the pclk domain's view of the core's idle state, now
sample through their own domain's reset.

============================ ================================ ================== ==============
Bench                        Cases                            RTL of 1.2         Mended RTL
============================ ================================ ================== ==============
``input_abort``              reset at each nfi_clk edge after 108 cases,           108 cases,
                             a header, full and low behind    16 errors          0 errors
                             a full input FIFO
``retire_race``              reset view and pointer delayed   8 cases,           8 cases,
                             against each other, last beat    29 errors          0 errors
                             read or page part way
``apb_reset``                core reset swept over an access, 171 cases,           171 cases,
                             accesses right after an APB      37 errors          0 errors
                             reset, views after a reset of
                             their own domain
``pointer_zero``             late reset views against each    10 cases,          10 cases,
                             FIFO's write pointer, at nfi and 12 errors          0 errors
                             core resets
============================ ================================ ================== ==============

The RTL of 1.2 for ``pointer_zero`` is the mended RTL with both write pointers zeroed on the
second edge of a reset; with the FIFO file of before the mend, which zeroes them on the first,
it failed 8 of 10 cases (30 errors, a spurious FRAMING among them). Stale beats came out of the
input FIFO into ingress about 2 ns after the nfi reset, and out of the output FIFO onto
``wp_out`` after a core reset.

With the retire window but the zero on the third edge, the four part-way cases of
``retire_race`` failed (23 errors), and with the late zero but a one-cycle window the four
last-beat cases failed (6 errors). With the APB answer mended but the views as before,
``apb_reset`` failed 17 cases. ``input_abort`` failed at 0 and 1 edges after the header in mode
full and 78 and 79 in mode low, where the group was never filled and STOP never reached IDLE.

On the mended RTL, ``make reset-check`` passed 20 of 20 runs (the 16 reset runs from a random
and an unknown start and the four benches), ``make xcheck`` passed in modes full and low, and
the twelve runs of the locked bench passed (``make bench-4state``).

Not checked
-----------

The benches add wire delay by forcing a synchronizer's input to a delayed copy of its driver,
so a pointer is always seen whole, never with some bits new. In ``pointer_zero`` two of the ten
cases (62 beats held) pass on the RTL of 1.2 too, and the checks for a spurious page request,
DROP, INDEX_ERROR or header count were never seen to fail. The six-cycle window rests on the
core seeing the nfi reset at most about 3.6 ns (full) or 7.1 ns (low) before the FIFO's read
side does. Both branches are bounded only by 5 ns from the reset port, so the constraints do
not prove this. A core reset that falls while ``apb_pready`` is low ends with PSLVERR only if it
falls before the acknowledge is taken; a later one lets the access complete with the value from
before the reset, as the interface document says.
