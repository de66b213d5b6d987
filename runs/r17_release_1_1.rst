Run 17: release runs of 1.1 at d8311ca, not ended
=================================================

The candidate for release 1.1 of ``rtb`` is commit d8311ca. It is the candidate of run r16
(commit 43e7691) with the ECO stage's repair rounds of run r15, the faster project checks, and
sign-off time-outs at six times their default (``patience = 6`` in both configurations, in place
of 3), since the base's gate-level run ``foggy_fine`` had timed out under load in run r16.

The commit was cloned into an empty folder beside the lock folder, with ``build/`` linked to an
empty folder, and judged on 2026-12-24 from a shell with an empty environment apart from
``PATH``:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_THREADS=7                            # 15:11:37 UTC, stopped at 16:12
   make signoff THREADS=8 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release     # from 16:12:44 UTC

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
crossings, coverage). The ECO's run went on, and both were stopped by hand at 16:12.

The second run
--------------

The second ``make signoff`` ran in the same clone on the build of the first, which it found up
to date (it started with the sign-off runs), with 5 threads a run and the release bars on both
(``SIGNOFF_ARGS=--release``), so that its ECO run is the release run
``signoff run signoff/rtb_eco.toml --release`` and the base is judged by the release bars too.
The memory in use peaked at 39,037 MB at 16:25:12 UTC and stayed under 29 GB after 16:40.

By 19:47 UTC every check that had ended had passed in both runs:

.. code-block:: text

   rtb:     lock, placement, size, structure, design, grid, equiv, crossings, lvs, macros,
            parasitics, electrical, slack, corners, rtl, coverage, bench, routing, power
   rtb_eco: lock, placement, size, structure, grid, design, frozen, crossings, equiv, lvs, rtl,
            bench, parasitics, electrical, slack, corners, coverage, power, routing, ir

Still running then: ``gatesim``, ``mutants``, ``drc``, ``activity`` in both, and ``ir`` in the
base. The gate-level runs ``foggy_fine`` of the base's routed netlist started at 19:03 to 19:30
UTC and were still running at 19:50, with their first 4 KB of log written after 38 minutes (at
959,423 ns of the bench's time, where run r16's was cut), each on a core of its own. Under
``patience = 6`` they were not cut at 45 minutes; run r16's, under ``patience = 3`` and a load
of 15 to 21, wrote their logs for about an hour and were cut at the same point of the bench's
time.

What failed or went unchecked
-----------------------------

* Two sign-off runs of 7 threads each do not fit in 48 GB. ``make signoff`` of the candidate
  defaults to 6 threads a run, and 5 were given here; commit 1e90898, after the candidate, makes
  5 the default.
* The release run of the ECO is the ECO's sign-off run of ``make signoff`` with
  ``SIGNOFF_ARGS=--release``, not a third run after it: three whole runs do not fit in the
  memory (run r16), and a whole run of about three hours after ``make signoff`` does not fit in
  the time that was left.
