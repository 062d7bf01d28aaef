===================================
019 Release 1.2, both speed grades
===================================

1 Purpose
=========

The run of release 1.2. ``make -j2 signoff SIGNOFF_ARGS=--record`` was
started on a fresh clone of commit ``228197a`` with an empty build folder.
It built A0 at every level with the flow at 1.3 GHz and B0 by the ECO
scripts on the new routed A0 (20 minutes), and signed off the six partition
configurations, three at a time (50 minutes; peak memory 32.7 GB). Every
partition passed. The first two top runs then showed two faults of the
tops' configurations (section 2), and the run was stopped. Both were fixed
(commits ``cbd16d4`` and ``8b93e66``), the clone was brought to
``8b93e66``, and in the same build folder the four tops were signed off
again, two at a time, followed by every own check of both revisions and
``make handoff``. The layouts were not built again: the fixes change only
sign-off configurations and a generated design description, which no
layout stage reads. Release 1.2 has therefore not been signed off by one
``make signoff`` from a clean checkout of its final commit.

2 Faults found in the tops' configurations
==========================================

**A partition report left to the command.** The top configurations named
no report for ``l2mc_update`` (and A0's none for ``l2mc_lane``), and the
command then takes a run of that design from ``build/signoff``. With the
1.3 GHz grade there are two or three such runs, and the 1.2 GHz top
counted the 1.3 GHz runs' powers::

  note: each l2mc_lane counts with the 49.78 mW of its own run
  note: each l2mc_update counts with the 9.035 mW of its own run

Every top configuration now names both partitions' reports of its own
revision and grade. The 1.2 GHz top then counted 46.02 and 8.38 mW.

**axi_clk judged against the 1.2 GHz description.** The timer derives no
period for the generated ``axi_clk`` (STA-1062: no path from ``clk`` to the
``axi_clk`` pin), so the power check takes it from the design description,
which gave 1.666 ns. The bench at 769 ps runs ``axi_clk`` at 1.538 ns, and
the check failed::

  fail period/axi_clk: the workload test=workload +period_ns=0.769 runs axi_clk
       at 1.538 ns, and the mode func signs it off at 1.666 ns

``make`` now writes each revision's description with the 1.3 GHz grade's
clocks (``scripts/grade_design.py``, clk 0.769 ns, axi_clk 1.538 ns), which
``l2mc_1300`` and ``l2mc_1300-b0`` read; the bench then runs every test at
769 ps. With it, ``l2mc_1300`` passed power at 215.4 mW.

3 Verdicts
==========

::

  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane_1300: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_update_1300: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane_1300-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN l2mc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc_1300 (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc-b0 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc_1300-b0 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The tops are open only on the drop's 'tool:' rows of ``signoff/pending``.
Tried again, the command's analysis still draws each partition at one M1
node at its centre::

  l2mc       fail drop/VDD: 2.5113 % (at most 1), 17.6 mV at u_lane0 (145.26, 493.377)
  l2mc       fail drop/VSS: 2.854 % (at most 1), 20 mV at u_lane3 (145.26, 65.367)
  l2mc_1300  fail drop/VDD: 2.716 % (at most 1), 19 mV at u_lane0 (145.26, 493.377)
  l2mc_1300  fail drop/VSS: 3.0867 % (at most 1), 21.6 mV at u_lane3 (145.26, 65.367)

4 Release 1.1 against release 1.2
=================================

Slack in ps, setup at SS and hold at FF; release 1.1 from run 015 (1.2 GHz)
and run 016 (its layouts timed at 1.3 GHz).

==================  ===================  ===================  ===================  ===================
Level               1.1 at 1.2 GHz       1.2 at 1.2 GHz       1.1 at 1.3 GHz       1.2 at 1.3 GHz
==================  ===================  ===================  ===================  ===================
``l2mc_lane``       +4.6 / +7.9          +15.4 / +8.2         +4.6 / +7.9          +15.4 / +8.2
``l2mc_update``     +17.0 / +12.1        +18.3 / +12.8        -25.4 / +12.1        +18.3 / +12.8
``l2mc``            +2.3 / +3.6          +26.5 / +3.9         -30.6 / +3.6         +4.5 / +3.9
Flat, A0            +2.3 / +3.6          +26.5 / +3.9        -30.6 / +3.6         +4.5 / +3.9
``l2mc_lane-b0``    +4.6 / +7.9          +15.4 / +8.2         not run              +15.4 / +8.2
``l2mc-b0``         +2.4 / +3.6          +26.5 / +3.9          not run              +4.5 / +3.9
==================  ===================  ===================  ===================  ===================

Worst slack by class at 1.3 GHz, flat timing of A0 at SS (release 1.1:
run 016, failing endpoints only; release 1.2: this run, where no endpoint
fails):

======================================================  ==========================  ===============
Class                                                   Release 1.1 (count, worst)  Release 1.2
======================================================  ==========================  ===============
Top request ports (west)                                368, -19.7 ps               +4.5 ps
Top result ports (east)                                 29, -30.6 ps                none fails
AXI ports and ``axi_clk`` paths                         3, -20.5 ps                 none fails
Update partition                                        32, -25.4 ps                +18.3 ps (alone)
Lane outputs into the top (counter events)              1, -2.8 ps                  +90.9 ps
Lane SRAM read to hit select and mask address (5 to 8)  0 (+27.6 ps)                none fails
Update broadcast into the lanes                         0 (+4.5 ps)                 +15.4 ps (alone)
======================================================  ==========================  ===============

Flat timing reports the worst slack of the top's west request ports (+4.5
ps) and no failing endpoint in any class; the per-class worst of the
classes that pass was read only where the table gives it.

Other figures (A0; release 1.1 from run 015):

=========================================  =======================  =========================
Figure                                     Release 1.1 (run 015)    Release 1.2 (run 019)
=========================================  =======================  =========================
Power at 1.2 GHz, lane / update / block    46.2 / 8.3 / 199.8 mW    46.0 / 8.4 / 199.2 mW
Power at 1.3 GHz, lane / update / block    not run                  49.8 / 9.0 / 215.4 mW
B0 reserve at 1.3 GHz, merge / status      233.6 / 182.7 ps         254.7 / 233.0 ps
Placed cells, lane / update / top          18,576 / 8,074 / 21,356  18,356 / 8,440 / 21,329
Cell area, lane / update / top (um2)       3,341 / 1,220 / 2,748    3,323 / 1,247 / 2,723
SLVT share, lane / update / top            5.1 / 2.4 / 12.2%        8.5 / 7.9 / 12.3%
Spares, lane / update / top                2.01 / 1.98 / 2.02%      2.01 / 1.95 / 2.05%
Top registers' mean clk latency, SS        500.8 ps                 510.8 ps
Drop by the stand-in, VDD / VSS            0.39% / 0.63%            0.71% / 0.76% (1.2 GHz); 0.77% / 0.82% (1.3 GHz)
=========================================  =======================  =========================

The power figures are estimates on the SRAMs' abstract views and stated
powers.

5 Own checks
============

Own checks of run 019, at commit ``8b93e66`` (``timing-match-l2mc-1200``
again at ``8acea04``, after the fix of its report names):

=================================  ===============================================================
Check                              Result
=================================  ===============================================================
``port-latency-LEVEL``             PASS at both partitions; ``upd_target`` on its bar (+15.3 ps at
                                   SS, with its reason)
``flat-timing``                    PASS at 769 ps: +4.5 / +3.9 ps; reserve merge 254.7 ps, status
                                   233.0 ps (at least 200)
``flat-timing-1200``               PASS at 833 ps: +26.5 / +3.9 ps; reserve 318.7 / 297.0 ps (at
                                   least 264)
``timing-match-l2mc``, ``-1200``   PASS: flow and sign-off equal within 0.01 ps at SS and FF; the
                                   -1200 form failed first (report names, fixed in ``8acea04``)
``top-drop``, ``-1200``            PASS: 0.77% / 0.82% at 1.3 GHz, 0.71% / 0.76% at 1.2 GHz
``scan-flush``, ``reset-check``    PASS: 12 chains; 13 control outputs known over 418 cycles
``vt-share``                       PASS: SLVT 8.5%, 7.9%, 12.3%
``spare-cells``                    FAIL: B0 change 2 needs a second cluster 33.5 um from the
                                   status registers (limit 25 um); shares 2.01 / 1.95 / 2.05%
``check-LEVEL``                    PASS: utilization 53.4% and 55.1%, channels 5.4 to 5.9 um
``placement-checks``               PASS at every A0 level
``equivalence-b0-LEVEL``           PASS (lane and top)
``eco-report-l2mc_lane``, -1200    +69.3 / +141.2 ps at 1.3 GHz, +105.2 / +112.1 ps at 1.2 GHz
``eco-report-l2mc``                +60.9 ps setup at SS, +73.1 ps hold at FF at 1.3 GHz
``eco-report-l2mc-1200``           FAIL: it started the top's merge and the B0 ECO again, which
                                   stopped in ``eco_top.tcl`` (cause not traced)
``flat-timing-b0``                 PASS at 769 ps: +4.5 / +3.9 ps; changed paths merge 82.6 ps,
                                   status 233.4 ps
=================================  ===============================================================

``test-layout`` was not reached in run 019, and the checks below were not
run: the session's time ran out.

6 Hand-off
==========

``make handoff`` was not run on this build.

7 Not run and open
==================

Not run: one ``make signoff`` from a clean checkout of the final commit;
``flat-timing-b0-1200``, ``top-drop-b0``, ``top-drop-b0-1200``,
``scan-flush-b0``, ``reset-check-b0``, ``vt-share-b0``, ``spare-cells-b0``,
``placement-checks-b0``, ``layer-compare``, ``test-layout``,
``test-layout-checks`` and ``make handoff``. Failed: ``spare-cells`` (B0
site reach) and ``eco-report-l2mc-1200``. The tops' drop stays open on
the 'tool:' rows. The ``eco-report-l2mc-1200`` run started layout stages
again in this build folder, so the folder is no longer the run's state.
