Run 17: release 1.1
==================

The candidate for release 1.1 of ``rtb`` is commit d8311ca. It is the candidate of run r16
(commit 43e7691) with the ECO stage's repair rounds of run r15, the faster project checks, and
sign-off time-outs at six times their default (``patience = 6`` in both configurations, in place
of 3), since the base's gate-level run ``foggy_fine`` had timed out under load in run r16.

The commit was cloned into an empty folder beside the lock folder, with ``build/`` linked to an
empty folder, and judged on 2026-12-24 from a shell with an empty environment apart from
``PATH``:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_THREADS=7                            # 15:11:37 UTC, stopped at 16:12
   make signoff THREADS=8 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release     # 16:12:44 to 21:55:05 UTC, exit 0

Nothing else ran on the machine beside them apart from a memory monitor and this record's
editing.

Rebuild
-------

The first ``make signoff`` rebuilt both layouts from the empty build folder. Synthesis,
floorplan, placement, clock tree and routing of the base took 17 minutes on 8 threads (15:11:37
to 15:28:56 UTC, by the files' times), the base's GDS merge ended at 15:32:23, and the ECO's
patched sources, synthesis, ECO stage and GDS at 15:38:25. The flow's timing lines and the ECO
stage's lines equal those of run r16, and the routed DEFs of the base and of ECO 1 are equal
byte for byte to those of run r16 (compared with ``cmp``).

The first run: out of memory
----------------------------

With 7 threads for each of the two sign-off runs, the memory in use rose from 12 GB at 15:41 to
45,974 MB of the machine's 48,327 MB at 15:49:38 UTC, and at about 15:51 the kernel's
out-of-memory killer ended the base's sign-off run (its main process held 9.7 GB). Every check
of it that had ended had passed (lock, placement, size, design, structure, grid, macros,
crossings, coverage). The ECO's run went on, and it and ``make`` were stopped by hand at 16:12.

The second run
--------------

The second ``make signoff`` ran in the same clone on the build of the first, which it found up
to date (it started with the sign-off runs), with 5 threads a run and the release bars on both
(``SIGNOFF_ARGS=--release``), so that its ECO run is the release run
``signoff run signoff/rtb_eco.toml --release`` and the base is judged by the release bars too.
The memory in use peaked at 39,037 MB at 16:25:12 UTC, and at 34,357 MB after 16:40 (18:24:47).

Both sign-off runs gave SIGNOFF PASS with the release bars, ``release`` true in their
``report.json`` and no check left unrun:

.. code-block:: text

   rtb (16:12 to 20:47:44 UTC)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        66 of 66 items passed, 2472 s
   PASS  ir           2 of 2 items passed, 15440 s
   PASS  drc          3 of 3 items passed, 15506 s
   PASS  gatesim      24 of 24 items passed, 16145 s
   PASS  mutants      2 of 2 items passed, 16490 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   rtb_eco (16:12 to 21:25:19 UTC), the release run of 1.1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 752 s
   PASS  slack        66 of 66 items passed, 3429 s
   PASS  drc          3 of 3 items passed, 16204 s
   PASS  mutants      2 of 2 items passed, 18631 s
   PASS  gatesim      24 of 24 items passed, 18741 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's figures equal those of run r16 on the same layouts in every figure of its
``report.json`` (130 for the base, 135 for the ECO), apart from the bench's own run time
(``rtl_simulation_s``, 88.3 s and 129.5 s). The figures lines:

.. code-block:: text

   rtb:     synth_cells=76372 die_area_um2=39538 core_area_um2=37736 cell_area_um2=16730
            wire_length_um=1.1492e+06 power_mw=176.09 period_ns=0.90909
            setup_slack_ns=0.023551 hold_slack_ns=0.007166
   rtb_eco: synth_cells=76770 die_area_um2=39538 core_area_um2=37736 cell_area_um2=16730
            wire_length_um=1.1493e+06 power_mw=176.09 period_ns=0.90909
            setup_slack_ns=0.023598 hold_slack_ns=0.007166

Compared with the README: the base's figures give every sign-off figure of its table Targets
and results (release 1.0) with the same value (setup +23.6, +127.4 and +354.7 ps in modes full,
low and shift at SS, hold +7.2 ps at FF, IR drop 1.69% and 1.49%, 176.1 mW, die 39,538 um2,
76,372 cells, 2.903 words a cycle each way, coverage 99.88% and 99.74%, mutants 96.7% and
85.0%), and the ECO's figures are those of its table Targets for 1.1, which was written from
this run (shift setup +355.4 ps, 76,412 cells at sign-off).

The ECO's goals: 1 cell added (at most 4), 0 moved (at most 0), 8 nets rerouted (at most 10),
and die area 39,538 um2 (at most 39,538); ``frozen`` found 0 changes in ports, pins, pin order,
outline, placement and clock tree.

The gate-level runs ``foggy_fine`` on the routed netlists, the longest of the bench, each took
one core for its whole time, by Verilator's own report (CPU time equal to wall time): 3,168 to
3,928 s on the base and 4,689 s on the ECO for one simulated millisecond. Under ``patience = 3``
(run r16) they were cut after about an hour; under ``patience = 6`` none was cut.

The project's own checks
------------------------

``make signoff`` then ran the own checks on both layouts (``scripts/check_all.sh`` with
``CHECK_ECO=full``), of which an excerpt:

.. code-block:: text

   == supply: signoff run signoff/rtb.toml --only grid ...          pass (165 s)
   == clocks: make check-clocks STAGE=final                         pass (312 s)
   == scan: make scan-flush                                         pass (19 s)
   == equiv: make equiv EQUIV_BUDGET_S=600                          pass (60 s)
   == views (background, ran 448 s)                                 pass
   == eco-clocks: make check-clocks BUILD=build/rtb_eco STAGE=final pass (362 s)
   == eco-slvt: make check-slvt BUILD=build/rtb_eco ...             pass (3 s)
   == eco-views: make views-check BUILD=build/rtb_eco               pass (482 s)
   == eco-scan: make scan-flush BUILD=build/rtb_eco ...             pass (18 s)
   == eco-equiv: make equiv BUILD=build/rtb_eco ...                 pass (56 s)
   checks: 0 open and listed
   26 passed, 0 failed

On the ECO layout: skew within core_clk 39.5 ps at SS and 29.2 ps at FF, within nfi_clk 11.6
and 14.2 ps (at most 60); insertion of core_clk 337.3 ps at SS in mode full (mux chain 80.0 ps,
tree 257.3 ps) and 338.5 ps in mode low (mux chain 81.2 ps), nfi_clk 321.6 ps, pclk 312.4 ps
(at most 380); SLVT 2,723 of 99,658 cells (2.7%, at most 32%); 8 scan chains and 24,064 flops
flushed; every hand-off view read back; the routed netlist proved equal to the synthesized one
in 10 s and that to the patched RTL in 41 s. The function steps ran only the lock comparison
(``CHECK_FUNCTION=lock``), since both sign-off runs had run the bench, coverage and mutants.

What failed or went unchecked
-----------------------------

* Two sign-off runs of 7 threads each do not fit in 48 GB. ``make signoff`` of the candidate
  defaults to 6 threads a run, and 5 were given here; commit 1e90898, after the candidate, makes
  5 the default.
* The release run of the ECO is the ECO's sign-off run of ``make signoff`` with
  ``SIGNOFF_ARGS=--release``, not a third run after it: three whole runs do not fit in the
  memory (run r16), and another whole run of the ECO, five hours at five threads beside the
  base or about three at twelve alone (run r14), did not fit in the time left after it.
* The second ``make signoff`` used the build of the first in the same clean clone, which
  ``make`` found up to date; the first had rebuilt it from the empty folder.
* The machine's load stayed near 10 of 15 cores for most of the runs: each run's 5 threads wait
  on the gate-level runs, the DRC deck's 87 windows and the mutants.
* The project checks that CI runs (``.ci/run``, ``make check``) were run once more, alone, in a
  clean clone of commit d914904 (the README of this release) after ``make signoff`` had ended,
  from 21:55:55 UTC: 18 passed, 0 failed, exit 0, in 1,657 s, against the aim of 30 minutes.
  The layout took 983 s, the function checks 979 s beside it, the views 522 s and the ECO stage
  362 s beside the routed checks.
