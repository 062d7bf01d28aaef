====================================================
018 Release 1.2, first run from a clean checkout
====================================================

1 Purpose
=========

The first run of release 1.2: ``make -j2 signoff SIGNOFF_ARGS=--record`` on
a fresh clone of commit ``4b814e4``, with an empty build folder. It built
A0 at every level with the flow at 1.3 GHz, made B0 by the ECO scripts on
the new routed A0, and started the sign-off command on the ten
configurations. It was stopped before the own checks, because the run
could no longer sign anything off: two faults of the project's own, below,
left seven of the ten configurations without a verdict or failing. It
decided the two changes that run 019 was started with.

2 What it showed
================

**The power workload ran at the 1.2 GHz grade's period.** The power check
judges the bench's workload at the signed-off period, within 1%. The bench
runs ``clk`` at the period it is given and defaults to 833 ps, and the
1.3 GHz configurations passed it none, so ``l2mc_update_1300`` failed power,
ir and goals::

  FAIL  power   period/clk: the workload test=workload runs clk at 0.833 ns,
                and the mode func signs it off at 0.769 ns
  SIGNOFF FAIL l2mc_update_1300 (not signed off): 24 passed; failed: power, ir, goals

Every other check of that run passed, its timing at 769 ps among them
(setup +18.3 ps at SS, hold +12.8 ps at FF). Each 1.3 GHz grade file now
names the workload with ``+period_ns=0.769`` (commit ``1edb707``). With
that file, ``--only power,ir,goals`` on this run's update partition passed
power at 9.04 mW and the drop; its goals item read no die area, since
``--only`` left the placement check out.

**Six partition runs and four top runs at once ran the machine out of
memory.** ``make signoff`` started the partitions' runs six at a time and
the tops' four at a time (release 1.1 had three and two). The kernel
stopped ``l2mc_lane-b0``, ``l2mc_lane_1300``, ``l2mc_lane_1300-b0`` (while
CI ran beside them) and ``l2mc_1300`` (with the four tops alone), and the
B0 tops then had no lane report for their partitions' power. ``make
signoff`` now runs three partition runs and two top runs at a time
(commit ``228197a``).

3 Verdicts that it reached
==========================

::

  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL l2mc_update_1300 (not signed off): 24 passed; failed: power, ir, goals

The lane at 1.2 GHz passed at +15.4 / +8.2 ps (setup at SS, hold at FF)
and 46.0 mW, the update partition at +18.3 / +12.8 ps and 8.4 mW. Both
partitions' worst setup paths start or end at a port, whose internal time
is the same at both grades (plan, section 10.1), so their setup slack is
the same at 1.2 and 1.3 GHz. The figures of this run were not copied into
``runs/signoff.csv``; run 019's were.

4 Not done
==========

The tops' verdicts, the own checks and the hand-off were not reached in
this run; run 019 gives them.
