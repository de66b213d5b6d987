Run 12: release 1.0
===================

Release 1.0 of ``rtb`` is commit 8874959. It holds the frozen RTL of commit 1ce3616 and the
layout scripts of run 10, and adds the hand-off views, their read-back among the project
checks, and the clock check timed with its wires. None of these changes touches an input of a
layout stage, so the release layout is the layout of run 10.

The commit was cloned into an empty folder with ``build/`` linked to an empty folder, and two
runs judged it on 2026-12-23, from a shell with an empty environment apart from ``PATH``:

.. code-block:: sh

   make signoff THREADS=8                                            # 16:32 to 18:12 UTC
   signoff run signoff/rtb.toml --release -j 6 --out build/signoff/release   # 16:47 to 18:16 UTC

The second run started once the first had written the GDS, and judged the same build folder.
Synthesis, floorplan, placement, clock tree, routing and the GDS merge took 7 minutes. The
routed DEF and the synthesized netlist are byte for byte those of run 10. The GDS has the same
size and differs in 1,902 of its 160,153,496 bytes, all in its first 4.1 MB. Those bytes were
not examined further, and sign-off's ``drc`` and ``lvs`` found the GDS equal to the database.

The sign-off run of ``make signoff``
------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        66 of 66 items passed, 619 s
   PASS  bench        19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Unlike run 10, the checkout stood beside the lock folder, so ``lock`` was judged, and the run
was not written with ``--record``, so ``record`` compared its 19 figures with
``runs/signoff.csv`` of run 10 and found every one within its bar. Its figures are equal to run
10's in every digit that the run prints:

.. code-block:: text

   figures: bench_spill_words_per_cycle=2.903 bench_fill_words_per_cycle=2.903 synth_cells=76372
   die_area_um2=39538 core_area_um2=37736 cell_area_um2=16730 wire_length_um=1.1492e+06
   power_mw=176.09 period_ns=0.90909 setup_slack_ns=0.023551 hold_slack_ns=0.007166

The project's own checks that ``make signoff`` runs after it all passed, ``function`` included,
which judges the lock here:

.. code-block:: text

   == clocks: make check-clocks STAGE=final
      pass (119 s)
   == views: make views views-check
      pass (371 s)
   checks: 0 open and listed
   14 passed, 0 failed

The release run
---------------

The release run applies the release bars and runs every check, with nothing open. It ended at
18:16 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        66 of 66 items passed, 677 s
   PASS  mutants      2 of 2 items passed, 5106 s
   PASS  gatesim      24 of 24 items passed, 5256 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` gives the verdict PASS with ``release`` true and no check left unrun, and
its figures line is that of the first run, digit for digit.

A trial run of ``signoff run signoff/rtb.toml --release -j 6`` on the build of run 10, from a
checkout of commit cd079fd beside the lock folder, had given ``SIGNOFF PASS rtb: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults`` at 16:47 UTC, so the release bars
were known to pass before the release commit was cut.

Figures against the README
--------------------------

Every figure of the README's targets table that comes from the sign-off command or from the
project checks was read again from this run. None differs from the figure of run 10 that the
table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - README (run 10)
     - Run 12
   * - Setup slack at SS, full, low, shift
     - +23.6, +127.4, +354.7 ps
     - +23.6, +127.4, +354.7 ps
   * - Hold slack at FF, every mode
     - +7.2 ps
     - +7.2 ps
   * - Router timing at the end of routing, full SS setup and FF hold
     - +12.7 ps, +8.4 ps
     - +12.7 ps, +8.4 ps
   * - IR drop, VDD and VSS
     - 1.69%, 1.49%
     - 1.69%, 1.49%
   * - Power at TT on the workload
     - 176.1 mW
     - 176.1 mW
   * - core_clk skew and insertion at SS, own check
     - 39.5 ps, 337.3 ps
     - 39.5 ps, 337.3 ps
   * - nfi_clk skew and insertion at SS, own check
     - 11.6 ps, 321.6 ps
     - 11.6 ps, 321.6 ps
   * - SLVT share
     - 3.8%
     - 3.8%
   * - Throughput, spill and fill
     - 2.903, 2.903 words a cycle
     - 2.903, 2.903 words a cycle
   * - Scan flush
     - 8 chains, 24,064 flops
     - 8 chains, 24,064 flops

The worst paths of this layout are those of run 11, since the layout is the same.

Hand-off views
--------------

``make views`` wrote every view into ``build/rtb/views/``:

.. code-block:: text

   views: build/rtb/views/rtb.gds, 160153496 bytes
   views: build/rtb/views/rtb.lef, 382996 bytes
   views: build/rtb/views/rtb.v, 17735599 bytes
   views: build/rtb/views/rtb_full.sdc, 965201 bytes
   views: build/rtb/views/rtb_low.sdc, 965204 bytes
   views: build/rtb/views/rtb_shift.sdc, 1139312 bytes
   views: build/rtb/views/rtb_ss.spef, 173943999 bytes
   views: build/rtb/views/rtb_ff.spef, 173944079 bytes
   views: build/rtb/views/rtb_full_ss.lib, 6105029 bytes
   views: build/rtb/views/rtb_full_ff.lib, 5991221 bytes
   views: build/rtb/views/rtb_low_ss.lib, 6106939 bytes
   views: build/rtb/views/rtb_low_ff.lib, 5990593 bytes
   views: build/rtb/views/rtb_shift_ss.lib, 6104287 bytes
   views: build/rtb/views/rtb_shift_ff.lib, 6134271 bytes

``make views-check`` read each back with OpenROAD: the netlist with each corner's SPEF, timed
flat in each mode, and the LEF abstract with each model in a wrapper that instantiates ``rtb``,
timed at the wrapper's ports. The SPEF annotates 102,054 of 102,065 drivers, and the other 11
drive nets with no load and no wire. Slacks in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode, corner
     - Flat, setup and hold
     - Model at the ports, setup and hold
     - To the outputs, setup, model and flat
     - To the outputs, hold, model and flat
   * - full, SS
     - +11.0, +33.3
     - +9.8, +59.9
     - +93.0, +65.9
     - +83.4, +76.6
   * - full, FF
     - +250.1, +7.8
     - +242.6, +20.9
     - +302.3, +284.5
     - +31.0, +27.4
   * - low, SS
     - +124.2, +33.3
     - +125.8, +59.9
     - +277.8, +287.8
     - +83.8, +76.6
   * - low, FF
     - +422.8, +7.8
     - +424.4, +20.9
     - +432.4, +435.7
     - +31.2, +27.4
   * - shift, SS
     - +363.6, +29.2
     - +363.9, +45.6
     - +763.4, +807.3
     - +85.4, +118.5
   * - shift, FF
     - +493.3, +7.8
     - +493.5, +8.6
     - +763.1, +790.2
     - +38.3, +58.1

OpenROAD's flat setup in mode full at SS (+11.0 ps) lies 12.6 ps below the sign-off figure
(+23.6 ps) on the same SPEF and constraints. The sign-off figure is the one that signs the
block off. The flat hold at FF (+7.8 ps) lies within 0.6 ps of it. The model's setup at the
AXI inputs (+9.8 ps at ``axi_arready``) is the budget that the parent sees.

What was not checked
--------------------

* views-check compares model and flat figures but fails on neither a negative slack nor a
  difference between them, and it does not read the GDS back. The GDS of the views is the file
  that sign-off judged.
* The timing and power of the SRAMs rest on typical-only views, derated by 10% for timing.
* The DRC deck ran on 87 of the die's 435 windows, and the 14 rule classes that stock blocks
  break are not judged. The kit has no antenna rules and no LVS deck.
