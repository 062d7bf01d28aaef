====================================================
023 The clock-gate latency bar at the flow's period
====================================================

1 Purpose
=========

The partitions' clock-tree repair (``flow/scripts/cts_repair.tcl``) gives
each clock gate on a late enable buffers at its clock pin until the enable
meets the margin, or until the gate's registers come as late after the mean
arrival as the clock check lets port registers stand (5% of the period),
less 6 ps kept for routing. The bar was a fixed 35.0 ps, which is 5% of
833 ps less 6 ps; since release 1.2 every layout is built at 769 ps, where
that bar left 3.45 ps for routing, not 6.

Commit ``bd66cba`` reads the bar from the loaded clock: 5% of its period
less 6 ps, 32.45 ps at 769 ps (the script stops on a period that no grade
has). The trial constraints, the only other figure of the flow tied to a
fixed period, take the flow's period too; they serve only a level without
functional constraints, and none of the three levels is one.

``make -j2 signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran
on a fresh clone of commit ``bd66cba`` with an empty build folder, on 15
cores.

2 Results
=========

Neither partition has a clock gate on a late enable at 769 ps, so the bar
is read and printed but moves nothing::

  l2mc_lane    cts_repair: clock-gate latency bar 32.45 ps at a period of 769.0 ps
  l2mc_update  cts_repair: clock-gate latency bar 32.45 ps at a period of 769.0 ps

No ``enable ... after N buffers`` line follows in either log: every gate's
enable met the setup margin before any buffer. The layouts of both
partitions, and so the top's and B0's built on them, came out as in run
022. Every figure that ``--record`` writes into ``runs/signoff.csv`` for the
ten configurations equals run 022's (compared figure by figure, within
0.1%); ``runs/signoff.csv`` as recorded by this run is unchanged.

Time: about 5 hours 40 minutes for ``make signoff`` and ``make handoff``
on 15 cores, from the start to the date of the last log (run 022 took
2 hours 55 minutes; this run shared the machine for its first 45 minutes
with a CI run and two short simulations, and the stages' own times were
not taken). ``make signoff`` exited with status 0: every configuration ran
and every own check passed; ``make handoff`` exited with 0.

3 Verdicts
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
tried again in this run with the same fault of the command (version 1.6d):
each partition is drawn at one M1 node at its centre::

  l2mc          fail drop/VDD: 2.5113 % (at most 1), 17.6 mV at u_lane0 (145.26, 493.377)
  l2mc          fail drop/VSS: 2.854 % (at most 1), 20 mV at u_lane3 (145.26, 65.367)
  l2mc-b0       fail drop/VDD: 2.5107 % (at most 1), 17.6 mV at u_lane0 (145.26, 493.377)
  l2mc-b0       fail drop/VSS: 2.8534 % (at most 1), 20 mV at u_lane3 (145.26, 65.367)

and at 1.3 GHz the same nodes as in run 022 (2.72% and 3.09%).

The stand-in, ``make top-drop`` and its ``-1200`` and ``-b0`` forms, passed
on both revisions: as in run 022 (0.77% / 0.82% at 1.3 GHz, 0.71% / 0.76% at 1.2 GHz, limit 1.0%).

4 Figures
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
``l2mc_1300-b0``         OPEN (tool)   +4.5 / +3.9      215.3 mW          243.8 mW
=======================  ============  ===============  ================  =========

5 Own checks
============

Every own check of ``make signoff`` ran and passed, for A0 and B0. The
figures printed equal run 022's: flat timing +4.5 / +3.9 ps at 769 ps and
+26.5 / +3.9 ps at 833 ps; B0 reserve in A0 254.7 / 233.0 ps (at least
200) and 318.7 / 297.0 ps (at least 264); B0 changed paths 82.6 / 232.9 ps
and 146.6 / 296.9 ps; ``layer-compare`` 0 of 17 (lane) and 0 of 18 (top)
layers below M1 differ; ``placement-checks`` and ``-b0`` pass at every
level (the top: 681 spares fixed and don't-touch, 0 floating inputs).

6 Hand-off
==========

``make handoff`` wrote both revisions' folders into ``build/handoff``; its
summary lists the partitions PASS and the tops OPEN (ir) at both grades of
both revisions. The layouts equal run 022's, so the committed pictures
stand as drawn from run 022's layouts; ``make pictures`` was not run
again.

7 Open
======

- The tops stay open on the drop's 'tool:' rows; the stand-in passes.
- The top's margins at 1.3 GHz stay thin (+4.5 / +3.9 ps).
- The B0 ECO still takes some of change 2's clear-decode gates from
  clusters up to 40.3 um away once the nearer ones are used; its paths
  pass at both grades.
- Power figures, and timing figures in their SRAM part, are estimates on
  the SRAMs' abstract and typical-only views.
- The bar binds no gate in this layout, so this run shows only that it is
  read and printed; a gate whose enable needs buffers would meet it in a
  later build, and no run of this project has had one at 769 ps.
