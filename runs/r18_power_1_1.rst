Run 18: power of release 1.1
============================

Release 1.2 is to lower the power of ``rtb``, and its target is on the standard cells: at most
50.9 mW on the workload at TT, 10% below the 56.5 mW of 1.1. This run splits the sign-off power
of 1.1 by class, unit and macro, and measures on the workload how often each register bank and
each SRAM port is loaded. Every RTL change of 1.2 for power is to name a table of this record,
or of a later power report made the same way, as its reason.

The power figures are read, not computed again. They come from the release run of 1.1 (run r17,
commit d8311ca, the ECO 1 layout), whose sign-off folder is ``signoff/rtb_eco`` in the build
folder of that clone (``/var/cache/rel12-build/signoff/rtb_eco``). Its ``report.json`` gives
176.1 mW on the workload window from 360,676 to 380,697 ns at TT in mode full, of which 119.6 mW
in the 18 SRAMs. The activity was measured by a new RTL run of bench run ``+test=workload`` on
commit 6eac471, on 2026-12-24 between 23:48 and 23:52 UTC.

Commands
--------

.. code-block:: sh

   python3 scripts/register_activity.py /var/cache/rel12-build/signoff/rtb_eco \
     --work build/activity --threads 2 --optimize=-O0 --top 25 --json build/activity/activity.json
   python3 scripts/power_report.py /var/cache/rel12-build/signoff/rtb_eco \
     --macro-activity build/activity/activity.json

``power_report.py`` reads ``report.json``, ``power/instances.tsv``, the GROUP lines of
``power/clocks.log`` and ``power/power.log``, the macro views ``power/macro*.lib``, the clock pin
activity in ``activity/activity.tcl`` and the per-macro power that ``signoff/rtb.limits.toml``
adds (``[power] macro_mw``). It reconciles its sums with the six power figures of
``report.json`` and ends with a line for scripts::

   clock_power_mw           report.json    13.403  here    13.403  agrees
   sequential_power_mw      report.json    21.227  here    21.227  agrees
   combinational_power_mw   report.json    21.897  here    21.897  agrees
   macro_power_mw           report.json   119.560  here   119.560  agrees
   leakage_power_mw         report.json     2.419  here     2.419  agrees
   power_mw                 report.json   176.087  here   176.087  agrees
   power: standard cells 56.53 mW

``register_activity.py`` takes the registers of the sign-off netlist (GROUP sequential lines and
``frozen/final.v``) and groups them into banks, one for each ``always_ff`` target of the RTL,
with the generate copies of a target in one bank. It traces each flop's clock pin back through
buffers and clock gates to its root, binds a probe module into a two-state build of the bench,
and counts for every bank, on every edge of its root clock in the window, whether its value
changed. Each row of an array and each generate copy is counted on its own, because they load
separately. The bench printed the sign-off window (``FIGURE window_start_ns 360676.0``,
``FIGURE window_end_ns 380697.2``) and 2.903 words a cycle each way, as in run r17, and ended
with ``BENCH PASS``.

Standard cells by class
-----------------------

Leakage is included in each class. The combinational count holds 104,670 fill, tap and end
cells that draw nothing.

=============== ======= =========== ============ ========== ======== =====
Class           Cells   Internal mW Switching mW Leakage mW Total mW Share
=============== ======= =========== ============ ========== ======== =====
Clock network     2,055       5.585        7.746      0.072   13.403 23.7%
Sequential       24,074      18.858        2.362      0.007   21.227 37.6%
Combinational   178,199       6.552       15.325      0.020   21.897 38.7%
Standard cells  204,328      30.994       25.434      0.099   56.527  100%
=============== ======= =========== ============ ========== ======== =====

Standard cells by unit
----------------------

A unit is the top-level instance that a cell's name begins with. Cells whose names carry no
unit are given rows by what they are. Synthesis flattened the logic, so its 48,011 logic cells
are named ``_N_`` and only registers, the dictionary lanes' clock gates and a few cells keep
their unit. Their 9.57 mW, and the 10.69 mW of buffers added in the layout, are not split by
unit here.

================================= ======= =========== ======== ============= ================ ======== =====
Unit or kind of cell              Cells   Clock gates Clock mW Sequential mW Combinational mW Total mW Share
================================= ======= =========== ======== ============= ================ ======== =====
clock tree buffers                  1,386           0   10.687         0.000            0.000   10.687 18.9%
logic named by synthesis           48,011           0    0.000         0.000            9.570    9.570 16.9%
timing repair buffers (rebuffer)    8,942           0    0.000         0.000            7.892    7.892 14.0%
u_spill_path                        8,784          64    0.073         7.378            0.000    7.451 13.2%
u_fill_path                         7,345          64    0.074         5.149            0.000    5.223  9.2%
u_staging                           2,683           0    0.000         2.861            0.000    2.861  5.1%
clock gates inferred by synthesis     519         519    2.517         0.000            0.000    2.517  4.5%
u_passthrough                       1,088           0    0.000         2.117            0.000    2.117  3.7%
u_scheduler                         2,265           0    0.000         1.654            0.000    1.654  2.9%
port buffers                        2,291           0    0.007         0.000            1.636    1.643  2.9%
hold buffers                       10,361           0    0.000         0.000            1.600    1.600  2.8%
u_axi_master                        1,312           0    0.000         1.183            0.000    1.183  2.1%
cells remapped in the layout        3,057           0    0.000         0.000            0.738    0.738  1.3%
slew repair buffers                   312           0    0.000         0.000            0.459    0.459  0.8%
u_core_regs                           277           0    0.000         0.365            0.000    0.365  0.6%
u_output_fifo                         460           0    0.000         0.277            0.000    0.277  0.5%
u_input_fifo                          395           0    0.000         0.170            0.000    0.170  0.3%
12 smaller rows                       170           2    0.045         0.074            0.001    0.120  0.2%
fill, tap and end cells           104,670           0    0.000         0.000            0.000    0.000    0%
================================= ======= =========== ======== ============= ================ ======== =====

The smaller rows are ``u_apb_regs`` (0.060 mW), ``u_clock_mux`` (0.031 mW), the clock root delay
buffers (0.017 mW), the reset and crossing synchronizers, the two clock selects and the ECO gate.

Register banks that hold
------------------------

Of the 24,074 flops, 16,092 already sit behind a clock gate in the 1.1 netlist: the dictionary
entries of the compression and decompression lanes behind their own ``rtb_clock_gate``, and the
rest behind the 519 gates that synthesis inferred (``set_clock_gating``, eight bits or more). The
449 banks hold their value in 76.4% of flop-cycles. Of the 18,395 flops' worth of holding,
12,129 are in banks that are fully gated, where the gate stops the clock while the enable is
low, and 4,613 are in the 6,958 flops of banks with no gate.

The table lists the 25 banks with the most flops times the share of cycles held. The changed
share is a lower bound of the load share, since a load of the same value is not seen. The
enabled share is given where the bank's load condition is a plain signal (103 of the 449
banks), as the share of cycles with that signal high. Every bank in the list is in the core_clk
domain except ``u_input_fifo.side_bits`` (nfi_clk). The gate column is from the 1.1 netlist.

================================================== ===== ======= ======= ========== ============
Bank                                               Flops Changed Enabled Held flops Clock gate
================================================== ===== ======= ======= ========== ============
u_fill_path.g_lane[*].decomp_lane.g_entry[*].value  4096   2.28%       -       4003 gated
u_spill_path.g_lane[*].u_lane.g_entry[*].value      4096   2.28%       -       4002 gated
u_staging.queue_data                                1536  15.74%       -       1294 768 of 1536
u_fill_path.unpacker.slot_data                      1024   7.48%  29.89%        947 no
u_spill_path.u_packer.fifo_data                     1024   7.53%       -        947 gated
u_scheduler.deadline                                 768   0.01%       -        768 gated
u_scheduler.present                                  768   0.15%       -        767 no
u_fill_path.egress.assembly                          768  21.74%       -        601 gated
u_staging.access_data                                512  30.00%       -        358 no
u_staging.head_data                                  512  30.01%       -        358 256 of 512
u_spill_path.u_ingress.buffer                        512  32.56%       -        345 gated
u_spill_path.u_ingress.spare_data                    256   0.30%       -        255 no
u_axi_master.r_data                                  256  29.91%       -        179 no
u_axi_master.w_data                                  256  30.12%  30.11%        179 no
u_output_fifo.side_bits                              128   0.00%  72.72%        128 no
u_axi_master.read_record_deadline                    128   0.01%   0.57%        128 gated
u_fill_path.g_lane[*].decomp_lane.word               256  64.94%  72.78%         90 gated
u_axi_master.write_record_page                        80   0.07%   0.56%         80 gated
u_axi_master.read_record_page                         80   0.08%   0.57%         80 gated
u_fill_path.unpacker.extract_window                  264  72.57%  72.78%         72 gated
u_spill_path.u_packer.open_beat                      256  72.00%       -         72 no
u_fill_path.unpacker.group_payloads                  256  72.57%  72.78%         70 gated
u_fill_path.egress.out_data                          256  72.70%       -         70 no
u_spill_path.u_ingress.head_data                     256  72.72%       -         70 no
u_axi_master.read_record_beats                        64   0.07%   0.57%         64 gated
================================================== ===== ======= ======= ========== ============

The largest banks without a gate are ``slot_data`` (load condition ``beat_load``, high in 29.9%
of cycles), ``present``, ``access_data``, ``spare_data``, ``r_data``, ``w_data`` (``w_take``) and
``u_output_fifo.side_bits`` (``write_accept``, 72.7%, while the bits themselves did not change).

SRAM clock power
----------------

Every clock pin of the macro views charges 1.345 pJ on each edge, enabled or not, so the clock
pins draw 70.48 of the 73.56 mW that the views give the macros. The sign-off adds another
46.0 mW on top (3.0 mW for each fakeram_256x64, 2.0 mW for each fakeregfile_64x64) whatever the
activity. The enabled share is the share of the port's clock edges in the window with its
enable high, and the enable-low power is the clock-pin power times the rest.

============================= ===== =============== ============= ======= =============
Macros                        Count Port, clock     Clock pins mW Enabled Enable low mW
============================= ===== =============== ============= ======= =============
u_staging quad and bank SRAMs     8 clk, core_clk           23.67   60.0%          9.47
u_scheduler descriptors           2 clk, core_clk            5.92   0.42%          5.89
u_input_fifo banks                4 write, nfi_clk           8.61    100%          0.00
u_input_fifo banks                4 read, core_clk          11.84  72.72%          3.23
u_output_fifo banks               4 write, core_clk         11.84  72.72%          3.23
u_output_fifo banks               4 read, nfi_clk            8.61    100%          0.00
All                              18                         70.48                 21.82
============================= ===== =============== ============= ======= =============

A gate on each macro clock, as commit 6eac471 puts in the SRAM wrappers, would save about
21.8 mW of macro power on this workload, not the 71 mW that the views charge in all, because
the FIFO ports are enabled in 72.7 to 100% of their cycles and the staging SRAMs in 60%. The
descriptor SRAMs, idle in 99.6% of cycles, gain almost all of theirs. The 26 gates add about
0.03 mW of clock power to the standard cells (1.21 uW for an ICGx2 on average in 1.1). None of
this counts toward the 50.9 mW target, which is on the standard cells alone.

Bad inputs
----------

Both scripts were seen to fail. ``power_report.py`` on a copy of the folder exited 1 with
``power/instances.tsv:1000: unparsed line`` when one total was replaced by ``abc``, with
``combinational_power_mw ... DIFFERS`` and ``power_mw ... DIFFERS`` when one logic cell was
raised by 0.1 mW, and with ``missing file .../power/power.log`` when that log was removed.
``register_activity.py`` exited 1 when one GROUP line named a register that the netlist does
not hold (``u_staging.turn_bits[1][1]``), and when ``--reuse`` found no bench log.

What failed or went unchecked
-----------------------------

* The power was not computed again. The 6eac471 layout has no sign-off power yet, so the SRAM
  saving above is an estimate, which assumes that a macro charges nothing on a clock edge that
  its gate removes.
* The activity is of the RTL of 6eac471, while the netlist, its names and its clock gates are
  those of 1.1 (d8311ca). The SRAM gates of 6eac471 add no register, and the bench printed the
  same window and throughput.
* A change is a lower bound of a load. Values are sampled on the root clock's rising edge, so
  glitches are not seen. Enabled shares exist only for the 103 banks with a plain load
  condition.
* The unit split goes by name. The 48,011 cells that synthesis named and the layout's buffers
  were not assigned to units by their connections.
* Only the workload at TT in mode full was looked at, not modes low or shift.
* The bench of the figures above was built by Verilator 5.046 itself, with the sign-off's
  options and the C++ at ``-O0``. A first build at ``-O1`` had not finished compiling after 19
  minutes and was stopped. The script now builds through the simulator's two-state hook
  (``tools/verilate.sh``). A run through the hook on the same inputs gave the same banks and
  macro ports, with shares within 0.2 points of those above (``u_staging.queue_data`` changed
  in 15.89% of cycles in place of 15.74%), because the two builds start from different random
  values.
