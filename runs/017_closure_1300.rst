================================
017 Closure at the 1.3 GHz grade
================================

1 Purpose
=========

The rebuild of release 1.2 with the flow constrained at 769 ps, and the
top's clock change that run 016 decided, judged level by level at the
1.3 GHz grade. Each attempt was built in the working checkout (partitions
with ``make views-l2mc_lane views-l2mc_update``, the top with ``make
views-top-l2mc``), and judged by sign-off's timing of each level at
1.3 GHz (``signoff run signoff/LEVEL_1300.toml --only timing`` with its own
``--out``), flat timing and ``make slack-classes``. The partitions were
built once, in attempt 1, and the top four times.

2 Attempts
==========

=========  =========================================  ==================  ==================  ======================
Attempt    Change                                     Top, setup / hold   Flat, setup / hold  Top registers' mean
                                                      at 769 ps           at 769 ps           latency, SS / FF
=========  =========================================  ==================  ==================  ======================
Release    release 1.1 (run 016)                      -30.6 / +3.6 ps     -30.6 / +3.6 ps     500.8 / 285.7 ps
1.1
1          flow constrained at 769 ps, no clock       -25.7 / -33.0 ps    -25.7 / -30.7 ps    586.5 / 333.6 ps
           change (commit ``28866e5``)
2          partitions on a trunk of their own, the    -3.2 / -46.4 ps     -3.2 / -46.4 ps     518.9 / 302.1 ps
           top's tree for its registers alone
3          attempt 2 with the route ECO's clock       -3.3 / -3.7 ps      -3.3 / -3.7 ps      518.9 / 302.2 ps
           moves kept to a leaf of the same clock
           and gates (commit ``bb483eb``)
4          attempt 3 with the west request            +4.5 / +3.9 ps      +4.5 / +3.9 ps      510.8 / 290.3 ps
           registers on their own tree, 20 ps ahead
           of the mean (commit ``7c964f3``)
=========  =========================================  ==================  ==================  ======================

The partitions of attempt 1 pass at 1.3 GHz: the lane at +15.4 / +8.2 ps
and the update partition at +18.3 / +12.8 ps (release 1.1: +4.6 / +7.9 ps
and -25.4 / +12.1 ps). Repair at 769 ps closed the update partition's probe
row path, the result buffer's internal paths, the counter read path into
the read data register and the counter events, and the status read path
keeps 217.3 ps of the B0 reserve (attempt 4: 233.0 ps; the merge stage
254.7 ps).

Failing endpoints by class in flat timing (SS setup, FF hold):

=========  ======================================  ==================================
Attempt    Setup                                   Hold
=========  ======================================  ==================================
1          west ports: 111, -25.7 ps, -743.8 ps    west ports: 54, -9.6 ps, -92.4 ps;
                                                   scan hops of ``u_request2``: 5,
                                                   -30.7 ps, -74.5 ps
2          west ports: 10, -3.2 ps, -10.3 ps       west ports: 21, -3.7 ps, -29.7 ps;
                                                   ``u_request2`` registers on
                                                   ``axi_clk``: 4, -46.4 ps
3          west ports: 14, -3.3 ps, -11.6 ps       west ports: 21, -3.7 ps, -30.3 ps
4          none                                    none
=========  ======================================  ==================================

3 Causes
========

**Attempt 1.** With the flow at 769 ps alone, every class closed except the
west ports, as run 016's calculation expected. The top's tree came out
86 ps longer at its registers than release 1.1's, since the tree builder
balanced them to the rebuilt partitions' insertion delay, and the window
narrowed with it.

**Attempt 2.** The partitions' clock pins leave the clock net before the
tree and hang after it on a trunk of their own (a BUFx24 beside the clock
port and a tree built on that net alone). The top's registers came 68 ps
earlier than in attempt 1, and the lanes' registers with them: the top's
own tree, for its 2,600 registers across the die, is itself about 510 ps
deep at SS (its leaves sit 8 to 10 buffers from the port), so the cut of
120 ps or more that run 016 named could not come from the partitions'
insertion delay alone. The lanes' registers now come 9 ps ahead of the
top's (mean of all registers 509.6 ps against the top's 518.9 ps), so the
paths between them keep their margins (section 4).

The hold misses of attempt 2 were not the window: the route ECO moves a
short hold end's register to an earlier clock leaf within 30 um, and on
this tree the nearest earlier leaves beside lane 2's request strip were the
register port's gated ``axi_clk`` leaf. Two request registers moved onto it,
and sign-off timed their scan hops in ``axi_clk``. A register now moves only
to a leaf with the same clock port and the same gates on its way. Release
1.1's two moves were to ``clk`` leaves.

**Attempt 3.** With the ECO fixed, -3.3 / -3.7 ps remain, all on west ports.
Lanes 2 and 3's registers stood 17 ps after the top's mean, lanes 0 and 1's
8 ps before it, and their windows (setup plus twice the hold) were -7.7 and
-1.3 ps against +4.4 and +10.5 ps. A register ahead of the mean by d ps
captures d ps earlier at SS and 0.57 d at FF, so its window gains
2 x 1.05 x 0.57 d - 0.95 d = 0.25 d ps, or 0.43 d ps with the hold cells'
ratio of 2.3 in place of 2.

**Attempt 4.** The west request registers get a tree of their own, whose
root the tree step delays with buffers until they stand ``TOP_WEST_EARLY``
(25 ps) ahead of the top's mean at SS (``flow/scripts/top_cts_repair.tcl``).
They came out 20.1 ps ahead at SS and 19.9 ps at FF, within the clock
check's spread of 5% of the period about the mean. Sign-off's timing of the
top at 769 ps then reads +4.5 / +3.9 ps.

4 Paths between the top and the lanes
=====================================

Attempt 4, flat timing at 769 ps (``flat_timing:`` lines of ``make
flat-timing``), worst slack over the four lanes:

==========================================  ==================  ==================
Paths                                       Setup at SS         Hold at FF
==========================================  ==================  ==================
Request port to its lane                    +77.2 ps            +28.9 ps
Result buffer to its lane (credit)          +171.3 ps           +50.2 ps
Lane to its request port (``req_ready``)    +44.9 ps            +97.7 ps
Lane to its result buffer                   +109.8 ps           +37.0 ps
Lane to the counters (events)               +90.9 ps            +72.1 ps
==========================================  ==================  ==================

Hold does not depend on the period, so these hold figures hold at 1.2 GHz
too. Release 1.1 kept +79.3 ps of hold from the request ports into the
lanes (run 016); the west registers' lead of 19.9 ps at FF accounts for
about 21 ps of the difference, and the rest was not traced.

5 Not done
==========

The top's registers' mean latency was not cut (510.8 ps at SS against
release 1.1's 500.8 ps); the west window was won by the registers' lead
over the mean and by repair at 769 ps, and the top's margins are as thin as
release 1.1's (+4.5 / +3.9 ps). A shallower tree for the top's own
registers (a tree for each strip from a trunk) was not tried.
