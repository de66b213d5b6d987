Run 13: held pages delivered after STOP
=======================================

Under release 1.0 a STOP with pages held left the block STOPPED, and the scheduler started no
fill until software wrote START again. Software stops the block to change its configuration
and before it resets the write path, and at both points it needs the held fine pages
delivered. From release 1.1 the block keeps filling and delivering every held page of a
complete, released group after STOP, and enters IDLE by itself once no page is held and both
paths are idle (the interface, section Run control).

The change is made as an ECO on release 1.0. The frozen RTL and bench stay as they are, and
``eco/`` holds two patches that ``make eco-sources`` applies to copies under
``build/rtb_eco/src/``:

========================================= ============================================================
Patch                                     Change
========================================= ============================================================
``eco/rtl_fill_after_stop.patch``         ``rtb_core_regs`` gives ``fill_enable``, true in every run
                                          state but IDLE, and the scheduler's choice and page requests
                                          take it in place of ``running``
``eco/tb_fill_after_stop.patch``          eight new runs, and the 1.1 outcome in ``mode_switch`` and
                                          ``reset_apb``
========================================= ============================================================

IDLE is entered only with no page held and both paths idle, and no page header is taken in
IDLE, so filling in every other state cannot start a fill from IDLE (the specification,
section Run control). The specification, the interface, the integration notes and the review
table (rows C1 to C8) were written before the RTL patch, and the reference model got a
run-control model with 15 tests of its own. Nine of those 15 fail when the model is switched
to the 1.0 rule.

New and changed bench runs
--------------------------

The bench of the design description keeps its twelve runs, the most that a bench may have in
the sign-off. The eight new runs are a second bench of the same top in
``signoff/rtb_eco.toml`` (``[[extra_bench]]``), and ``make eco-bench`` runs all twenty in the
simulator.

======================= ===================================================================================
Run                     What it checks
======================= ===================================================================================
``stop_drain``          STOP with three released groups held, one of them filling with ``wp_out`` held. The
                        drain keeps deadline order through a switch to low and back, configuration writes get
                        PSLVERR, an unreleased group keeps STOPPED with 16 pages, and its release ends in IDLE
                        with no START
``stop_fill``           STOP with a page part way out at ``wp_out`` and another part way in at ``wp_in``
``stop_release``        a release taken while the STOP is in progress and one taken while STOPPED
``stop_start``          START ignored while RUNNING shows, and RUNNING without reloading from STOPPED
``stop_reset_nfi``      two nfi resets during the drain, cut pages delivered again, IDLE at the end
``stop_reset_core``     a core reset during the drain loses every page, then a new START
``release_twice``       the same release before the group is complete, when ready, while filled and while its
                        last page waits for ``wp_out``
``release_after_reset`` a header and a release after STOP, flushed by an nfi reset, and every release sent
                        again
``mode_switch``         changed: the released group drains after STOP before STOPPED shows
``reset_apb``           changed: the new configuration follows the 1.1 procedure, STOP, drain, IDLE
======================= ===================================================================================

A STATUS watcher in the STOP runs checks one run state in each read, IDLE only with no page
held, pages freed a whole group at a time, and no return to RUNNING without a START.

The drain run on the 1.0 RTL
----------------------------

``stop_drain`` with the patched bench against the unpatched ``rtl/`` fails, because the block
stops filling at STOP:

.. code-block:: text

   43086.4 ns: STOP written with 64 pages held
   45526.4 ns: STATUS shows STOPPED with 64 pages held
   ERROR 73466.365 ns: group 9 not delivered within 30000 ns (3 of 16 pages)
   ERROR 73676.365 ns: group 9 shows GROUP_STATUS 0007ffff 300 core cycles after its last beat was read
   ERROR 150000.000 ns: watchdog: test stop_drain still running after 150000 ns
   150000.0 ns: 64 pages accepted, 3 delivered, ...
   BENCH FAIL

On the patched RTL it passes:

.. code-block:: text

   75086.4 ns: STATUS shows STOPPED with 16 pages held
   88406.4 ns: idle after the drain, with no START
   BENCH PASS

On the 1.0 RTL, ``stop_fill``, ``stop_release``, ``stop_start``, ``stop_reset_nfi``,
``release_after_reset``, ``mode_switch`` and ``reset_apb`` fail as well. ``stop_reset_core``
and ``release_twice`` pass there, because 1.0 behaves the same in those cases. Three hand-made
faults in scratch copies of the RTL were each caught: a release flag not cleared when its
group is freed (``release_twice``, ``release_after_reset``), START acting while a STOP is in
progress (``stop_start``, ``mode_switch``), and no fill while STOPPED (``stop_drain``,
``stop_release``).

Results
-------

=============================================================== =========================================================
Command                                                         Result
=============================================================== =========================================================
``make eco-bench``                                              all 20 runs pass (seed 1); the eight new runs also with
                                                                seeds 2 to 4
``signoff run signoff/rtb_eco.toml --only coverage,mutants``    coverage 99.88% of lines and 99.74% of branches, mutants
                                                                96.7% of all (29 of 30) and 85.0% of control (17 of 20)
=============================================================== =========================================================

The surviving mutants are the four of release 1.0 (11, 95, 96 and 104), and no drawn mutant
falls in the new fill enable. The eight new runs take 1.2 to 2.5 s each in the sign-off's
build, and all twenty take 90 s, over the 40 s that the sign-off asks for all runs together.

What failed or went unchecked
-----------------------------

* The first design description listed all twenty runs, and the sign-off's ``design`` check
  failed with ``bench/runs: 20 runs (at most 12)``. The eight runs moved to the second bench.
  At a release the sign-off counts only the first bench for coverage and mutants.
* The checks of ``stop_reset_core`` have not been seen failing on a bad input.
* A release that arrives after its group was freed counts as the release of the next wordline
  in that slot (review row C8). This is the 1.0 behaviour, unchanged by the patch, and the
  integration notes tell the sequencer to resend releases only for groups still held. No run
  sends a release to a freed group, a page header after STOP that START then lets in is
  covered by ``stop_fill`` only, and a configuration write during the drain by ``stop_drain``.
* The simulator hook returned exit 0 on the failing run above. The runs are judged by their
  last line, BENCH PASS, so no result was affected.
