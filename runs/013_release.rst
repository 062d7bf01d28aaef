========================================
013 Release 1.0, from a clean checkout
========================================

1 Purpose
=========

The run of release 1.0. ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record``
and then ``make handoff`` were run on a fresh clone of commit ``50c9a8f``,
with an empty build folder. The commit differs from run 012's by the B0
flat-timing rule only (``runs/012_b0_signoff.rst``). ``make signoff`` rebuilt
A0 at every level to GDS, made B0's lane and top by the ECO scripts on A0's
routed databases, wrote both revisions' views, ran the sign-off command on
the five configurations and then every own check of both revisions, and
ended with exit status 0 after 71 minutes. ``make handoff`` found the layouts
up to date and built both hand-off folders in 3 seconds more.

2 Verdicts
==========

::

  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN l2mc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc-b0 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The figures that the runs wrote into ``runs/signoff.csv`` equal run 012's
line for line, and A0's equal runs 010 and 011's. Both tops are open only on
the drop's 'tool:' rows of ``signoff/pending`` (3.34% VDD at u_lane0's centre
and 3.79% VSS at u_lane3's, by the command's analysis with each partition
drawn at one M1 node); the stand-in below passes on both.

Excerpts of the B0 runs' reports:

::

  l2mc_lane-b0  frozen    pass: placement, base_layers, pins, outline, clock_tree
  l2mc_lane-b0  goals     pass: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
  l2mc_lane-b0  coverage  lines 100 % (at least 90), 225 of 225; branches 100 %, 37 of 37
  l2mc_lane-b0  mutants   100 % (at least 85), 30 of 30 caught
  l2mc_lane-b0  slack     setup +13.5 ps at SS, hold +6.5 ps at FF
  l2mc-b0       frozen    pass: placement, base_layers, pins, outline, clock_tree
  l2mc-b0       goals     pass: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
  l2mc-b0       coverage  lines 100 % (at least 90), 822 of 822; branches 100 %, 303 of 303
  l2mc-b0       mutants   96.667 % (at least 85), 29 of 30 caught
  l2mc-b0       slack     setup +0.7 ps at SS, hold +1.9 ps at FF
  l2mc-b0       ir        drop/VDD 3.338 %, drop/VSS 3.7914 % (pending, 'tool:')

The surviving top mutant, on both revisions, inverts bit 6 of the row
address with which the update partition clears its alias-count table after
reset (``l2mc_update.sv``, line 213). The clear then writes zero to the
same 256 rows in another order, and no access reaches the table before the
clear ends, so by reasoning no run can tell it apart. The command's prover
did not settle it, and no proof of the project's stands in for one.

3 Own checks
============

===================================  ======================================================================
Check                                Result
===================================  ======================================================================
``flat-timing``                      PASS: setup +0.7 ps at SS, hold +1.9 ps at FF; reserve merge
                                     319.4 ps, status 267.8 ps (at least 200)
``flat-timing-b0``                   PASS: setup +0.7 ps, hold +1.9 ps; changed paths merge 157.7 ps,
                                     status 267.4 ps
``timing-match-l2mc``                PASS: flow and sign-off equal within 0.01 ps at SS and FF
``top-drop``, ``top-drop-b0``        PASS: 0.40% VDD, 0.62% VSS (limit 1.0%), 297 feed points
``scan-flush``, ``-b0``              PASS: 12 chains
``reset-check``, ``-b0``             PASS: 13 control outputs known over 418 cycles
``vt-share``, ``-b0``                PASS: SLVT 5.9%, 7.1%, 14.5%
``spare-cells``, ``-b0``             PASS: 2.00%, 1.99%, 2.09%; every B0 site within 21.9 um of a cluster
``check-LEVEL``                      PASS: channels 5.4 to 5.9 um
``equivalence-b0-l2mc_lane``         EQUIVALENT (equivalence checker, exit 0), B0 lane netlist against patched RTL
``equivalence-b0-l2mc``              EQUIVALENT (equivalence checker, exit 0), B0 top netlist against patched RTL
``eco-report-l2mc_lane``             merge stage +146.4 ps at SS, +143.2 ps at FF
``eco-report-l2mc``                  flag set +33.6 ps at SS, +57.1 ps at FF; status read +132.0 ps,
                                     +68.1 ps
``layer-compare``                    PASS: 0 of 17 (lane) and 0 of 18 (top) layers below M1 differ
``placement-checks``, ``-b0``        PASS at every level of both revisions: spares and macros fixed and
                                     don't-touch, densest channel bin 0.912, 0 floating inputs, every
                                     flop on a chain
``test-layout``                      19 passed (the own layout checks on bad inputs)
``test-layout-checks``               15 passed (layer comparison and placement checks on bad inputs)
===================================  ======================================================================

The spare cells used and their distances to the change sites are those of
run 011 (``runs/011_b0_eco.rst``, section 3): the scripts found the same 2
spares in the lane and 26 in the top.

4 Hand-off
==========

::

  handoff: a0 l2mc_lane: PASS (l2mc_lane)
  handoff: a0 l2mc_update: PASS (l2mc_update)
  handoff: a0 l2mc: OPEN (l2mc)
  handoff: b0 l2mc_lane: PASS (l2mc_lane-b0)
  handoff: b0 l2mc_update: PASS (l2mc_update)
  handoff: b0 l2mc: OPEN (l2mc-b0)

Each level's folder holds its GDS, DEF, LEF, netlist, sign-off SPEF, the
Liberty views at SS, TT and FF, the SDC of the functional and shift modes,
and its sign-off report, timing reports and drop logs; each revision's
``summary.txt`` lists the files with their SHA-256 and the verdicts above.

5 Not run
=========

Gate-level simulation of B0 outside the sign-off command's own gatesim
check, and a flow-against-sign-off timing match for B0 (B0 has no flow run
of its own), were not run. The command's drop analysis of the tops stays
open as a 'tool:' item.
