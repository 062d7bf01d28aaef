====================================
007 Top closure and the lane's DRC
====================================

1 Purpose
=========

Run 006 left the top with setup and hold misses at the request inputs, a
request port without its input buffer, M4 spacing markers inside lane 1 and
the drop analysis fed over whole M9 straps. This run mended each and ran
the sign-off command whole on every level again. Timing rests on the
typical-only SRAM views with a 10% derate, and power and drop on the SRAMs'
stated powers, so those figures are estimates.

2 Lane
======

The merged top GDS of run 006 showed six M4.S.2 markers (40 nm horizontal
spacing) at x = 153.60 um, in lane 1. A check of M4 spacing across the
whole lane GDS found 18 such places, all at x = 135.892 um in lane
coordinates, the pin edge of the two mirrored SRAMs ``u_vlan0`` and
``u_mac0``. The lane's M5 strap there takes the SRAMs' M4 supply stripes by
vias whose M4 pad ends 36 nm from the wire that leaves each pin. The router
does not see it, and the lane's own sampled DRC never drew that window.

The grid script now removes every M4 to M5 via within 60 nm of an SRAM's
pin edge (110 in the lane, none in the update partition). The lane's GDS
then had no M4 pair closer than 40 nm, and its drop stayed at 0.42%.

The flow's copy of the lane's constraints also asks the merge stage for
215 ps more than the clock (``set_max_delay 618`` from its registers into
the result queue), for the B0 gates, which run 006 left 196.4 ps of slack
there, flat. The rebuilt lane reads 338.8 ps in the block and 346.5 ps flat.

===========================  ===========  ===========
Lane                         Run 006      Run 007
===========================  ===========  ===========
Setup at SS (ps)             +16.1        +5.4
Hold at FF (ps)              +9.7         +11.4
Drop                         under 1%     0.42%
Power (mW)                   61.1         61.1
Cell area (um2)              3,287.5      3,322.7
===========================  ===========  ===========

Both partitions' whole runs with ``--record`` gave SIGNOFF PASS. The update
partition was rebuilt from the same inputs and its figures did not change.

3 Top timing
============

The request inputs' windows are about 15 ps wide at SS once the 5% derates
on a 600 ps tree are counted, and the router's own extraction read 6.5%
more capacitance than sign-off's (37.15 against 34.9 pF, leaf clock nets up
to 25% more), so the routed repair closed against wires sign-off does not
see: the top of run 006 read -8.4 ps in the flow and -14.6 ps at sign-off.
The route ECO (``top_route_eco.tcl``) now extracts the layout in an
OpenROAD session of its own, which equalled sign-off's net for net, and
trades each short port end against its other check:

- a cell of the path takes a faster or slower threshold if every path of
  the other check through it keeps its margin;
- the register at the end takes another flavour or size of its scan flop
  (the SLVT flop's setup time is some 9 ps shorter at the same hold time,
  the x4 sizes' hold time some 3 ps longer).

Its margins grow by what the session with both corners loaded reads better
than sign-off, one corner a session. The table gives the worst port ends
one corner a session on each layout, on OpenROAD's extraction.

=========  ===================================  ===========  ==========
Top run    Change                               Setup (ps)   Hold (ps)
=========  ===================================  ===========  ==========
18         run 006, the router's extraction     -14.6        -0.3
20         trades on OpenROAD's extraction      +3.2         +0.7
22         input buffers held, M8/M9 grid       -2.5         -1.2
24         margins by the reference offsets     -1.1         -0.6
25         wider base margins                   +0.8         +0.1
=========  ===================================  ===========  ==========

Sign-off of run 20 passed setup (+3.3 ps) and hold (+1.0 ps). Flat timing
across the levels, on each level's sign-off netlist and parasitics, read
+3.3 ps at SS and +1.0 ps at FF, and the B0 reserve 346.5 ps on the merge
stage and 301.2 ps on the status read path, which the flow now also asks
for 215 ps more than its clock cycle.

4 Port buffers
==============

Sign-off of run 20 still found ``req3_data[31]`` and ``req3_data[52]``
without an input buffer. The setup repair after resizing
(``top_post_resize.tcl``) had taken them, not the routed repair. Keeping
every buffer in all repairs (top run 21) missed setup by 92 ps, so the
ports' input buffers alone are held through the repairs, and the route ECO
may change their threshold. Top run 25 has no port without a buffer.

5 Drop
======

The top is now fed as the architecture gives, at points on its M9 straps
every 50 um along each strap (``signoff/l2mc_power.toml``, generated from
the routed DEF). Sign-off's drop analysis on run 20 read 10.6% (VDD) with
one point a bump and 6.79% with a point every 50 um on every strap. Its
voltage file lists each partition as one terminal on M1 at the partition's
centre, where the top has no M1, and the top's own cells sag towards those
points along the channels (0.666 V at x = 140 um against 0.697 V at the
die's edges). The analysis thus draws each partition's power at one node
rather than over its M6 supply pins, and the item stays pending with a
reason that starts with 'tool:'.

``make top-drop`` (``scripts/top_drop.py``) stands in. It solves the
top's grid from M6 up, read from the routed DEF, with each partition's
current spread over the vias on its M6 pins and each top cell's at the
nearest M6 node, with the platform's resistances. On run 20's grid it read
1.08% (VDD) and 1.25% (VSS), mostly along M9 and M7. The M8 and M9 straps
were widened to 2 um (their widest) at half the pitch, which brought it to
0.40% and 0.62% from 297 feed points a rail. The drop below M6 within the
top (rails and M5) is left out of that figure.

6 Sign-off of the last layout
=============================

The layout of top run 25 was signed off whole with ``--record``; the same
layout, rebuilt from a clean checkout, gave the same figures (run 008). The
verdicts are below.

================  ==============  ===========  ==========  ==========  ==========
Level             Verdict         Setup (ps)   Hold (ps)   Power (mW)  Cell area
================  ==============  ===========  ==========  ==========  ==========
``l2mc_lane``     SIGNOFF PASS    +5.4         +11.4       61.1        3,322.7
``l2mc_update``   SIGNOFF PASS    +4.4         +13.3       24.2        1,200.5
``l2mc``          open            +1.3         +0.6        276.0       2,761.3
================  ==============  ===========  ==========  ==========  ==========

The top's run with ``--record`` failed only on its pending ``record`` row,
written before it had a row to compare, and left the drop open:

::

  OPEN  ir  fail drop/VDD: 3.3367 % (at most 1), 23.4 mV at u_lane0 (145.26, 493.377)
            fail drop/VSS: 3.7907 % (at most 1), 26.5 mV at u_lane3 (145.26, 65.367)
  SIGNOFF FAIL l2mc (not signed off): 28 passed; failed: record; open: ir

Its figures stand in ``runs/signoff.csv`` and the row is gone from the
pending list. A whole run of the same layout after that (commit
``5c7c785``, without ``--record``) matched them and left only the drop
open:

::

  PASS  record  18 of 18 items passed
  SIGNOFF OPEN l2mc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The routing, DRC (336 sampled windows, no marker), LVS, electrical (every
port buffered), timing in both modes, crossings, levels and goals passed.

7 Not run
=========

The DRC deck ran on a sample of windows (336 of 1680 at the top), as the
command draws them; the whole-GDS check of M4 spacing is the only one that
covered every window.
