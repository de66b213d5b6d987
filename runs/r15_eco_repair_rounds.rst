Run 15: the ECO stage's repair rounds
=====================================

ECO 1 meets timing on its changed paths without repair (run r14: setup +62.8 ps, hold
+163.7 ps in the router's timing on extracted wires), so the repair rounds of ``flow/eco.tcl``
had never run. The stage now takes the targets of the changed paths from
``ECO_SETUP_TARGET_PS`` and ``ECO_HOLD_TARGET_PS`` (0 unless set), and a target above the
slack that the change reaches makes the rounds run on the real layout.

The rounds, as the stage now runs them:

* A setup miss first takes a faster implant of the new gate's footprint (R, then L, then SL),
  then a BUFx4 repeater placed halfway between the gate and the centre of its loads.
* A hold miss takes a BUFx2 delay buffer placed beside the loads, in series after any buffer
  that an earlier round put there.
* Each buffer goes into a gap of the fill, with every base cell where it was, and is routed at
  once. Each round is timed on extracted wires. A round that does not improve the slack it
  repairs, or that brings the other slack under its target, is undone (the buffer is taken
  out, or the gate goes back to its implant), and the rounds end.
* After the rounds, the final check fails the stage with ``a changed path misses its target
  after routing`` if either slack is under its target.

The first version of the rounds put every buffer ahead of the gate's whole net and, for setup,
beside the loads. On the target of 150 ps it ended at +31.2 ps of setup, and on a hold target
of 200 ps it brought setup to -8.7 ps. It was rewritten into the version above before it was
committed; those two figures come from that version, whose logs were not kept.

Runs
----

Each try ran the stage on a copy of the base's routed database from a clean build of commit
43e7691 (the 1.0 layout, rebuilt at THREADS=8 for run r16), into a folder of its own, on
2026-12-24 between 06:27 and 06:41 UTC:

.. code-block:: sh

   ECO_SETUP_TARGET_PS=S ECO_HOLD_TARGET_PS=H THREADS=N BUILD_DIR=build/eco_try_NAME \
     BASE_DIR=build/rtb <router> -exit flow/eco.tcl

============ ======= ========= ======== ====== ====== ===========================================================
Try          Threads Setup aim Hold aim Exit   Time   Rounds and outcome
============ ======= ========= ======== ====== ====== ===========================================================
default8     8       0         0        0      113 s  no round; setup +62.8 ps, hold +163.7 ps
default4     4       0         0        0      193 s  no round; as default8
setup80      4       80 ps     0        0      177 s  1: NAND2x2 to the L implant, setup +91.3 ps, hold +156.3 ps; met
setup150     4       150 ps    0        1      256 s  1: L, +91.3 ps; 2: SL, +107.7 ps; 3: BUFx4 repeater, +89.8 ps,
                                                      undone; after its removal and reroute setup +126.2 ps,
                                                      hold +136.6 ps; target missed, stage failed
hold200      4       0         200 ps   1      311 s  1: BUFx2, hold +169.9 ps, setup +35.4 ps; 2: second BUFx2, hold
                                                      +181.1 ps, setup +9.2 ps; 3: third BUFx2, setup -15.6 ps,
                                                      undone; ended at hold +181.1 ps, setup +9.2 ps; target
                                                      missed, stage failed
============ ======= ========= ======== ====== ====== ===========================================================

What the runs show:

* The default stage with the reworked rounds writes a routed DEF byte for byte equal to that of
  run r14's stage (``cmp`` against the ECO DEF of the clean build of commit 43e7691, run r16),
  at 8 threads and at 4: the rework does not change the ECO layout of 1.1, and the stage is
  the same at the thread counts of ``make signoff`` (8) and of the project checks (4).
* Sizing works as the first setup repair: one implant step gained 28.5 ps, the second 16.4 ps,
  each costing 7.4 and 4.6 ps of hold.
* The repeater did not help this path. The setup path starts at ``u_core_regs.run_state[0]``, a
  SDFHx1 whose QN already drives eight loads with a 150 ps slew (162.3 ps from clock to QN at
  SS); the gate's output then has a 160 ps slew into the long wire to the scheduler. The
  repeater adds a stage without sharpening the flop's edge. Setup on this path is bounded by
  the flop's drive, and the next repair for it would be a stronger flop or a split of its
  loads, which changes base cells and which the stage does not do.
* The hold buffers work, +6.2 and +11.2 ps of hold for the first and second, each costing about
  27 ps of setup, and the rule that undoes a round which breaks the other slack stopped the
  third.
* Both failing tries end with exit 1 and the stage's error: a target that the rounds cannot
  reach fails the stage, and the check was seen to fail.
* The undo does not give back the first route: after the repeater was removed, the router laid
  the gate's output net again and setup read +126.2 ps, better than before the repeater
  (+107.7 ps). The stage times again after each undo and judges that final timing.

What failed or went unchecked
-----------------------------

* An undone buffer leaves its gap filled again with other fill cells (``FILLER_303_3528``, a
  DECAPx4, was replaced in try setup150). No logic cell stays, but the fill of that gap
  differs from the base's.
* The repaired layouts of these tries were not judged by the sign-off command; only the stage's
  own timing on extracted wires was read. Their folders were deleted after this record.
* The rounds were exercised on ECO 1's one changed path only. A change with several new
  gates repairs only the first gate's output net, which is all that ECO 1 has.
