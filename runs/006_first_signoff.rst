============================
006 First whole sign-off
============================

1 Purpose
=========

After the lane's slot gate change, the lane's denser M5 straps and the
top's clock balance change, every level was rebuilt from synthesis to GDS
(``make layout``) and the sign-off command was run whole on each level, in
both modes and at every corner.

2 Verdicts
==========

The verdicts are below. Timing rests on the typical-only SRAM views with a
10% derate, and power and IR drop on the SRAMs' stated powers, so those
figures are estimates.

================  =====================  ===========  ==========  ==========  =========  ==========
Level             Verdict                Setup (ps)   Hold (ps)   Power (mW)  IR drop    Cell area
================  =====================  ===========  ==========  ==========  =========  ==========
``l2mc_update``   SIGNOFF PASS           +4.4         +13.3       24.2        0.40%      1,200.5
``l2mc_lane``     SIGNOFF PASS           +16.1        +9.7        61.1        under 1%   3,287.5
``l2mc``          FAIL, items pending    -14.6        -0.3        n/a         under 1%   n/a
================  =====================  ===========  ==========  ==========  =========  ==========

The partitions' runs were made with ``--record`` and gave SIGNOFF PASS, with
27 checks passed and the rest not applicable. Their figures stand in
``runs/signoff.csv``.

3 Lane
======

The first whole run of the rebuilt lane passed every check but two, whose
pending rows had nothing left to fail under them: the mutants (30 of 30 and
20 of 20 caught after the bench's new cases) and the static drop, which the
M5 straps at half the pitch brought under 1% from 1.0019%. Its rows were
removed, and a second whole run with ``--record`` gave SIGNOFF PASS, with 27
checks passed and the rest not applicable.

4 Top
=====

The top's run, on the layout of top run 18, failed on the items below,
which stand in ``signoff/pending``.

::

  fail setup/func/SS: -0.014601 ns (at least 0), req1_data[56] to u_request1.lane_data[56]$_DFFE_PP_/D; 189 of 6713 endpoints miss, by 0.7442 ns in all
  fail hold/func/FF: -0.000299 ns (at least 0), req2_data[6] to u_request2.lane_data[6]$_DFFE_PP_/D; 1 of 6711 endpoints miss
  fail port_buffers: 1 ports meet logic with no buffer or pad between: req3_data[48]

The request inputs miss because the top's registers are balanced to the
lanes' trees, which grew from 291 to 333 ps at SS when the lanes' SRAM clock
pins got their own buffers, so the top's clock reaches the request
registers about 600 ps after the pin, and the 5% derates on the unshared
parts of that tree take more than the 291 ps window leaves. The top's own
report of run 18 read -8.4 ps, and sign-off -14.6 ps. The routed fix-up of
the request inputs replaced the input buffer of ``req3_data[48]``.

The kit's DRC deck found 6 M4 spacing markers (40 nm) at (153.60, 386.21)
and (153.60, 391.01) in the top's merged GDS, within lane 1's area, which
neither partition's own run shows. The run's verdict line is below.

::

  SIGNOFF FAIL l2mc (not signed off): 7 passed; failed: equiv, rtl, placement, macros, grid, routing, antenna,
  power, ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals, record; open: structure,
  crossings, drc, slack, electrical, levels

Every check listed as failed there except ``record`` failed only because its
pending row, written before the top was routed, had nothing left to fail
under it; those rows are gone. The throughput and latency goals pass.

The run also found two faults of the configuration, fixed since: the
register port's address bits 1:0, which the specification ignores, were not
listed as unread, and a shift-mode reset crossing entry matched nothing,
because shift mode is not searched. The top's gate simulation, bench,
coverage, mutants (29 of 30, the survivor being the clear's row order),
routing, LVS, power and IR checks passed.

5 Not run
=========

The top's whole run was not repeated after the lane's passing run, so its
``levels`` item stays pending.
