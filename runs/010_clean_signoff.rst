==================================
010 Sign-off from a clean checkout
==================================

1 Purpose
=========

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` was run on a fresh
clone of commit ``0bec236``, with an empty home folder and an empty build
folder. It builds every level from synthesis to GDS and hand-off views, runs
the sign-off command whole on the two partitions side by side and then on
the top, and then runs the project's own checks. With ``--record`` each run
writes its figures into the clone's ``runs/signoff.csv``, so its ``record``
items compare nothing.

2 Results
=========

The run took 1 h 50 min, beside the sign-off of top run 28 in the project's
own build folder, and ended with exit status 0. Its verdicts:

::

  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN l2mc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures that the three runs wrote equal those committed from run 009
line for line, so every level rebuilds exactly: setup +14.5, +27.3 and
+0.7 ps at SS, hold +6.5, +12.6 and +1.9 ps at FF. The top's drop stays
open on the command's analysis, 3.34% (VDD) and 3.79% (VSS) at the lanes'
centres, under the 'tool:' rows of ``signoff/pending``.

The own checks all passed:

=======================  ======================================================
Check                    Result
=======================  ======================================================
``flat-timing``          setup +0.7 ps at SS, hold +1.9 ps at FF; B0 reserve
                         319.4 ps (merge stage) and 267.8 ps (status read path)
``timing-match-l2mc``    flow +0.74 / +1.87 ps against sign-off's +0.74 /
                         +1.87 ps, within 0.01 ps at SS and FF
``top-drop``             0.40% (VDD) and 0.62% (VSS) from 297 feed points a rail
``scan-flush``           12 chains flushed
``reset-check``          13 control outputs known over 418 cycles
``vt-share``             SLVT 5.9% (lane), 7.1% (update), 14.5% (top)
``spare-cells``          2.00%, 1.99% and 2.09%; farthest cells 23.2, 23.4
                         and 24.5 um; every B0 site served
``check-LEVEL``          utilization 53.4% and 55.1% at placement, channels
                         5.4 to 5.9 um, 0 failures each
``test-layout``          17 tests passed, bad inputs included
=======================  ======================================================

3 Notes
=======

The clone stood apart from the folder of locked limits, so the ``lock``
items printed N/A; CI compares the lock from the project's own checkout.
The commits after ``0bec236`` change documents, the pictures' make rules and
the tool notes only, none of the inputs of a layout stage.
