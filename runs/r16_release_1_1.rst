Run 16: release runs of 1.1, not ended
======================================

The candidate for release 1.1 of ``rtb`` is commit 43e7691. It holds the frozen 1.0 RTL, bench and layout
scripts, the patches of ECO 1 in ``eco/`` (run r13), the ECO stage of run r14 and the ECO's
configuration ``signoff/rtb_eco.toml``.

The commit was cloned into an empty folder beside the lock folder, with ``build/`` linked to an
empty folder, and two runs judged it on 2026-12-24, from a shell with an empty environment apart
from ``PATH``:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_THREADS=4                                         # 06:03:46 to 13:27:18 UTC, exit 2
   signoff run signoff/rtb_eco.toml --release -j 6 --out build/signoff/release     # 08:01 to 08:13, killed
   signoff run signoff/rtb_eco.toml --release -j 5 --out build/signoff/release     # 09:38 to 09:50, killed

``make signoff`` builds the base layout and ECO 1, runs both sign-off configurations side by
side, then the project's own checks on both layouts (``scripts/check_all.sh`` with
``CHECK_ECO=full``). The release run judged the same build folder once the first of the two
sign-off runs of ``make signoff`` had ended.

Rebuild
-------

Synthesis, floorplan, placement, clock tree and routing of the base took 16.5 minutes on 8
threads (06:03:46 to 06:20:29 UTC, by the files' times) and its GDS merge 3 more. The ECO's
patched sources, their synthesis, the ECO stage and its GDS followed from 06:23:38 to 06:27:46,
and both sign-off runs started at 06:28. The ECO stage printed the same change as in run r14, line
for line:

.. code-block:: text

   eco: moved _091940_/C from net7636 to eco1_fill_enable
   eco: moved _077387_/B from net7636 to eco1_fill_enable
   eco: placed eco1_fill_enable_gate (NAND2x2_ASAP7_75t_R) at 160.596 91.260 um in place of FILLER_330_2934, 0.38 um from the aim
   eco: routed, changed paths setup 62.8 ps, hold 163.7 ps
   eco: 2 fill cells added, 1 removed: FILLER_330_2934 DECAPx10_ASAP7_75t_R
   eco: 4 nets routed again: _011167_, _011168_, eco1_fill_enable, net7636
   eco: final, changed paths setup 62.8 ps, hold 163.7 ps

The ECO's routed DEF of this build was compared with ``cmp`` against the DEF that the ECO stage
of the later commit d58973f (run r15) wrote from a copy of this build's base, at 8 and at 4
threads: all three are equal byte for byte.

The sign-off runs of ``make signoff``
------------------------------------

Both runs started at 06:28 UTC with 4 threads each. Every check that had ended by 10:26 UTC
passed, in both:

.. code-block:: text

   rtb:     lock, design, placement, size, structure, grid, crossings, lvs, equiv, rtl,
            electrical, parasitics, slack (66 of 66, 5,973 s), corners, coverage, macros,
            bench, power (12,868 s), ir (14,011 s)
   rtb_eco: lock, placement, size, structure, design, grid, frozen (6 of 6), lvs, equiv,
            crossings, macros, coverage, rtl, bench, parasitics, electrical, slack (66 of 66),
            corners

Their verdicts:

.. code-block:: text

   SIGNOFF PASS rtb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  gatesim      23 of 24 items passed, 20856 s
         fail final/test=foggy_fine: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL rtb (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The base's one failure is a time-out. The gate-level run ``foggy_fine`` on the routed netlist
was still delivering groups in order when it was cut at 20 minutes (its log ends at 959,423 ns
with group 7 starting at ``wp_out``), and it ran between 11:06 and 12:02 UTC with a load of 15
to 21 on 15 cores, two project-check runs of this session beside it. The same run passed in
runs r12 and r14. Its figures line equals that of run r12 digit for digit, and the ECO's figures
equal those of run r14 (setup +23.598 ps, hold +7.166 ps, 76,770 cells at synthesis, 176.09
mW). The project's own checks on both layouts that ``make signoff`` then ran passed: 26
passed, 0 failed.

The whole runs are far slower here than run r14, which took 2 h 36 min on 12 threads alone:
two runs of 4 threads each leave seven of the fifteen cores idle for most of their time, and the
DRC deck's 87 windows, the gate-level bench and the mutants wait for those four slots. A
third whole run does not fit in the memory beside them (below).

What failed or went unchecked
-----------------------------

* The release run was started twice beside the two sign-off runs of ``make signoff``, and both
  times the kernel's out-of-memory killer ended it (exit 137) after 12 minutes, while it cut
  the GDS into the DRC deck's windows with 10 to 11 GB of its own: three whole sign-off runs at
  once need more than the machine's 48 GB (the memory in use rose from 20 GB to 48 GB within
  those 12 minutes). The second start ran with its out-of-memory score raised so that the
  killer took it first, and the runs of ``make signoff`` were not touched either time. The
  release run needs the machine to itself or beside one other run.
* Release 1.1 is not declared: the base's sign-off in ``make signoff`` failed on the time-out
  above, and the release run has not run. Both are to be run again on a machine that runs
  nothing else, one after the other.
* A run of the project checks in a clean clone of commit d58973f ran beside the first two
  sign-off runs from 07:06 to 07:57 UTC and passed (18 passed, 0 failed, 3,041 s), with a load
  of 20 to 28 on 15 cores; its layout step alone took 1,940 s. Its time says nothing of the
  checks' own time. A second run, of commit 46786e9, from 12:38 to 13:03 UTC beside the ECO's sign-off run,
  passed in 1,503 s (18 passed, 0 failed): layout 937 s, with the function checks (907 s)
  beside it.
