==================================
008 Sign-off from a clean checkout
==================================

1 Purpose
=========

``make -j2 signoff NUM_CORES=4`` was run on a fresh clone of commit
``fcc13dc``, with an empty home folder and an empty build folder. It builds
every level from synthesis to GDS and hand-off views, runs the sign-off
command whole on the two partitions side by side and then on the top, and
then runs the project's own checks.

2 Results
=========

The run took 1 h 34 min and ended with exit status 0. Its verdicts:

::

  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN l2mc (not signed off): 27 passed; open: ir, record; not applicable: lock, frozen, antenna, rebuilt, faults

The partitions' ``record`` items matched the committed figures of run 007,
so both rebuild exactly. The top's figures equal those of its run with
``--record`` on top run 25 (setup +1.263 ps at SS, hold +0.608 ps at FF,
276.0 mW, 21,063 cells), which were committed after this run, so its
``record`` was still open here. The drop stays open on the command's
analysis ('tool:' rows in ``signoff/pending``).

The own checks all passed:

=====================  ========================================================
Check                  Result
=====================  ========================================================
``flat-timing``        setup +1.3 ps at SS, hold +0.6 ps at FF; B0 reserve
                       346.5 ps (merge stage) and 290.0 ps (status read path)
``top-drop``           0.40% (VDD) and 0.62% (VSS) from 297 feed points a rail
``scan-flush``         12 chains flushed
``reset-check``        13 control outputs known over 418 cycles
``vt-share``           SLVT 2.4% (lane), 6.1% (update), 16.2% (top)
``check-LEVEL``        floorplan, scan and spare targets: 0 failures each
``test-layout``        10 tests passed, bad inputs included
=====================  ========================================================

3 Notes
=======

The clone stood apart from the folder of locked limits, so the command's
``lock`` item had nothing to compare and printed N/A; CI compares the lock
from the project's own checkout (``make lock``). The first attempt of this run, on commit
``2943602``, stopped at once: under ``make -j2`` the stock flow's stages ran
side by side and wanted a file that no rule names
(``2_1_floorplan.sdc``). The stock flow now runs one stage at a time within
each level.
