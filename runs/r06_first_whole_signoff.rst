Run 06: first whole sign-off run
================================

The layout of the RTL of commit 81c7016 and the flow of commit 6f47e91, built on 8 threads
before the routing change of run 05, was judged by ``signoff run signoff/rtb.toml -j 6``, every check in every
mode. It took 84 minutes, most of it in the timing audits of each mode at SS, and passed 23
checks. Six failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 40 s
         fail constant_output: 76 constant outputs not listed under [[allow]] ...
         fail unread_input: 15 unread inputs not listed under [[allow]] ...
   FAIL  crossings    2 of 4 items passed, 102 s
         fail unlisted/full: 7693 crossings with no [[crossing]] entry ...
   ERROR power        0 of 1 items passed, 1172 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
         ERROR 87.223 ns: scan_out not low outside scan
   ERROR ir           (the same)
   FAIL  gatesim      11 of 22 items passed, 2132 s
   ERROR record       0 of 1 items passed, 0 s

Causes and fixes
----------------

* Structure and crossings had no entries yet. The constant outputs are the fixed AXI fields
  (IDs, size, burst type, strobes, the nine low address bits and the four high length bits),
  and the unread inputs are APB write data bits 10 to 23 and strobe 2, which no register field
  uses. Each crossing was listed with its scheme. The FIFO pointers, the register handshake
  levels and the idle and interrupt levels are synchronizers, the FIFO header flags and the
  register request, response and configuration words are qualified by them, and the reset
  inputs reach their synchronizers. Two entries are taken on their reasons alone and are not
  verified by the check: the asynchronous assertion of each synchronized reset into the
  synchronous resets of its domain, and the clock mux's select gated by the other leg's
  enable. ``--only crossings`` then passed 15 of 15 and ``--only structure`` 7 of 7.
* The bench checked that ``scan_out`` stays low outside scan. That holds for the RTL, where
  the port is tied low, but in the netlist the port carries the last flop of its chain. Every
  run of the bench on the final netlist failed on it, so gatesim failed and the workload gave
  no activity for power and IR drop. The check was removed.
* ``record`` needs ``runs/signoff.csv``, which only a run with ``--record`` writes.

The equivalence proof of the routed netlist with the RTL (``make equiv``) stayed undecided at
the same time. Its cause was a read of ``queue_data`` in ``rtb_staging`` whose 2-bit pointer can
index a fourth entry of a three-entry queue. The reference gives that read an X, which can load
``head_data`` during reset, so the proof could not close. The queue head is now selected with a
default of entry 0 (commit a1bd2be), and ``make equiv`` then proved the routed netlist equal to
the synthesized one in 2 s and the synthesized netlist equal to the RTL in 16 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
   * - Setup WNS, SS (full, low, shift)
     - +26.1, +209.3, +376.6 ps
   * - Hold WNS, FF (full, low, shift)
     - +6.5, +6.5, +7.7 ps
   * - Lines and branches covered
     - 99.7%, 99.3%
   * - Mutants caught (all, control)
     - 93.3%, 85.0%
   * - Synthesized cells
     - 74,002
   * - Cell and macro area after routing
     - 16,050 um2 and 8,895 um2
   * - Die
     - 278.37 x 139.32 um, 38,783 um2
   * - DRC, LVS, router violations
     - pass (0 markers outside the 14 stock classes), pass, 0

DRC ran on 79 of the die's 392 windows, as the check draws them. Power and static IR drop were
not measured in this run.
