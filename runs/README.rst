Runs
====

Each run that decided something has a record in this folder. Slacks are the worst of the slow
corner for setup and of the fast corner for hold, in mode full unless noted, from the flow's own
timing at the stage reached. Area is the cell and macro area that the router reports, with the
utilization of the core. ``signoff.csv`` holds the main figures of the last whole sign-off run and
is written by ``signoff run signoff/rtb.toml --record``, which later runs compare against it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Global route overflow
     - Router violations
     - Area
   * - `r01 <r01_trial_synthesis.rst>`_
     - synthesis
     - -82 ps (estimate)
     - -4,020 ps
     - not timed
     - not run
     - not run
     - 21,953 um2 of cells
   * - `r02 <r02_first_placement.rst>`_
     - placement
     - +25.0 ps (ideal clocks)
     - 0
     - not meaningful
     - not run
     - not run
     - 64.8% utilization
   * - `r03 <r03_clock_tree.rst>`_
     - clock tree
     - +9.7 ps
     - 0
     - +7.0 ps (every mode)
     - not run
     - not run
     - 25,253 um2, 68%
   * - `r04 <r04_routing.rst>`_
     - detailed route, GDS
     - +17.2 ps (sign-off +33.6 ps on the previous layout)
     - 0
     - +8.0 ps (every mode)
     - 2 tracks, 5 after repair
     - 0
     - 25,424 um2, 69%
   * - `r05 <r05_route_overflow.rst>`_
     - detailed route, GDS, views
     - +11.1 ps
     - 0
     - +7.8 ps (every mode)
     - 0, 0 after repair
     - 0
     - 25,159 um2, 68%
   * - `r06 <r06_first_whole_signoff.rst>`_
     - whole sign-off
     - +26.1 ps (sign-off)
     - 0
     - +6.5 ps (sign-off, every mode)
     - 5, 16 after repair
     - 0
     - 24,945 um2, 67.9%
   * - `r07 <r07_whole_signoff.rst>`_
     - whole sign-off, frozen RTL
     - +30.4 ps (sign-off)
     - 0
     - +6.3 ps (sign-off, every mode)
     - 0, 0 after repair
     - 0
     - 25,097 um2, 68.2%
   * - `r08 <r08_power_grid.rst>`_
     - detailed route, GDS, sign-off power and IR drop
     - +17.5 ps
     - 0
     - +5.4 ps (every mode)
     - 0, 0 after repair
     - 0
     - 25,270 um2, 68%
   * - `r09 <r09_signoff_pass.rst>`_
     - whole sign-off, SIGNOFF PASS
     - +42.0 ps (sign-off)
     - 0
     - +5.0 ps (sign-off, every mode)
     - 0, 0 after repair
     - 0
     - 25,081 um2, 68.2%
   * - `r10 <r10_three_slots.rst>`_
     - whole sign-off, three wordline slots, SIGNOFF PASS
     - +23.6 ps (sign-off)
     - 0
     - +7.2 ps (sign-off, every mode)
     - 0, 0 after repair
     - 0
     - 25,815 um2, 68.4%
   * - `r11 <r11_worst_paths.rst>`_
     - worst paths of the run 10 layout
     - +23.6 ps full, +127.4 ps low, +354.7 ps shift (sign-off)
     - 0
     - +7.2 ps (sign-off, every mode)
     - as run 10
     - as run 10
     - as run 10
   * - `r12 <r12_release.rst>`_
     - release 1.0, whole sign-off and release run, SIGNOFF PASS
     - +23.6 ps (sign-off)
     - 0
     - +7.2 ps (sign-off, every mode)
     - 0, 0 after repair
     - 0
     - 25,815 um2, 68.4%
   * - `r13 <r13_fill_after_stop.rst>`_
     - 1.1 run control, RTL and bench patches, bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as run 10
   * - `r14 <r14_eco_layout.rst>`_
     - ECO 1 on the 1.0 routed database, whole sign-off with --record, SIGNOFF PASS
     - +23.6 ps (sign-off), +10.8 ps (router, extracted)
     - 0
     - +7.2 ps (sign-off, every mode)
     - 0 (incremental route)
     - 0
     - 25,815 um2 and one NAND2x2
   * - `r15 <r15_eco_repair_rounds.rst>`_
     - the ECO stage's repair rounds on ECO 1 with raised targets; the default stage unchanged
     - changed paths only: +62.8 ps, +91.3 ps after one sizing, +126.2 ps at best (router, extracted)
     - not read
     - changed paths only: +163.7 ps, +181.1 ps after two buffers (router, extracted)
     - 0 (incremental route)
     - not read
     - as r14; the tries added at most two buffers
   * - `r16 <r16_release_1_1.rst>`_
     - release runs of 1.1 at 43e7691: ECO SIGNOFF PASS, base SIGNOFF FAIL on a gate-level time-out, release run not run
     - +23.6 ps (sign-off)
     - 0
     - +7.2 ps (sign-off, every mode)
     - 0
     - 0
     - as r14
   * - `r17 <r17_release_1_1.rst>`_
     - release 1.1 at d8311ca: make signoff with the release bars on both sign-off runs, SIGNOFF PASS for the base and the ECO, own checks passed
     - +23.6 ps (ECO sign-off, as r14)
     - 0
     - +7.2 ps (sign-off, every mode)
     - 0
     - 0
     - as r14
   * - `r18 <r18_power_1_1.rst>`_
     - power analysis of 1.1: run r17's ECO sign-off power by class, unit and macro, and register and SRAM port activity on the workload (RTL of 6eac471)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as r17
   * - `r19 <r19_release_1_1_rebuilt.rst>`_
     - release 1.1 built again from commit d8311ca by make release-1.1; both routed DEFs byte for byte those of r17
     - as r17
     - as r17
     - as r17
     - as r17
     - as r17
     - as r17
   * - `r20 <r20_spare_cells.rst>`_
     - spare cells of 1.2: 90 groups of 13 cells, every cell within 19.9 um of a group after routing, 1.02% of the cell area after placement
     - see r22
     - see r22
     - see r22
     - see r22
     - see r22
     - 153.5 um2 of spare cells
   * - `r21 <r21_clock_gates_power.rst>`_
     - clock gates and power recovery on trial layouts: standard cells 57.4 mW with the SRAM gates, 45.7 mW with every gate, 45.7 mW without recovery
     - not read
     - not read
     - not read
     - not read
     - not read
     - trial layouts
   * - `r22 <r22_layout_1_2.rst>`_
     - the layout of 1.2: pins and outline of 1.1, uniform density; whole sign-off with --record, SIGNOFF PASS; own checks passed
     - +24.0 ps (sign-off)
     - 0
     - +6.0 ps (sign-off, every mode)
     - 4 and 3 tracks (open)
     - 0
     - 153.5 um2 of spare cells
   * - `r23 <r23_throughput.rst>`_
     - throughput of the 1.2 RTL on the testbench: 2.90 words a cycle each way in full, 3.69 in and 3.97 out together at the core period of low
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - `r24 <r24_reset_repairs.rst>`_
     - repairs at the resets: a flushed page header reported, retiring and pointer zeroing no longer raced against the reset views, register answers across a core reset, the views of another domain's reset; four directed benches fail on the 1.2 RTL and pass on the mended one
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - `r25 <r25_layout_1_3.rst>`_
     - the layout of 1.3: the reset repairs in the outline and with the pins of 1.1; whole sign-off with --record, SIGNOFF PASS; own checks passed
     - +31.4 ps (sign-off)
     - 0
     - +2.7 ps (sign-off, every mode)
     - 2 and 1 tracks (open)
     - 0
     - 151.8 um2 of spare cells, 67.7% after routing
   * - `r26 <r26_flushed_headers.rst>`_
     - the layout of 1.4: every page header that an nfi reset flushes is reported, from a ring of 66 index slots; the directed bench fails on the 1.3 RTL and passes on 1.4; whole sign-off with --record and with --release, SIGNOFF PASS; own checks and CI passed
     - +31.2 ps (sign-off)
     - 0
     - +4.4 ps (sign-off, every mode)
     - 7 and 4 tracks (open)
     - 0
     - 151.8 um2 of spare cells, 68.9% after routing
   * - `r27 <r27_route_overflow_1_4.rst>`_
     - the layout of 1.4 again, with the placer's routability aim at 80% of capacity: both global routes end without overflow; whole sign-off with --record and with --release, SIGNOFF PASS; own checks passed
     - +14.9 ps (sign-off)
     - 0
     - +3.9 ps (sign-off, every mode)
     - 0 and 0 tracks
     - 0
     - 151.8 um2 of spare cells, 68.5% after routing
   * - `r28 <r28_flushed_headers_same_run.rst>`_
     - the directed bench of flushed page headers adds cases in which nfi resets follow each other in one run of the core; it fails with ingress's step past the flushed headers written as a sum and passes on the RTL of 1.4; RTL and layout unchanged
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
