=============================
003 Partitions to GDS
=============================

1 Purpose
=========

The lane and the update partition were taken from global placement through
the designed clock tree, repair, routing to M6 and GDS, and their views were
written for the top. Each run below decided a setting or found a fault.

2 Runs
======

The runs are listed below. Timing is the flow's final figure after
extraction; the sign-off figures are in the notes. Run time is from the
floorplan to GDS on 4 threads.

=====  ================================  ===========  ===========  ========  =====  ======  ===========  ========
Run    Change                            Setup (ps)   Hold (ps)    Overflow  DRC    Cells   Area (um2)   Time
=====  ================================  ===========  ===========  ========  =====  ======  ===========  ========
L1     lane, designed tree only          -68.8        +10.0        n/a       n/a    n/a     n/a          CTS only
L3     lane, SLVT slot gate              +0.4         +6.3         0         0      17,856  3,281.6      2.1 min
L5     lane, gate drives its leaves      +4.8         +10.8        0         0      18,474  3,343.0      3.5 min
L8     lane, constraints of 17:11        +2.2         +4.4         1 edge    0      18,884  3,380.2      1.8 min
U1     update, hold margin 10 ps         +19.6        +9.4         5 edges   0      7,857   1,203.0      1.3 min
U2     update, SRAM clock buffers        +8.0         +13.4        2 edges   0      7,777   1,194.5      2.3 min
U4     update, constraints of 17:11      +11.3        +13.0        37 edges  0      7,785   1,200.5      1.1 min
=====  ================================  ===========  ===========  ========  =====  ======  ===========  ========

Overflow is counted against the router's adjusted capacity. The router
reported free tracks on each of those edges, and detailed routing came out
clean every time.

3 Causes and fixes
==================

Run L1 failed on ``upd_valid`` into the enable of the lane's slot clock gate.
The pin takes 583 ps of the cycle, the gate is clocked about 170 ps ahead of
its registers, and it needs about 69 ps of setup. The flow first closed it
by delaying the gate's clock (L3 to L8), which left the hold of ``upd_data``
into the slot register at +0.5 ps at FF in sign-off. The RTL now loads that
register from the registered pulse, one edge later, which removes the input
from the gate's enable.

In run U1, two SRAMs on one clock leaf gave 67 ps of clock slew at TT against
the limit of 60 ps; each SRAM now has its own clock buffer, hung from the
register tree next to it. U1 also stopped on a spare tie cell and its net
sharing one name, which the netlist reader refuses; the cell was renamed.

In run L7 (not kept), port buffers made don't-touch lost their sizing and
setup fell to -66.6 ps after the tree; the flow instead puts back any port
buffer that repair removes.

4 Sign-off
==========

Whole sign-off runs on the layouts of runs L5 and U2 passed every layout and
timing check. The lines below are from those runs.

::

  l2mc_lane    setup +10.2 ps  hold +7.7 ps  port skew 29.2 ps  clock slew 23.8 ps  IR drop 0.91%  DRC 0  LVS pass
  l2mc_update  setup +16.0 ps  hold +14.1 ps  clock slew 24.7 ps  IR drop 0.53%  DRC 0

Timing-only sign-off runs on L8 and U4 gave setup +5.5 ps and hold +0.5 ps
for the lane, and setup +4.4 ps and hold +13.3 ps for the update partition.
A whole run of the current layouts was not made. The lane has 4,685 hold
buffers, most of them on the scan chains, which adds about 17% of cell area.
The timing figures rest on the typical-only SRAM views with a 10% derate, so
they are estimates.

5 Not met
=========

In both whole runs, gate simulation failed because the bench judged the
result ports in the first cycles of reset, before reset had acted on a
random start. The unread inputs ``req_data[31:28]`` of the lane and
``cmd_inject[7]`` and ``cmd_inject[15]`` of the update partition fail the
structure check; the first are unread by specification.
