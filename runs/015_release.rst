========================================
015 Release 1.1, from a clean checkout
========================================

1 Purpose
=========

The run of release 1.1. ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record``
and then ``make handoff`` were run on a fresh clone of commit ``165c496``,
with an empty build folder. ``make signoff`` built A0 at every level to GDS
with the SRAM clock gates, made B0's lane and top by the ECO scripts on
A0's routed databases, wrote both revisions' views, ran the sign-off
command on the five configurations and then every own check of both
revisions, and ended with exit status 0 after 71 minutes. ``make handoff``
found the layouts up to date and built both hand-off folders in 3 seconds
more. Every figure equals that of run 014 on the same scripts, except
where run 014 still had the first B0 lane ECO.

2 Verdicts
==========

::

  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN l2mc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc-b0 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The runs wrote their figures into ``runs/signoff.csv``. Both tops are open
only on the drop's 'tool:' rows of ``signoff/pending`` (2.52% VDD at
u_lane0's centre and 2.86% VSS at u_lane3's, by the command's analysis with
each partition drawn at one M1 node); the stand-in below passes on both.
The power goals pass at every level of both revisions:

::

  l2mc_lane     goals     power_mw: 46.155 (at most 50)
  l2mc_update   goals     power_mw: 8.3253 (at most 18)
  l2mc          goals     power_mw: 199.82 (at most 225)
  l2mc_lane-b0  goals     power_mw: 46.144 (at most 50)
  l2mc-b0       goals     power_mw: 199.75 (at most 225)

Release 1.0 (run 013) against release 1.1, power on the bench's workload at
the typical corner in mW. The SRAM figures are estimates on the abstract
views and the stated powers.

===============  =======  =======  ===========  ===========  ==========  ==========  =========
Level            1.0      1.1      SRAMs, 1.0   SRAMs, 1.1   Clock tree  Registers   Logic
===============  =======  =======  ===========  ===========  ==========  ==========  =========
``l2mc_lane``    61.2     46.2     53.2         38.3         2.3, 2.3    4.0, 3.9    1.7, 1.6
``l2mc_update``  24.2     8.3      22.9         7.1          0.7, 0.5    0.6, 0.6    0.04, 0.03
``l2mc``         275.7    199.8    269.0        192.9        2.4, 2.3    2.9, 3.1    1.4, 1.5
===============  =======  =======  ===========  ===========  ==========  ==========  =========

The top's SRAM column holds its partitions' whole power. The figures that
moved besides power are below (A0, release 1.0 against 1.1).

=========================================  =======================  =======================
Figure                                     Release 1.0 (run 013)    Release 1.1 (run 015)
=========================================  =======================  =======================
Setup at SS, lane / update / top (ps)      +14.5 / +27.3 / +0.7     +4.6 / +17.0 / +2.3
Hold at FF, lane / update / top (ps)       +6.5 / +12.6 / +1.9      +7.9 / +12.1 / +3.6
B0 reserve by flat timing, merge / status  319.4 / 267.8 ps         297.6 / 246.7 ps
Cell area, lane / update / top (um2)       3,348 / 1,215 / 2,661    3,341 / 1,220 / 2,748
Placed cells, lane / update / top          18,624 / 7,952 / 20,319  18,576 / 8,074 / 21,356
Spares, lane / update / top                2.00 / 1.99 / 2.09%      2.01 / 1.98 / 2.02%
SLVT share, lane / update / top            5.9 / 7.1 / 14.5%        5.1 / 2.4 / 12.2%
Drop, lane + top / update + top, VDD       0.72% / 0.80%            0.87% / 1.04%
Drop, lane + top / update + top, VSS       1.08% / 1.01%            0.92% / 1.20%
=========================================  =======================  =======================

Excerpts of the B0 runs' reports:

::

  l2mc_lane-b0  frozen    pass: placement, base_layers, pins, outline, clock_tree
  l2mc_lane-b0  goals     pass: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
  l2mc_lane-b0  coverage  lines 100 % (at least 90), 225 of 225; branches 100 %, 37 of 37
  l2mc_lane-b0  mutants   100 % (at least 85), 30 of 30 caught
  l2mc_lane-b0  slack     setup +4.6 ps at SS, hold +7.9 ps at FF
  l2mc-b0       frozen    pass: placement, base_layers, pins, outline, clock_tree
  l2mc-b0       goals     pass: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
  l2mc-b0       coverage  lines 100 % (at least 90), 822 of 822; branches 100 %, 303 of 303
  l2mc-b0       mutants   96.667 % (at least 85), 29 of 30 caught
  l2mc-b0       slack     setup +2.4 ps at SS, hold +3.6 ps at FF

The surviving top mutant, on both revisions, inverts bit 6 of the row
address with which the update partition clears its alias-count table after
reset. The clear then writes zero to the same 256 rows in another order,
and no access reaches the table before the clear ends, so by reasoning no
run can tell it apart. The clear holds the alias SRAM's chip enable high in
each of its cycles, so the SRAM's clock gate is open throughout and the
reasoning holds with the gated clock. The command's prover did not settle
it, and no proof of the project's stands in for one.

3 Own checks
============

===================================  ======================================================================
Check                                Result
===================================  ======================================================================
``port-latency-l2mc_lane``,          PASS: each port's registers within 14.5 ps of release 1.0 on
``port-latency-l2mc_update``         average at SS and FF (largest mean +14.2 ps, ``cmd_data`` at SS)
``flat-timing``                      PASS: setup +2.3 ps at SS, hold +3.6 ps at FF; reserve merge
                                     297.6 ps, status 246.7 ps (at least 200)
``flat-timing-b0``                   PASS: setup +2.4 ps, hold +3.6 ps; changed paths merge 117.4 ps,
                                     status 246.2 ps
``timing-match-l2mc``                PASS: flow and sign-off equal within 0.01 ps at SS and FF
``top-drop``, ``top-drop-b0``        PASS: 0.39% VDD, 0.63% VSS (limit 1.0%), 297 feed points
``scan-flush``, ``-b0``              PASS: 12 chains
``reset-check``, ``-b0``             PASS: 13 control outputs known over 418 cycles
``vt-share``, ``-b0``                PASS: SLVT 5.1%, 2.4%, 12.2%
``spare-cells``, ``-b0``             PASS: 2.01%, 1.98%, 2.02%; every B0 site within 18.5 um of a cluster
``check-LEVEL``                      PASS: utilization 53.4% and 55.1% at placement, channels 5.4 to
                                     5.9 um
``equivalence-b0-l2mc_lane``         EQUIVALENT (equivalence checker, exit 0), B0 lane netlist against patched RTL
``equivalence-b0-l2mc``              EQUIVALENT (equivalence checker, exit 0), B0 top netlist against patched RTL
``eco-report-l2mc_lane``             merge stage +105.2 ps at SS, +112.1 ps at FF
``eco-report-l2mc``                  flag set +100.6 ps at SS, +35.5 ps at FF; status read +69.2 ps,
                                     +75.3 ps
``layer-compare``                    PASS: 0 of 17 (lane) and 0 of 18 (top) layers below M1 differ
``placement-checks``, ``-b0``        PASS at every level of both revisions: spares and macros fixed and
                                     don't-touch, densest channel bin 0.898, 0 floating inputs, every
                                     flop on a chain
``test-layout``                      19 passed (the own layout checks on bad inputs)
``test-layout-checks``               15 passed (layer comparison and placement checks on bad inputs)
===================================  ======================================================================

The B0 ECO scripts took 2 spares in each lane and 26 in the top, as many as
in release 1.0, from the clusters of the rebuilt layouts.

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
The README's pictures were drawn from this build (``make pictures``).

5 Not run
=========

Gate-level simulation of B0 outside the sign-off command's own gatesim
check, and a flow-against-sign-off timing match for B0 (B0 has no flow run
of its own), were not run. The command's drop analysis of the tops stays
open as a 'tool:' item. The power figures rest on the bench's workload;
no other workload was run.
