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
