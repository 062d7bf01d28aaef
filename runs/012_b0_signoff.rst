=====================================================
012 A0 and B0 signed off together, from a clean checkout
=====================================================

1 Purpose
=========

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` and then ``make
handoff`` were run on a fresh clone of commit ``d657a3e``, with an empty
build folder. That commit holds B0's bench, model and run list (``eco/``)
and pending rows for the B0 top's drop, which run 011 lacked. The run took
63 minutes to the end of the own checks; the hand-off copy took 3 seconds
more.

2 Verdicts
==========

::

  SIGNOFF PASS l2mc_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_lane-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN l2mc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN l2mc-b0 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The A0 figures written into ``runs/signoff.csv`` equal runs 010 and 011 line
for line. The 'tool:' rows of the drop were tried again (sign-off command
version 1.6d) and still fail as before: 3.34% (VDD) at u_lane0's centre and
3.79% (VSS) at u_lane3's, at both tops.

B0's lane run passed its frozen check (placement, base layers, pins,
outline, clock tree) and its goals (cells added, removed, moved and resized
all 0), its equivalence against the patched RTL's synthesis, and B0's bench
(15 runs), coverage (100% of 225 lines, 37 branches) and mutants (30 of 30).
Setup +13.5 ps at SS, hold +6.5 ps at FF. The B0 top passed the same, with
the bench's 16 runs, coverage of 822 lines and 303 branches (100%), mutants
29 of 30, and setup +0.7 ps at SS and hold +1.9 ps at FF, as A0.

3 Own checks
============

Every own check passed except ``flat-timing-b0``:

::

  flat_timing: slow setup worst 0.7 ps, total 0.0 ps, 0 unannotated nets
  flat_timing: B0 merge path setup slack 157.7 ps (at least 200)
  flat_timing: B0 status path setup slack 267.4 ps (at least 200)
  flat_timing: FAIL the B0 reserve of 200 ps is short on the merge path
  flat_timing: fast hold worst 1.9 ps, total 0.0 ps, 0 unannotated nets

The check applied A0's rule to B0. The 200 ps are what A0 keeps on the
paths of the changes so that the spare gates fit; B0 spends them, and the
merge stage's two spare gates took 161.7 ps of its 319.4. Commit
``50c9a8f`` gives the reserve as a setting, 200 ps for A0 and 0 for B0 (the
changed paths are reported and need non-negative slack), with tests that
show a short reserve and a bad value failing. Run again in this build with
that rule, B0's flat timing passed with the figures above. The A0 flat
timing passed (merge 319.4 ps, status 267.8 ps).

The other results: the equivalence checker gives EQUIVALENT for the B0 lane and the B0 top (both
through make, with the hint rule of commit ``6930e8f``); ECO slack on the
router's extraction as in run 011; layer comparison PASS, 0 of 17 (lane)
and 0 of 18 (top) layers below M1 differ; placement checks PASS on both
revisions at every level; scan flush (12 chains), reset check (13 control
outputs), SLVT share (5.9%, 7.1%, 14.5%), spare cells and the top's drop
by ``make top-drop`` (0.40% VDD, 0.62% VSS) passed on both revisions; the
own checks' tests on bad inputs passed (``test-layout``,
``test-layout-checks``).

4 Hand-off
==========

``make handoff`` found the layouts up to date and copied both revisions:

::

  handoff: a0 l2mc_lane: PASS (l2mc_lane)
  handoff: a0 l2mc_update: PASS (l2mc_update)
  handoff: a0 l2mc: OPEN (l2mc)
  handoff: b0 l2mc_lane: PASS (l2mc_lane-b0)
  handoff: b0 l2mc_update: PASS (l2mc_update)
  handoff: b0 l2mc: OPEN (l2mc-b0)

Each revision's folder holds 293 MB. ``make signoff`` itself ended with
exit status 2 because of the B0 flat-timing rule, so this run is not the
release run; run 013 repeats it on commit ``50c9a8f``.
