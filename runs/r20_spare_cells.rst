Run 20: spare cells
===================

Release 1.2 places spare cells so that the next fix after tape-out can be a metal-only ECO.
``flow/spares.tcl`` runs in the placement stage, after the first global placement has stitched
the scan chains and after port buffering, so the spares are in no chain and no repair sees them
as loads. It finds free sites by query of the rows, clear of the macros and their halos, the
fences, the clock mux region and the taps, and places each group of 13 cells in two rows:
two NAND2, two NOR2, two inverters, a buffer, an AOI22, an OAI22, an AO22 that stands in for
the 2:1 mux that the kit lacks, two ``SDFHx1`` scan flops and the group's ``TIELOx1``. Every
input, the flops' clock, D, SI and SE included, is on the tie cell, every output is open, and
the cells are placed FIRM, so that detailed placement works around them. The gates and tie
nets are dont_touch. The flops are left free, because a dont_touch flop stops the tree builder.

The grid is 10 by 5 tiles of 27.6 by 27.3 um. A tile where the compression lanes, the packer,
the unpacker or the scheduler hold three quarters of the named cells gets four groups, and
groups are added until every point of the rows is within 20 um of one, so that every cell lies
within 25 um after the later moves of placement. From the placement log of the release layout
of 1.2 (run r22, RTL of commit 20645b1):

.. code-block:: text

   spares: grid of 10 x 5 tiles, 27.62 x 27.32 um, 17 of them split in four for the hot units
   spares: 90 groups, 70 on the grid and 20 added for reach, 153.5 um2, 1.02% of 15008.8 um2 of cells
   spares: every point of the rows within 19.4 um of a group

The floorplan check (``make check-floorplan``) counts the groups and their cells, checks that
every input is on its group's tie cell and every output open, measures the distance from every
standard cell to the nearest group, and the spare share of the cell area:

=================================== ================== ==================
Check                               Placed layout      Routed layout
=================================== ================== ==================
Groups of 13 cells                  90                 90
Farthest cell from a group          19.7 um            19.9 um
Spare cells, share of the cell area 153.5 um2, 1.02%   153.5 um2, 0.95%
Spare flops outside the chains      180                180
=================================== ================== ==================

The check failed as it should on a placed DEF with the 35 groups of the north-west quarter
deleted (farthest cell 89.4 um, share 0.57%). The scan flush (``make scan-flush``) leaves the
spare flops out by name and shifted all 24,064 chain flops of the release layout without a
mismatch. The equivalence proofs (``make equiv``) passed with the spares in the netlist, which
reports them as unpaired registers. The sign-off needs no entry for them.

What is not met or not run:

* The starting utilization with the spare cells is 61.3% in the outline of 1.1, against 62%
  to the nearest point (``make check-utilization``, listed in ``signoff/pending``). The clock
  gates took out about 410 um2 of hold muxes (14,487 to 14,078 um2 of cells after synthesis),
  and the spare cells add 153.5 um2.
* The kit has no 2:1 mux cell. An AO22 with one of the group's inverters on its select stands
  in.
* No ECO has used a spare cell yet. Linking a spare flop into a chain is left to the first
  metal-only ECO on 1.2.
