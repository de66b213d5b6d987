Run 14: ECO 1 on the 1.0 layout
===============================

The RTL patch of run r13 feeds the scheduler's fill enable from the run state, where release
1.0 feeds it from the registered RUNNING flag. ``make eco`` makes that change on a copy of the
1.0 routed database with ``flow/eco.tcl``, and never runs synthesis or placement of the base
again. The base layout was rebuilt from the committed 1.0 scripts by ``make gds`` at THREADS=8,
and the ECO stage read its ``final.odb``.

The script finds the registers by their RTL names (``u_core_regs.running``,
``u_core_regs.run_state[0]``, ``u_core_regs.run_state[1]``) and sorts the loads of the
RUNNING flag by the registers that they reach, clock gates counted by the registers behind
them. Two gate inputs reach only scheduler registers, and are moved to a new gate of the two
run-state bits. The other loads, toward the ingress, keep the flag:

.. code-block:: text

   eco: follow rebuffer7636/A, reaches 146 scheduler and 576 other pins
   eco: cut _091940_/C, true flag, reaches 115 scheduler pins
   eco: cut _077387_/B, true flag, reaches 31 scheduler pins
   eco: keep rebuffer15220/A, reaches 1 pins outside the scheduler
   eco: keep remap31575/A, reaches 575 pins outside the scheduler
   eco: moved _091940_/C from net7636 to eco1_fill_enable
   eco: moved _077387_/B from net7636 to eco1_fill_enable
   eco: placed eco1_fill_enable_gate (NAND2x2_ASAP7_75t_R) at 160.596 91.260 um in place of FILLER_330_2934, 0.38 um from the aim
   eco: routed, changed paths setup 62.8 ps, hold 163.7 ps
   eco: 2 fill cells added, 1 removed: FILLER_330_2934 DECAPx10_ASAP7_75t_R

The flops give QN, so a NAND of the two QN outputs is the new enable (run state not IDLE).
Synthesis of the patched RTL made the same choice, an AND2 of the two QN outputs (the
enable's complement) that feeds the scheduler. The stage took about 2 minutes on 8 threads.

Netlist change
--------------

============================== ======================================================================
Change                         Cells and nets
============================== ======================================================================
Cells added                    ``eco1_fill_enable_gate`` (NAND2x2_ASAP7_75t_R), and two fill cells
                               ``ECO1_FILLER_330_2944`` (DECAPx4) and ``ECO1_FILLER_330_2954`` (FILLER)
                               in the rest of the gap
Cells removed                  one decap cell, ``FILLER_330_2934`` (DECAPx10), whose place the gate took
Cells resized                  none
Cells moved                    none
Nets changed                   ``_011167_`` and ``_011168_`` (the run-state QN nets, one load more),
                               ``net7636`` (two loads fewer), ``eco1_fill_enable`` (new)
Nets routed again              the four above, and four neighbours that the router moved
                               (``_021284_``, ``_060229_``, ``net15466``, ``net18816``)
============================== ======================================================================

``doc/eco_change.png`` (``make eco-picture``, scripts/eco_picture.py) draws the change from
the two routed DEFs.

Cause and fix of the first try
------------------------------

The first version put the gate at the centre of all its pins, 42 um from ``run_state[1]``
and 25 um from the scheduler's gates. The change then failed its own timing check after
routing, on the gating check of a scheduler clock gate in mode full at SS:

.. code-block:: text

   7   20.05  311.25  222.44  538.98 ^ u_core_regs.run_state[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   2   12.61  198.53  161.42  700.40 v eco1_fill_enable/Y (NAND2x1_ASAP7_75t_R)
   1    0.69   26.85  132.25  832.66 v _091940_/Y (OA211x2_ASAP7_75t_R)
                                -10.51   slack (VIOLATED)

The run-state flop is a SDFHx1 that already drives six loads, and the long wire to the gate
brought its output slew to 311 ps. The gate now stands beside the two flops, so that their
wires stay short, and is a NAND2x2, which drives the long wire to the scheduler. The changed
paths then have +62.8 ps of setup and +163.7 ps of hold in the router's timing, and no repair
round was needed. The stage's repair rounds (a faster implant of the same footprint, then a
buffer) were therefore not exercised on this change.

The router's own timing after the first version had read +114.5 ps on the same paths, from
the placement estimate: the extraction had not reached the timer. The stage now writes the
extracted parasitics as SPEF and reads them back before it judges the changed paths. The
base's ``flow/route.tcl`` has the same gap, so its ``route_wns.txt`` times estimated wires. It
is a layout script of the frozen release and stays as it is.

Sign-off of the ECO
-------------------

The ECO was judged by a whole run of its own configuration, which also wrote its figures into
``runs/signoff.csv``. The run started at 01:07 UTC on 2026-12-24 on the build of commit
4b02105, with the same sources, layout and scripts as commit ba46aee, which adds the record:

.. code-block:: sh

   signoff run signoff/rtb_eco.toml --record -j 12 --out build/signoff/rtb_eco   # 01:07 to 03:43 UTC

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 720 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  slack        66 of 66 items passed, 877 s
   PASS  drc          3 of 3 items passed, 5034 s
   PASS  mutants      2 of 2 items passed, 5829 s
   PASS  gatesim      24 of 24 items passed, 7226 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, placement and clock tree with no
change, and gave ``cells_added`` 1, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0
and ``nets_rerouted`` 8. It counts the logic cell only, not the fill cells. The goals of the
ECO's plan (at most 4 cells added, none moved, at most 10 nets rerouted) were set before the
first run and are met. ``equiv`` and ``rtl`` prove the routed netlist against the patched
RTL's synthesis and against the patched RTL.

The own checks ran on the ECO layout with the targets of the base, and all passed
(``scripts/check_all.sh`` with ``CHECK_ECO=full`` runs the same commands):

================================= =========================================================================
Check                             Result on the ECO layout
================================= =========================================================================
``make check-clocks``             core_clk insertion 337.3 ps at SS (mux chain 80.0, tree 257.3), skew
                                  39.5 ps; nfi_clk 321.6 ps and 11.6 ps; the same as 1.0
``make check-floorplan``          every floorplan, pin, keep-out, chain and layer target, on the routed DEF
``make check-slvt``               2.7% SLVT (2,723 of 99,658 cells, fill cells counted)
``scripts/check_route.py``        no negative slack in six scenes, 0 router violations, 0 overflow
``make scan-flush``               8 chains, 24,064 flops
``make xcheck``                   modes full and low, 0 errors, on the patched RTL
``make equiv``                    routed netlist against the patched synthesis (15 s), that against the
                                  patched RTL (52 s)
``make views views-check``        every 1.1 view written and read back; LEF and SDCs equal to those of 1.0
================================= =========================================================================

Before and after
----------------

Sign-off figures of release 1.0 (runs r10 and r12) against those of ECO 1 (this run):

============================== ================================ ================================
Figure                         1.0                              1.1 (ECO 1)
============================== ================================ ================================
Setup, SS, full / low / shift  +23.6 / +127.4 / +354.7 ps       +23.6 / +127.4 / +355.4 ps
Hold, FF, every mode           +7.2 ps                          +7.2 ps
Hold, SS, full / shift         +33.1 / +28.4 ps                 +33.1 / +28.4 ps
Static IR drop, VDD / VSS      1.69% / 1.49%                    1.69% / 1.49%
Power on the workload, TT      176.1 mW                         176.1 mW
Die                            280.53 x 140.94 um, 39,538 um2   the same
Cells (sign-off ``size``)      76,372                           76,412
Cells placed                   as 1.0                           one logic cell and two fill cells
                                                                more, one decap cell less
Throughput, spill / fill       2.903 / 2.903                    2.903 / 2.903
============================== ================================ ================================

The sign-off's cell count is that of ``files.synth``, which for the ECO is the synthesis of
the patched RTL (76,770 cells with buffers, against 76,390), not the routed netlist. The worst
setup path in mode full is the same compression-lane path as in 1.0, and the changed paths are
not among the worst of any mode.

What failed or went unchecked
-----------------------------

* The first ECO placement failed its own timing check (above).
* The first whole run judged a design description with twenty runs and failed its ``design``
  check (run r13). It was stopped, and the run above followed the fold of the runs.
* The release runs of 1.1 (``make signoff`` from a clean checkout of the release commit, then
  ``signoff run signoff/rtb_eco.toml --release``) were started at commit ba46aee and stopped
  before their end, because a whole run takes over two and a half hours here and the session
  ended first. No release verdict of 1.1 exists yet.
* The ECO stage's repair rounds were not exercised, and its routing moved four neighbouring
  nets, which the goal on ``nets_rerouted`` allows.
