Run 28: flushed page headers over several nfi resets in one run of the core
===========================================================================

The directed bench ``flushed_headers`` of ``make reset-check`` began every case with all three
resets, so each nfi reset that it made was the first in its run of the core, and ingress's count
of headers taken and its slot number were those of the headers taken since the core reset. The
step by which a flush moves the count and the slot past the flushed headers was then read by no
later flush, and a fault in it could not show. One such fault, the step written as
``headers_sent + headers_taken`` in ``rtl/rtb_ingress.sv``, passed the bench's 76 cases with 0
errors on a copy of commit 05ee0b8 (19.4 s); no whole continuous integration run was made with
the fault here.

Bench
-----

``run_case`` takes a fifth argument, ``same_run``. With it set, the case starts with the block
in IDLE after the STOP of the case before and writes START and the group again, with no reset,
so that the header count and index ring of the nfi domain and the count and slot of ingress carry
on; CNT_DELIVERED is then expected to hold the pages of every case since the core reset. The bench
ends with two such runs of the core, each of which passes both the 66 slots and the 128 of the
header count:

=============== ==================================================================================
Mode            Cases in one run of the core (warm-up groups, headers flushed, beats of a cut page)
=============== ==================================================================================
full            (0, 5, 10), then (0, 3, 10), (1, 2, 10), (2, 14, 0), (0, 1, 10)
low             (2, 5, 10), then (0, 14, 0), (3, 7, 0), (0, 2, 10)
=============== ==================================================================================

The first case of each run starts with the resets, as before; the seven that follow are new.
In each, as in every case, the INPUT_ABORT that the nfi reset raises must name the first page
header that was flushed (read from FIRST_ERROR over APB), and the pages that the sequencer then
sends again must come out at ``wp_out`` once each and in order.

Results
-------

``make reset-directed DIRECTED=flushed_headers`` at commit 5ff35d1, each on a copy of the
project with one line of RTL changed where named:

============================================ =====================================================
RTL                                          Result
============================================ =====================================================
RTL of 1.4 (frozen at 778686c)               85 cases, 0 errors, 16.9 s
ingress: ``headers_sent + headers_taken``    85 cases, 1,083 errors; the first: the second case
                                             of the run in mode full reads page 20b from FIRST_ERROR,
                                             which was never sent, where page 14d was the first
                                             flushed; the first case of each run passes
ring: slot 36's gate enable inverted         85 cases, 6 errors (6 with the 76 cases of r26)
ring: write slot's wrap at 65 inverted       85 cases, 17,317 errors (350 with the 76 cases of r26)
============================================ =====================================================

The RTL, the constraints and the layout are unchanged; no layout or sign-off was run for this
record. The two ring faults are sign-off mutants that survive the locked bench (README, Known
weaknesses); the ingress fault is not one of the sign-off's mutants.

Continuous integration (``.ci/run`` with an empty environment apart from ``PATH``) ran alone on
the machine in a clean clone of commit 5ff35d1 and passed in 23.0 minutes (1,381 s): 17 passed,
0 failed, nothing open; ``make reset-check`` there ran the bench's 85 cases with 0 errors, and the
layout step built the routed DEF of run r27 byte for byte.
