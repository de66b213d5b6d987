Run 23: throughput of release 1.2 on the testbench
==================================================

The documents promised one beat per nfi_clk cycle in mode full while data compresses to at
most 69% in both directions, and gave no rate for mode low or for a path alone. 69% is where
staging would be busy in every cycle, so it is a bound and not a rate. This run measures what
the bench can drive without a change to ``tb/`` or the RTL, on the RTL of release 1.2 (frozen at
20645b1 and unchanged at 1ceed7f).

The bench reads three plusargs: ``+test``, ``+seed`` and ``+period_ns``, the period of clk_sys.
The data mix of each test is fixed in the test. ``workload`` sends data that compresses to
40.6%, and ``staging_stress`` sends two released groups of literal words (103%) with
SPILL_BEATS at 368, so a fill ring of 144 beats. No test takes a compression in between, the
AXI slave's latency is fixed at 200 ns, and only ``workload`` prints rates.

Mode low runs the core from clk_lp at 1.667 ns. The runs at 1.667 ns give that period to
clk_sys instead, so the core logic runs at the rate of mode low, and the AXI latency is 120 core
cycles in place of 220.

Commands
--------

Each run is one ``make`` call, for seeds 1 to 3 and both periods::

   make bench-4state BENCH_RUNS=+test=workload BENCH_SEED=1 BENCH_PERIOD_NS=1.66667 \
        BENCH_DIR=build/bench_workload_low_s1
   make bench-4state BENCH_RUNS=+test=staging_stress BENCH_SEED=1 BENCH_PERIOD_NS=1.66667 \
        BENCH_DIR=build/bench_stress_low_s1

and the same with ``BENCH_PERIOD_NS=0.90909`` (the default). Every run ended in BENCH PASS. A
``workload`` run took about 10 s and a ``staging_stress`` run about 3 s.

The figures with both paths busy are the bench's own ``FIGURE`` lines. The others are taken
from the time stamps of the log, in data words over core cycles:

* spill alone: the 560 pages and three release beats sent from the ``running`` line to the
  ``output opened`` line of ``workload``. ``wp_out`` is held meanwhile, so the fill path only
  runs until the output FIFO is full.
* fill alone, ``workload``: group 15, from ``starts at wp_out`` to ``delivered``. Its release is
  the last beat sent, so no page is taken while it is filled.
* fill alone, ``staging_stress``: group 13, the second group, filled after every page was sent.

.. code-block:: text

   test workload, seed 1, clk_sys 1.667 ns, LANES 4
   1306.4 ns: running, window at 40fe000000, spill ring 256 beats
   483873.6 ns: output opened with wordline 0 of dies 0 to 2 released
   FIGURE spill_words_per_cycle 3.713
   FIGURE fill_words_per_cycle 3.979
   552386.1 ns: group 15 (die 5 slot 0, deadline 100a) starts at wp_out
   566096.1 ns: group 15 delivered
   BENCH PASS

Results
-------

Raw words a core cycle, for seeds 1, 2 and 3:

============== ============ ======== ======================= ======================= =======================
Test           Data         core_clk Both paths, spill       Both paths, fill        Path alone
============== ============ ======== ======================= ======================= =======================
workload       40.6%        0.909 ns 2.903, 2.903, 2.903     2.903, 2.903, 2.903     spill 2.903, 2.903, 2.903;
                                                                                     fill 2.904, 2.904, 2.904
workload       40.6%        1.667 ns 3.713, 3.708, 3.694     3.979, 3.979, 3.976     spill 3.961, 3.961, 3.961;
                                                                                     fill 3.983, 3.987, 3.983
staging_stress 103%, ring   0.909 ns not measured            not measured            fill 1.416, 1.416, 1.416
               of 144 beats
staging_stress 103%, ring   1.667 ns not measured            not measured            fill 1.981, 1.981, 1.980
               of 144 beats
============== ============ ======== ======================= ======================= =======================

In mode full every path runs at the nfi port's rate, one beat per nfi_clk cycle with one header
beat in 513, which is 2.903 words a core cycle. With the core at 1.667 ns the nfi port offers
5.3 words a core cycle, so the core sets the rate. With both paths busy, the spill side runs
0.25 to 0.27 words a cycle slower than alone, and the fill side less than 0.01 slower.

With a fill ring of 144 beats, incompressible pages are filled at 1.42 words a cycle in mode
full. As read in the RTL, the AXI master hands a chunk to the unpacker only once all of its
beats have arrived, and a 132-beat chunk leaves 12 beats of the ring free, fewer than the 16
that the next read burst needs. The next chunk's reads therefore start only as the unpacker
takes this one, and each chunk waits for the whole AXI latency.

The documents give the lowest of the three seeds, rounded down to two places (the
specification, section Throughput, and the interface, section Write path input).

What went unchecked
-------------------

* No run has data between 40.6% and 103%, so no figure is measured near 60%, 64% or 69%, and
  the documents give none.
* Incompressible data in both directions at once is not measured. In ``staging_stress`` group
  29 is filled while group 13 is sent, but the log does not show when the spill ends. Group 29
  came out at 1.345 words a cycle in full and 1.651 at 1.667 ns, over a window that the spill
  only partly covers.
* Nothing runs with the default fill ring of 256 beats and incompressible data.
* The runs at 1.667 ns do not pass through the clk_lp leg of the clock mux, and their AXI
  latency is 200 ns, as in mode full.
