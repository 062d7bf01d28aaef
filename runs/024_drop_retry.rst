======================================================
024 The tops' drop rows tried again on run 023's build
======================================================

1 Purpose
=========

The tops are open only on the static drop, under rows of
``signoff/pending`` whose reason starts with 'tool:'. The sign-off command
was installed afresh at version 1.6d, and its notes on closing were
corrected after the command's version 1.2. This run tries the drop again, and reads the
flow's partition views for the fault that those notes describe (a fast view
that takes the slow corner's clock-to-output when several corners are
loaded).

``signoff run signoff/NAME.toml --only ir --out DIR`` ran once for each of
the four top configurations, on the build of run 023 (commit ``bd66cba``),
each with its own output folder; ``l2mc`` ran alone, the other three side by
side. No layout, script or configuration was changed.

2 Results
=========

Each run was OPEN on both rows, with the figures and places of run 023::

  l2mc          fail drop/VDD: 2.5113 % (at most 1), 17.6 mV at u_lane0 (145.26, 493.377)
  l2mc          fail drop/VSS: 2.854 % (at most 1), 20 mV at u_lane3 (145.26, 65.367)
  l2mc-b0       fail drop/VDD: 2.5107 % (at most 1), 17.6 mV at u_lane0 (145.26, 493.377)
  l2mc-b0       fail drop/VSS: 2.8534 % (at most 1), 20 mV at u_lane3 (145.26, 65.367)
  l2mc_1300     fail drop/VDD: 2.716 % (at most 1), 19 mV at u_lane0 (145.26, 493.377)
  l2mc_1300     fail drop/VSS: 3.0867 % (at most 1), 21.6 mV at u_lane3 (145.26, 65.367)
  l2mc_1300-b0  fail drop/VDD: 2.7154 % (at most 1), 19 mV at u_lane0 (145.26, 493.377)
  l2mc_1300-b0  fail drop/VSS: 3.0861 % (at most 1), 21.6 mV at u_lane3 (145.26, 65.367)

The worst node is still each partition's single M1 node at its centre, so
the rows stay pending with their 'tool:' reasons; ``make top-drop`` and its
forms stand in, as in run 023 (0.71% / 0.76% at 1.2 GHz, 0.77% / 0.82% at
1.3 GHz, limit 1.0%). Each run took 11 to 13 minutes.

The flow already writes each partition's and the top's timing views one
corner a session, from constraints without a driving cell
(``flow/scripts/hand_off_views.tcl``, ``top_views.tcl`` and
``top_partition_views.tcl``). In run 023's lane views the first
clock-to-output arc of an output port starts at 380.5 ps in the slow view,
270.7 ps in the typical and 206.9 ps in the fast one, so the fast view does
not carry the slow delays. Sign-off times the top flat, so its hold figures
do not rest on these views in any case.

3 Open
======

- The tops stay open on the drop's 'tool:' rows; the stand-in passes.
