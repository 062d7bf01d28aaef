==========================
005 Top timing closure
==========================

1 Purpose
=========

Run 004 left the top 55.2 ps short of setup at SS and 6.8 ps short of hold
at FF. Runs 5 to 15 of the top found the causes and closed both, in the top's
own reports with the partitions' views and in flat timing.

2 Runs
======

The runs that decided something are below. Setup is at SS and hold at FF,
from the top's own reports with extracted parasitics.

=====  ==========  ===============  ===============  ===================  =======  =========================================
Run    Stage       Setup WNS / TNS  Hold WNS / TNS   Cells / area (um2)   Time     Outcome
=====  ==========  ===============  ===============  ===================  =======  =========================================
5      CTS         -2.3 / -29.7     -13.1 / -1687.5  n/a                  3:14     ``clk`` moved west, mean latency 592 ps
                                                                                   at this stage against 668; kept
6      CTS         -30.1            -25.6            n/a                  1:41     BUFx16f and BUFx24 trunk, latency 636 ps;
                                                                                   dropped
7      GDS         -54.7 / -1,101   +1.2             21,844 / 2,782       2:59     chain wires buffered in a zigzag of 12
                                                                                   stages (265 ps), scan_out -41.8 ps
8      GDS         -1.7 / -12.1     -4.5 / -10.5     21,621 / 2,768       2:10     chain wires held straight; flat -1.4 /
                                                                                   -7.0 ps on lane 0's scan input
11     GDS         +0.2             -4.3 / -18.8     22,144 / 2,823       3:38     repair with all gains, new partition
                                                                                   views
12     GDS         +1.1             +0.6             22,474 / 2,833       2:35     per-end fix-up added; flat +1.1 / +1.6
15     GDS         +1.9             +0.6             22,502 / 2,835       3:00     fix-up margin 5 ps; flat +2.3 / +3.4
=====  ==========  ===============  ===============  ===================  =======  =========================================

Every routed run had no router and no antenna violation. Run 15 gives the
figures below.

=====================  =====================  =====================  ==================
Analysis               Setup at SS (ps)       Hold at FF (ps)        Typical (ps)
=====================  =====================  =====================  ==================
Top, ``func``          +1.9                   +0.6                   +79.3 / +6.2
Top, ``shift``         +732.6                 +0.6                   +767.2 / +6.2
Flat, ``func``         +2.3                   +3.4                   not run
=====================  =====================  =====================  ==================

3 Causes and fixes
==================

The partition chain ports missed because each partition, with a 0 ps hold
window at its scan inputs, put five hold buffers (about 175 ps at SS) ahead
of its first chain flop. Partition scan inputs now take a 60 ps minimum
delay, which leaves two. Repair on estimated wires then buffered the top's
chain wires through the strips in a zigzag of 12 stages, so the channel
buffers are placed as straight chains of SLVT BUFx12f cells and held. Lane 0's
short wire gets three delay cells to give the partitions their 60 ps at FF.

The request inputs missed for three reasons. The south clock pin made the
tree climb to the die's centre first, so ``clk`` now enters on the west edge
at the update partition's height. The top's own reports read the
constraints before the wires and chose a reference register 11 ps off the
mean, which sign-off does not do. Routed repair could not share hold cells
between the skid and lane registers on one input net, so a second round
reads the constraints again on extracted wires, and a per-end fix-up mends
ends within 5 ps with faster or slower threshold cells or a delay cell (65,
8 and 29 cells in run 15).

Flat timing had measured from a mean that included the partitions'
registers, 9 to 23 ps earlier than the top's own. It now measures from the
top's registers, as the top's sign-off does, and prints both means.

4 Open
======

The margins are thin (+1.9 ps and +0.6 ps). A later change to the partition
clock trees raised the lane's insertion delay from 291 to 333 ps at SS and
the top's latency from 534 to 604 ps, which costs each top port path about
7 ps at SS and 4 ps at FF of derate. The lane's chain ends lie 35 to 55 um
from its scan output pins and meet the 600 ps budget by 3.0 ps. Sign-off was
not run on this layout.
