====================================================
021 Release 1.2, one make signoff from a clean clone
====================================================

1 Purpose
=========

The closing run of release 1.2. ``make -j2 signoff SIGNOFF_ARGS=--record``
and then ``make handoff`` were run on a fresh clone of commit ``5590eb6``
with an empty build folder, on 15 cores. Against run 019 the commit adds
the fixed flow grade (the 1.2 GHz checks no longer build layouts again),
the B0 top ECO's reading of its status gates through buffers, and the
spare neighbour of run 020, which is off. The layouts were built anew in
the clone's empty build folder and came out as run 019's: every figure that
sign-off recorded into ``runs/signoff.csv`` is the same as run 019's (the
file was unchanged by ``--record``), and ``make pictures`` drew the three
pictures of ``doc/images`` byte for byte as committed.

Times, from the files' dates: the layouts, A0 at every level and B0 by
the ECO scripts, 5 minutes (the top's detailed route took 71 s); the six
partition runs, three at a time, 25 minutes (peak memory 28.0 GB); the four
top runs, two at a time, 47 and 42 minutes; the own checks of both
revisions 61 minutes; ``make handoff`` 1 minute; 3 hours and 1 minute in all.
``make signoff`` exited with
status 2, because ``spare-cells`` and ``spare-cells-b0`` failed (section
4); ``make handoff`` exited with 0.

2 Verdicts
==========

::

  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_update_1300: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane_1300: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane_1300-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN l2mc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc-b0 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc_1300 (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc_1300-b0 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The tops are open only on the drop's 'tool:' rows of ``signoff/pending``,
tried again in this run: the command (version 1.6d) still draws each
partition at one M1 node at its centre, and its voltage file lists
``u_lane3,VSS,M1,145.2600,65.3670`` where the top has no M1::

  l2mc          fail drop/VDD: 2.5113 % (at most 1), 17.6 mV at u_lane0 (145.26, 493.377)
  l2mc          fail drop/VSS: 2.854 % (at most 1), 20 mV at u_lane3 (145.26, 65.367)
  l2mc-b0       fail drop/VDD: 2.5107 % (at most 1), 17.6 mV at u_lane0 (145.26, 493.377)
  l2mc-b0       fail drop/VSS: 2.8533 % (at most 1), 20 mV at u_lane3 (145.26, 65.367)
  l2mc_1300     fail drop/VDD: 2.716 % (at most 1), 19 mV at u_lane0 (145.26, 493.377)
  l2mc_1300     fail drop/VSS: 3.0867 % (at most 1), 21.6 mV at u_lane3 (145.26, 65.367)
  l2mc_1300-b0  fail drop/VDD: 2.7154 % (at most 1), 19 mV at u_lane0 (145.26, 493.377)
  l2mc_1300-b0  fail drop/VSS: 3.086 % (at most 1), 21.6 mV at u_lane3 (145.26, 65.367)

The stand-in, ``make top-drop`` and its ``-1200`` and ``-b0`` forms, passed
on both revisions: 0.77% (VDD) and 0.82% (VSS) at 1.3 GHz, 0.71% and 0.76%
at 1.2 GHz (limit 1.0%), from the 297 feed points.

3 Figures
=========

Slack in ps, setup at SS / hold at FF; power at typical on the workload
(estimates, on the SRAMs' abstract views and stated powers):

=======================  ============  ===============  ================  =========
Configuration            Verdict       Setup SS / hold  Power (workload)  Goal
=======================  ============  ===============  ================  =========
``l2mc_lane``            PASS          +15.4 / +8.2     46.0 mW           50.0 mW
``l2mc_update``          PASS          +18.3 / +12.8    8.4 mW            18.0 mW
``l2mc``                 OPEN (tool)   +26.5 / +3.9     199.2 mW          225.0 mW
``l2mc_lane-b0``         PASS          +15.4 / +8.2     46.0 mW           50.0 mW
``l2mc-b0``              OPEN (tool)   +26.5 / +3.9     199.1 mW          225.0 mW
``l2mc_lane_1300``       PASS          +15.4 / +8.2     49.8 mW           54.2 mW
``l2mc_update_1300``     PASS          +18.3 / +12.8    9.0 mW            19.5 mW
``l2mc_1300``            OPEN (tool)   +4.5 / +3.9      215.4 mW          243.8 mW
``l2mc_lane_1300-b0``    PASS          +15.4 / +8.2     49.8 mW           54.2 mW
``l2mc_1300-b0``         OPEN (tool)   +4.5 / +3.9      215.4 mW          243.8 mW
=======================  ============  ===============  ================  =========

The partitions' drop by sign-off: lane 0.48% and 0.52%, update partition
0.39% and 0.42% (1.2 and 1.3 GHz). Placed cells 18,356 / 8,440 / 21,329
(lane / update / top), cell area 3,323 / 1,247 / 2,723 um2, 0 router and 0
DRC violations at every level. Every figure equals run 019's.

4 Own checks
============

=================================  ===============================================================
Check                              Result
=================================  ===============================================================
``port-latency-LEVEL``             PASS at both partitions
``flat-timing``                    PASS at 769 ps: +4.5 / +3.9 ps; B0 reserve merge 254.7 ps,
                                   status 233.0 ps (at least 200)
``flat-timing-1200``               PASS at 833 ps: +26.5 / +3.9 ps; reserve 318.7 / 297.0 ps (at
                                   least 264)
``timing-match-l2mc``, ``-1200``   PASS: flow and sign-off equal within 0.01 ps at SS and FF
``top-drop``, ``-1200``            PASS: 0.77% / 0.82% at 1.3 GHz, 0.71% / 0.76% at 1.2 GHz
``scan-flush``, ``reset-check``    PASS: 12 chains; 13 control outputs known over 418 cycles
``vt-share``                       PASS: SLVT 8.5%, 7.9%, 12.3%
``spare-cells``                    FAIL: B0 change 2 needs a second cluster 33.5 um from the
                                   status registers (limit 25 um); shares 2.01 / 1.95 / 2.05%,
                                   farthest cell 22.4 / 23.1 / 24.4 um
``check-LEVEL``                    PASS: utilization 53.4% and 55.1%, channels 5.4 to 5.9 um
``placement-checks``               PASS at every A0 level
``test-layout``                    PASS: 19 tests
``equivalence-b0-LEVEL``           PASS (lane and top): equivalent
``eco-report-l2mc_lane``, -1200    +69.3 / +141.2 ps at 1.3 GHz, +133.3 / +141.2 ps at 1.2 GHz
``eco-report-l2mc``, -1200         +60.9 / +73.1 ps at 1.3 GHz, +124.9 / +73.1 ps at 1.2 GHz
``flat-timing-b0``                 PASS at 769 ps: +4.5 / +3.9 ps; changed paths merge 82.6 ps,
                                   status 233.4 ps
``flat-timing-b0-1200``            PASS at 833 ps: +26.5 / +3.9 ps; changed paths merge
                                   146.6 ps, status 297.4 ps
``top-drop-b0``, ``-1200``         PASS: 0.77% / 0.82% at 1.3 GHz, 0.71% / 0.76% at 1.2 GHz
``scan-flush-b0``,                 PASS: 12 chains; 13 control outputs known
``reset-check-b0``
``vt-share-b0``                    PASS: SLVT 8.5%, 7.9%, 12.3%
``spare-cells-b0``                 FAIL: the same B0 change 2 site reach (33.5 um)
``placement-checks-b0``            PASS: 0 placed cells changed or gained, every spare fixed and
                                   don't-touch, at the lane and the top
``layer-compare``                  PASS: 0 of 17 (lane) and 0 of 18 (top) layers below M1 differ
``test-layout-checks``             PASS: 15 tests
=================================  ===============================================================

The eco reports at 1.2 GHz differ from run 019's lane figures (+105.2 /
+112.1 ps): in run 019 the ``-1200`` form rebuilt the lane with the flow at
1.2 GHz (run 020, section 3), while here it timed the layout that was
signed off. The changed paths' setup slack at 833 ps is the slack at
769 ps plus 64 ps, as expected of one layout.

5 Hand-off
==========

``make handoff`` copied both revisions' folders into ``build/handoff``
(254 files, 601 MB): each level's netlist, DEF, GDS, LEF, SPEF and Liberty
views at three corners, its sign-off reports at both grades, and the SDC of
both grades by mode (``LEVEL_func_1200.sdc``, ``LEVEL_func_1300.sdc``,
``LEVEL_shift_1200.sdc``, ``LEVEL_shift_1300.sdc``). Its summary gives::

  l2mc_lane     l2mc_lane           PASS     none
  l2mc_lane     l2mc_lane_1300      PASS     none
  l2mc_update   l2mc_update         PASS     none
  l2mc_update   l2mc_update_1300    PASS     none
  l2mc          l2mc                OPEN     ir (open)
  l2mc          l2mc_1300           OPEN     ir (open)

and the same for B0, with ``l2mc_lane-b0``, ``l2mc-b0`` and their 1.3 GHz
runs.

6 Open
======

- ``make spare-cells`` and ``make spare-cells-b0`` fail on B0 change 2's
  site reach (33.5 um, limit 25 um). The fix tried in run 020 passes the
  check but misses timing at 1.3 GHz on the rebuilt top; it stays off.
- The tops stay open on the drop's 'tool:' rows; the stand-in passes.
- Power figures, and timing figures in their SRAM part, are estimates on
  the SRAMs' abstract and typical-only views.
- Nothing of the run was left out: every configuration and every own check
  of ``make signoff`` ran, and ``make handoff`` ran.
