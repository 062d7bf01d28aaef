===============================================================
022 The status registers' neighbour cluster in the routed top
===============================================================

1 Purpose
=========

Runs 019 to 021 left ``make spare-cells`` and ``spare-cells-b0`` failing:
B0 change 2's gate list for the sticky status flag (an SDFH, two NAND2,
two NOR2, a NAND3, a NOR3, an AOI21, an OAI21 and two INV) took the status
registers' flop cluster and a second cluster 33.5 um from the registers,
beyond the 25 um reach of release 1.1. Run 020 put a neighbour cluster in
at global placement, which moved the placement that the top's clock tree
starts from, and the top missed 1.3 GHz.

This run puts the neighbour in where it cannot move the tree or any cell:
``flow/scripts/spare_neighbour.tcl`` (commit ``1f05b24``), called at the
end of ``top_route_repair.tcl``, after the routed repair and its ECO and
before the fill, places one cluster of the status bit's ten gates and a
tie cell in the free row space nearest the status registers, holds it
(FIRM, don't-touch, its tie net don't-touch) like the other spares, and
routes only its tie net, incrementally. Nothing else of the flow changed;
the pre-placement neighbour was taken out of ``spares.tcl``.

A first try put the same cluster in after the tree's repair and detailed
placement (end of ``top_cts_repair.tcl``), on a layout build in the working
tree. The tree was the same (530.3 ps mean latency at SS), but global
route and the routed repairs came out otherwise, and the flow's final
report read -0.36 ps of setup at SS at 769 ps (``u_result3``'s store clock
gate enable from ``res3_ready``, all SLVT already) and +2.56 ps of hold at
FF. That place was not kept.

``make -j2 signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran
on a fresh clone of commit ``1f05b24`` with an empty build folder, on 15
cores.

2 Results
=========

The flow's log of the routed top::

  spare_neighbour: cluster spare_83 of 10 gates at (81.27, 1.89), 1.1 um from u_axi_regs.status_*
  [INFO DRT-0199]   Number of violations = 0.

The B0 ECO took seven of its gates for change 2, 26 spare cells in all
(limit 30), and ``make spare-cells`` read::

  pass   l2mc           spares 56.9 um2 of 2724.5 um2 cell area, 2.09% (1.8% to 2.2%)
  pass   l2mc           farthest cell scan_wire_1_scan_out_15859 24.4 um from spare_64, 0 beyond 25 um
  pass   b0             change 2 u_axi_regs.status_result[0..3]$_DFFE_PP_: 2 cluster(s), farthest 14.3 um
  pass   b0             change 2 u_axi_regs.s_axi_rdata[*]$_DFFE_PP_: 1 cluster(s), farthest 12.9 um

  2      l2mc       u_axi_regs.status_result[0..3]$_DFFE_PP_       4  needs                SDFH x1, NAND2 x2, NOR2 x2, NAND3 x1, NOR3 x1, AOI21 x1, OAI21 x1, INV x2
                                                                    spare_83        1.1  NAND2 x2, NOR2 x2, NAND3 x1, NOR3 x1, AOI21 x1, OAI21 x1, INV x2
                                                                    spare_02       14.3  SDFH x1

The top's timing, power and drop came out as in run 021: of the figures
that ``--record`` writes into ``runs/signoff.csv``, only the top's cell
area (2723.46 to 2724.49 um2, the eleven cells) and wire length (A0
301,631 to 301,634 um; B0 303,266 to 302,664 um, the ECO's wires shorter)
changed.

Time: 2 hours and 55 minutes in all for ``make signoff`` and ``make
handoff`` on 15 cores, from the start to the date of the last log (the
stages' own times were not taken in this run; the six partition runs had
ended within 36 minutes of the start). ``make signoff`` exited with status
0: every configuration ran and every own check passed; ``make handoff``
exited with 0.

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
  l2mc_1300     fail drop/VDD: 2.716 % (at most 1), 19 mV at u_lane0 (145.26, 493.377)
  l2mc_1300     fail drop/VSS: 3.0867 % (at most 1), 21.6 mV at u_lane3 (145.26, 65.367)
  l2mc_1300-b0  fail drop/VDD: 2.7154 % (at most 1), 19 mV at u_lane0 (145.26, 493.377)
  l2mc_1300-b0  fail drop/VSS: 3.0861 % (at most 1), 21.6 mV at u_lane3 (145.26, 65.367)

The stand-in, ``make top-drop`` and its ``-1200`` and ``-b0`` forms, passed
on both revisions: 0.77% (VDD) and 0.82% (VSS) at 1.3 GHz, 0.71% and 0.76%
at 1.2 GHz (limit 1.0%).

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

Against run 021 the top gained eleven placed cells (21,340) and 1.0 um2
of cell area (2,724.5 um2); every slack and drop figure is the same, and
power differs by less than 0.1 mW.

5 Own checks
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
``spare-cells``                    PASS: shares 2.01 / 1.95 / 2.09%, farthest cell 22.4 / 23.1 /
                                   24.4 um; B0 change 1 sites 3.8 and 4.5 um, change 2 sites
                                   14.3 and 12.9 um
``check-LEVEL``                    PASS: utilization 53.4% and 55.1%, channels 5.4 to 5.9 um
``placement-checks``               PASS at every A0 level (the top: 681 spares fixed and
                                   don't-touch, 0 floating inputs)
``test-layout``                    PASS: 19 tests
``equivalence-b0-LEVEL``           PASS (lane and top): equivalent
``eco-report-l2mc_lane``, -1200    +69.3 / +141.2 ps at 1.3 GHz, +133.3 / +141.2 ps at 1.2 GHz
``eco-report-l2mc``, -1200         +60.8 / +73.3 ps at 1.3 GHz, +124.8 / +73.3 ps at 1.2 GHz
``flat-timing-b0``                 PASS at 769 ps: +4.5 / +3.9 ps; changed paths merge 82.6 ps,
                                   status 232.9 ps
``flat-timing-b0-1200``            PASS at 833 ps: +26.5 / +3.9 ps; changed paths merge
                                   146.6 ps, status 296.9 ps
``top-drop-b0``, ``-1200``         PASS: 0.77% / 0.82% at 1.3 GHz, 0.71% / 0.76% at 1.2 GHz
``scan-flush-b0``,                 PASS: 12 chains; 13 control outputs known
``reset-check-b0``
``vt-share-b0``                    PASS: SLVT 8.5%, 7.9%, 12.3%
``spare-cells-b0``                 PASS: the same sites and reaches
``placement-checks-b0``            PASS: 0 placed cells changed or gained, every spare fixed and
                                   don't-touch, at the lane and the top; 26 spares in use at
                                   the top, 2 at the lane
``layer-compare``                  PASS: 0 of 17 (lane) and 0 of 18 (top) layers below M1 differ
``test-layout-checks``             PASS: 15 tests
=================================  ===============================================================

The B0 top's changed paths moved by half a picosecond against run 021
(status read 233.4 to 232.9 ps flat at 769 ps; the ECO report's setup
+60.9 to +60.8 ps and hold +73.1 to +73.3 ps), since change 2 now takes
seven of its gates from the neighbour cluster.

6 Hand-off
==========

``make handoff`` copied both revisions' folders into ``build/handoff``
(254 files, 601 MB), with the SDC of both grades by mode, as in run 021;
its summary lists the partitions PASS and the tops OPEN (ir) at both
grades of both revisions.

``make pictures`` drew the lane's and the update partition's pictures as
committed, and the top's again with the neighbour cluster
(``doc/images/l2mc_routed.png``, regenerated by that target).

7 Open
======

- The tops stay open on the drop's 'tool:' rows; the stand-in passes.
- The B0 ECO takes the nearest free spare of each kind gate by gate, so
  some of change 2's clear-decode gates still come from clusters up to
  40.3 um away (``spare_46``) once the nearer ones are used; the site check
  of ``make spare-cells`` judges the plan's gate list, and the ECO's paths
  pass at both grades (section 5).
- Power figures, and timing figures in their SRAM part, are estimates on
  the SRAMs' abstract and typical-only views.
- The neighbour cluster is placed by the flow's own search for free row
  space; no check of this project asks that it stays clear of the
  routing's pin access beyond the router's own count (0 violations) and
  sign-off's DRC and LVS, which passed.
- Nothing of the run was left out: every configuration and every own check
  of ``make signoff`` ran, and ``make handoff`` ran.
