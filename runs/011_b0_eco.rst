===================================================
011 B0 by metal-only ECO, from a clean checkout
===================================================

1 Purpose
=========

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` was run on a fresh
clone of commit ``f9cb5fa``, with an empty build folder. It rebuilds A0 at
every level, makes both B0 changes by script on the routed A0 databases of
the lane and the top, writes the B0 views, and runs the sign-off command and
the own checks on both revisions. B0's bench, model and run list were not
yet in ``eco/`` at that commit, so B0's lane ran A0's bench.

2 A0
====

The A0 top's first sign-off run in this build failed on folders left by an
interrupted earlier start, so ``make signoff-l2mc SIGNOFF_ARGS=--record`` was
run again in the same build. The verdicts:

::

  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN l2mc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures written for the three levels equal run 010's line for line, so
A0 rebuilds exactly. The top's drop stays open on the 'tool:' rows of
``signoff/pending``; the sign-off command is still version 1.6d. The A0
placement checks passed on all three levels. ``flat-timing``, ``top-drop``
and ``test-layout`` did not run in order in this build (the first two read the
top's sign-off folder, the last found no pytest) and are not counted here;
run 010 gives their A0 figures.

3 The ECOs
==========

Change 1 took two spares in each lane, and change 2 took 26 in the top. The
distance is from the spare to the mean position of the cells that drive its
inputs, as the scripts' log gives it.

::

  eco: change 1  spare_06_invx1_8         INVx1_ASAP7_75t_R         9.6 um  drives eco_b0_use_group
  eco: change 1  spare_06_nand2x1_9       NAND2x1_ASAP7_75t_R       9.4 um  drives eco_b0_take_group_n
  eco: change 2  spare_02_flop1           SDFHx1_ASAP7_75t_R       17.6 um  drives spare_02_flop1_QN
  eco: change 2  spare_02_nor3x1_6        NOR3x1_ASAP7_75t_R        2.2 um  drives eco_b0_status_low
  eco: change 2  spare_02_nand3x1_5       NAND3x1_ASAP7_75t_R       1.6 um  drives eco_b0_flag_set_n
  eco: change 2  spare_02_aoi21x1_3       AOI21x1_ASAP7_75t_R       1.2 um  drives eco_b0_insert_failed_next
  eco: change 2  spare_02_invx1_2         INVx1_ASAP7_75t_R         1.0 um  drives eco_b0_flag
  eco: change 2  spare_02_nand2x1_0       NAND2x1_ASAP7_75t_R       0.7 um  drives eco_b0_flag_kept_n
  eco: change 2  spare_12_invx1_1         INVx1_ASAP7_75t_R        12.3 um  drives eco_b0_read_next
  eco: change 2  spare_12_nor2x1_0        NOR2x1_ASAP7_75t_R       12.4 um  drives eco_b0_read_ok
  eco: change 2  spare_12_nor2x1_6        NOR2x1_ASAP7_75t_R       14.2 um  drives eco_b0_read_w21
  eco: change 2  spare_38_nor2x1_4        NOR2x1_ASAP7_75t_R       14.8 um  drives eco_b0_read_w0
  eco: change 2  spare_12_nand2x1_5       NAND2x1_ASAP7_75t_R       0.3 um  drives eco_b0_read_a_n
  eco: change 2  spare_23_nor2x1_4        NOR2x1_ASAP7_75t_R       18.1 um  drives eco_b0_read_a
  eco: change 2  spare_12_aoi21x1_2       AOI21x1_ASAP7_75t_R      12.6 um  drives eco_b0_read_next_n
  eco: change 2  spare_02_nor2x1_1        NOR2x1_ASAP7_75t_R       16.2 um  drives eco_b0_clear_low0
  eco: change 2  spare_28_nor2x1_3        NOR2x1_ASAP7_75t_R       22.0 um  drives eco_b0_clear_low21
  eco: change 2  spare_77_nor2x1_2        NOR2x1_ASAP7_75t_R       36.0 um  drives eco_b0_clear_byte
  eco: change 2  spare_28_nand2x1_2       NAND2x1_ASAP7_75t_R      26.3 um  drives eco_b0_clear_hi43
  eco: change 2  spare_77_nand2x1_1       NAND2x1_ASAP7_75t_R      32.4 um  drives eco_b0_clear_hi65
  eco: change 2  spare_02_oai21x1_4       OAI21x1_ASAP7_75t_R      16.1 um  drives eco_b0_clear_hi87
  eco: change 2  spare_28_invx1_4         INVx1_ASAP7_75t_R        25.3 um  drives eco_b0_clear_word9
  eco: change 2  spare_28_aoi21x1_5       AOI21x1_ASAP7_75t_R       4.0 um  drives eco_b0_clear_hi3
  eco: change 2  spare_77_aoi21x1_4       AOI21x1_ASAP7_75t_R      28.4 um  drives eco_b0_clear_hi7
  eco: change 2  spare_28_oai21x1_6       OAI21x1_ASAP7_75t_R      19.8 um  drives eco_b0_clear_a_n
  eco: change 2  spare_77_oai21x1_5       OAI21x1_ASAP7_75t_R       4.8 um  drives eco_b0_clear_b_n
  eco: change 2  spare_38_aoi21x1_0       AOI21x1_ASAP7_75t_R      47.1 um  drives eco_b0_clear_ab
  eco: change 2  spare_38_nand2x1_3       NAND2x1_ASAP7_75t_R      21.8 um  drives eco_b0_clear_n

The slack of the paths through the changed cells, on the router's
extraction of the B0 layouts (``make eco-report-LEVEL``), is given below.
Sign-off's own run of B0 judges them; the B0 top's run was not made (section 5).

==========  =========================  ==============  ==============
Level       Path                       Setup at SS     Hold at FF
==========  =========================  ==============  ==============
l2mc_lane   merge stage (change 1)     +146.4 ps       +143.2 ps
l2mc        flag set (change 2)        +33.6 ps        +57.1 ps
l2mc        status read (change 2)     +132.0 ps       +68.1 ps
==========  =========================  ==============  ==============

The flag's set path starts at the reset block's ``core_ready`` flop and
passes the status register's load condition, the NOR3, NAND3 and AOI21 of
spare cluster 02 and ends at the spare flop's D pin. It used 95 ps of the
128 ps that the status registers had in A0.

4 Checks of B0
==============

The checks that ran on B0, and their results, are listed below.

=========================  =====================================================
Check                      Result
=========================  =====================================================
equivalence, lane          EQUIVALENT, B0 netlist against the patched RTL
equivalence, top           INCONCLUSIVE (exit 2) in this run, guided by B0's
                           synthesis alone; EQUIVALENT when guided by A0's
                           synthesis too (the rule of commit ``6930e8f``),
                           run outside make on this build's netlist
layer comparison           PASS, lane 0 of 17 and top 0 of 18 layers below M1
                           differ
placement checks, B0       PASS on lane and top: spares and macros fixed,
                           spares don't-touch, densest channel bin 0.912,
                           0 floating inputs, every flop on a chain
scan flush, B0             PASS, 12 chains
reset check, B0            PASS, 13 control outputs known over 418 cycles
SLVT share, B0             5.9% / 7.1% / 14.5%
spare cells, B0            2.00% / 1.99% / 2.09%, every B0 site within 22 um
                           of a cluster
=========================  =====================================================

The lane's B0 sign-off run ended SIGNOFF FAIL on bench, coverage, mutants,
gatesim, power and ir, and passed the other 22 checks, frozen, equiv, rtl,
slack and goals among them, with setup +13.5 ps at SS (A0 +14.5 ps) and
hold +6.5 ps at FF. Every failure comes from A0's bench, which
expects the group mask where B0 sends an aliased IP miss to the router
ports:

::

  fail final/test=alias: fails from seed1, seed2, seed3, ones: BENCH FAIL: 20 errors, stopped,
    after: ERROR cycle 1092: lane 0 tag 01ed request 007b6f3c52fa24450: result class 1 aliased 1 ...

5 What is open
==============

B0's bench, model and run list landed after this run, in commit
``e8d90c4``. Run alone on the patched RTL, the B0 bench passed with
``--only lock,design,bench`` at the top (16 items) and at the lane
(15 items). Its coverage and mutants were not run, and its failure on A0's
RTL was not shown. The B0 sign-off runs of the lane and the top with that
bench, the B0 top's flat timing and drop, ``make handoff`` and the
integration notes for B0 are still to be run and written. No B0 figure is in
``runs/signoff.csv`` yet.
