=====================================
009 Spares, top timing and top drop
=====================================

1 Purpose
=========

Run 008 left three items short of the specification. The spare clusters
held 1.32% to 1.41% of the final cell area against about 2%, and 969 of the
top's cells lay beyond 25 um of a cluster. The route ECO read the top's
request inputs 2.8 ps (setup) and 1.9 ps (hold) better than sign-off did,
so the flow could not predict the top's slack. The drop stand-in left out
the top's rails, M5 and cells. This run mended each and rebuilt every level
to GDS. Timing rests on the typical-only SRAM views with a 10% derate, and
power and drop on the SRAMs' stated powers, so those figures are
estimates.

2 Spare clusters
================

The clusters were sized on the cell area at global placement, before the
clock tree and repair, and the partitions' gate lists ran out
(``make spare-cells`` on run 008's layouts):

::

  FAIL   l2mc_lane      spares 44.0 um2 of 3322.7 um2 cell area, 1.32% (1.8% to 2.2%)
  FAIL   l2mc_lane      farthest cell rebuffer3048 33.0 um from spare_20, 2 beyond 25 um
  FAIL   l2mc_update    spares 16.9 um2 of 1200.5 um2 cell area, 1.41% (1.8% to 2.2%)
  FAIL   l2mc_update    farthest cell port_buffer1670 31.5 um from spare_09, 6 beyond 25 um
  FAIL   l2mc           spares 38.0 um2 of 2761.3 um2 cell area, 1.38% (1.8% to 2.2%)
  FAIL   l2mc           farthest cell load_slew3767 131.4 um from spare_06, 969 beyond 25 um

The cells beyond reach were repeaters that repair put where global
placement had left no cell: in the top's channels between partitions, and
beside the partitions' pins. The spare script (one script for every level
now, as is the scan stitch) was changed in three ways:

- The spare area is 2% of the final cell area, projected from the growth
  that run 008 measured from global placement to the routed layout (1.157
  for the lane, 1.125 for the update partition and 1.422 for the top, spares
  left out). The area left over by the common gate list goes to clusters as
  one more gate each.
- Every free row place counts as a cell to reach, so clusters also stand in
  the top's channels (soft blockages keep only global placement out).
- The gate list starts with the gates of the two B0 changes (plan, section
  9). Each lane cluster holds change 1's NOR2, INV and BUF. Each top cluster
  takes the next stretch of the list, nearest the status registers first.

The table compares the final layouts of run 008 and this run.

==========================  ===================  ===================  ===================
Final layout                Lane                 Update partition     Top
==========================  ===================  ===================  ===================
Clusters, run 008           26                   10                   44
Clusters, run 009           32                   14                   86
Gates a cluster, run 009    13 or 14             9 or 10              6 or 7
Share, run 008              1.32%                1.41%                1.38%
Share, run 009              2.00%                1.99%                2.00%
Farthest cell, run 008      33.0 um              31.5 um              131.4 um
Farthest cell, run 009      23.2 um              23.4 um              24.5 um
==========================  ===================  ===================  ===================

The clusters nearest each B0 change site on the final layouts hold the
gates that the change takes (``make spare-cells``):

::

  change level      site                                       cells  cluster          um  gates
  1      l2mc_lane  u_merge.use_group$_DFF_P_                      1  needs                NOR2 x1, INV x1, BUF x1
                                                                      spare_10       19.6  NOR2 x1, INV x1, BUF x1
  1      l2mc_lane  u_merge.merge_aliased$_DFF_P_                  1  needs                NOR2 x1, INV x1, BUF x1
                                                                      spare_05       10.7  NOR2 x1, INV x1, BUF x1
  2      l2mc       u_axi_regs.status_result[0..3]$_DFFE_PP_       4  needs                SDFH x1, NAND2 x2, NOR2 x2, NAND3 x1, NOR3 x1, AOI21 x1, OAI21 x1, INV x2
                                                                      spare_02       16.7  SDFH x1, NAND2 x1, NOR2 x1, NAND3 x1, NOR3 x1, AOI21 x1, OAI21 x1, INV x1
                                                                      spare_28       22.1  NAND2 x1, NOR2 x1, INV x1
  2      l2mc       u_axi_regs.s_axi_rdata[*]$_DFFE_PP_           32  needs                NAND2 x1, OAI21 x1
                                                                      spare_12       13.2  NAND2 x1, OAI21 x1

3 What predicts the top's slack
===============================

Sign-off, one corner a session, counts each clock's port delays from the
register nearest that corner's mean clock arrival. The route ECO's session
holds both corners and took one register for both. A port end follows that
register's late arrival at SS (setup) and its early arrival at FF (hold),
not its mean. On top run 25 the two read the same wires, derates and
partition views:

===================================  =================  =================
Clock arrival at the reference (ps)  SS early : late    FF early : late
===================================  =================  =================
Sign-off at SS, u_result2.port_data  566.94 : 647.41
Sign-off at FF, u_result1.store0                        325.46 : 369.50
ECO session, u_request3.skid_data    569.03 : 643.96    326.79 : 369.60
===================================  =================  =================

The session's register stood only 0.7 ps early of the mean at SS, but its
spread from early to late was 5.5 ps narrower, so it launched the request
inputs 3.45 ps early of sign-off's in late arrival, and 1.33 ps late in
early arrival at FF. Every clk port end moved with it: setup 3.1 to 3.6 ps
and hold 1.25 to 1.35 ps better than at sign-off. The ECO now adds exactly
those arrivals to its margins, for clk and axi_clk, and its base margins
fell from 3.5 and 2.0 ps to 1.0 ps each. The flow's final report now times
the routed top as sign-off does, on OpenROAD's extraction of its DEF, one
corner a session. On top run 25:

=====================================  ===========  ===========  ===========
Figure (ps)                            Setup at SS  Hold at FF   Off sign-off
=====================================  ===========  ===========  ===========
Sign-off                               +1.26        +0.61
ECO session, before                    +4.54        +1.80        +3.28, +1.19
Final report, before (router's RC)     -6.1         +0.8         -7.4, +0.2
Final report, after                    +1.26        +0.61        0.00, 0.00
=====================================  ===========  ===========  ===========

The router's own timer still reads some request ends more than a
picosecond away from sign-off, either way. On the first layout of this run
it read ``u_request2.lane_data[40]`` as met at FF, where OpenROAD read
-0.25 ps, so its last round left the end short. The ECO's later rounds now
also list the short ends in OpenROAD sessions of one corner each
(``eco_ends.tcl``) and give each a delay cell where its setup can pay for
one.

The table gives the top's rebuilds of this run. Top run 26 was the first
rebuild with the new spares and grid; sign-off stopped it at
``electrical``, as section 6 tells. Top run 27 buffered that input, and its
ECO left the end above short. Top run 28 is the ECO as it now stands; the
flow's figures are from ``make report-routed-l2mc``.

=========  ===============================  ============  ============  ============  ============
Top run    Change                           Flow setup    Flow hold     Sign-off      Sign-off
                                            at SS (ps)    at FF (ps)    setup (ps)    hold (ps)
=========  ===============================  ============  ============  ============  ============
26         spares, M5 at 2.7 um, new ECO    +5.05         +3.64         stopped       stopped
27         every data input buffered        +2.62         -0.25         not run       not run
28         ECO rounds timed as sign-off     +0.74         +1.87         +0.7          +1.9
=========  ===============================  ============  ============  ============  ============

On top run 28 the ECO moved the clocks of three request registers
(``u_request2.lane_data[40]``, ``[24]`` and ``[18]``) to the leaf net
``clknet_leaf_28_clk``, and gave two of them the fast threshold at the cell
before D:

::

  top_route_eco: u_request2.lane_data[40]$_DFFE_PP_ clocked from clknet_leaf_28_clk, its D driver faster: setup 8.39 ps at SS, hold 14.01 ps at FF
  top_route_eco: u_request2.lane_data[24]$_DFFE_PP_ clocked from clknet_leaf_28_clk, its D driver faster: setup 9.04 ps at SS, hold 13.25 ps at FF
  top_route_eco: u_request2.lane_data[18]$_DFFE_PP_ clocked from clknet_leaf_28_clk: setup 3.21 ps at SS, hold 14.25 ps at FF
  top_route_eco: eco_ends: min worst 1.87 ps at fast on the round3 parasitics
  top_route_eco: eco_ends: max worst 0.74 ps at slow on the round3 parasitics

The worst setup end at SS is now 0.74 ps, under the ECO's 3.1 ps margin,
which its last round, without new wires, could not recover. The margins at
the top stay thin.

4 The request inputs' window
============================

At SS, 81.3 ps of the request inputs' 291 ps budget is the reference
register's late arrival less the port register's early arrival, 78.5 ps of
it the 5% derates' spread over some 600 ps of tree. At FF hold pays 52.8
ps (44.3 ps of spread). The shared trunk's 14.75 ps of pessimism at SS is
not credited, because a port delay counts from the reference register's
clock pin, and sign-off picks the reference itself. The lever the reports
supported was to clock the request registers earlier, since the tree's
delay scales by 1.72 from FF to SS and the hold cells' by 2.1, so an
earlier clock should let repair drop more SS delay than it costs.

It was tried on this run's first top, in a build of its own, by taking one
buffer out of each of the four padding chains above the request registers
(trial 1), and that with a smaller branch head (trial 2):

=======================================  ===========  ===========  ===========
Figure (ps)                              Baseline     Trial 1      Trial 2
=======================================  ===========  ===========  ===========
Request registers' clock, SS, to mean    -5.6         -30.3        -3.5
Setup at SS, worst (request ends)        +5.05        +0.98        +1.51
Hold at FF, request ends                 +3.64        +5.35        +1.90
Hold cells on the request inputs         659          434          598
Port skew at SS (limit 41.65)            25.6         34.4         25.5
=======================================  ===========  ===========  ===========

Neither widened the window. Hold cells come in steps of 20 to 25 ps at SS
and are chosen after the tree on placement's wires, and the routed repair
cannot take them out again, so trial 1 ended 26.8 ps short of setup before
the ECO and no better than the baseline after it. A further step would
break sign-off's port skew limit. The change was left out of the flow.
Widening the window further would take a shallower tree overall (less
insertion delay for the derates to act on), which the partitions' own
insertion delay of about 350 ps at SS bounds.

5 Static drop at the top
========================

The sign-off command's analysis (version 1.6d) still draws each
partition's power at one node on M1 at the partition's centre, where the
top has no M1. Its voltage files on top run 28 list them so:

::

  VDD.voltage.csv:u_lane0,VDD,M1,145.2600,493.3770,0.676630
  VDD.voltage.csv:u_lane1,VDD,M1,145.2600,381.0570,0.678332
  VDD.voltage.csv:u_lane2,VDD,M1,145.2600,177.3030,0.679071
  VDD.voltage.csv:u_lane3,VDD,M1,145.2600,64.9830,0.676815
  VDD.voltage.csv:u_update,VDD,M1,145.4220,277.3770,0.688062
  VSS.voltage.csv:u_lane0,VSS,M1,145.2600,492.9930,0.023127
  VSS.voltage.csv:u_lane3,VSS,M1,145.2600,65.3670,0.026545
  VSS.voltage.csv:u_update,VSS,M1,145.4220,276.9930,0.012755

It reads 3.34% (VDD, at ``u_lane0``'s node) and 3.79% (VSS, at
``u_lane3``'s node), where the stand-in, with each partition's current on
the vias of its M6 pins, reads 0.40% and 0.62% for the whole top.

``make top-drop`` now solves the top's grid from the M9 feed points down to
its M1 rails, the M5 straps and via stacks included, with each top cell's
current (from the power per instance that sign-off writes) entering its
rails and each partition's current spread over the vias on its M6 pins. On
top run 25 it read 0.75% (VDD) and 1.05% (VSS): the rails of the west strip
beside lane 3 ran 5 um from the last M5 strap that the lanes' halos left.
The top's M5 straps are now at 2.7 um, as in the partitions.

The table gives the stand-in's figures on the layouts before and after.

=======================================  ===============  ===============
Stand-in reading                         VDD              VSS
=======================================  ===============  ===============
Run 008, from M6 up                      0.40%            0.62%
Run 008, down to the rails               0.75%            1.05%
Run 008's cells on the 2.7 um M5 grid    0.40%            0.70%
Top run 28, down to the rails            0.40%            0.62%
=======================================  ===============  ===============

On top run 28 the worst VSS node is on M1 at (80.46, 9.18) um, at
``clkbuf_leaf_11_axi_clk`` in the AXI strip. The levels' drops add, so each
rail drops the partition's own figure plus the top's: 0.32% + 0.40% (lane)
and 0.40% + 0.40% (update partition) on VDD, 0.46% + 0.62% and 0.39% +
0.62% on VSS, against the specification's 2%.

6 Other findings
================

- The first sign-off of this run's top failed ``electrical``:
  ``req3_data[48]`` drove two AO32 and an AO331 with no buffer between.
  Port buffering had left it out. The setup repair after resizing now
  gives every data input that still meets logic its own buffer first.
- The flow's copies of the constraints were rewritten whenever their make
  file changed, which would have made placement run again by date. They
  are now replaced only when their content changes.
- With the denser M5 grid the top's global route left 87 to 94 edges of
  overflow, in the AXI corner at x = 73 um, where the strap pairs' via
  stacks take M2 and M4 tracks. Detailed routing ended with no violation
  each time.

7 Sign-off of the rebuilt levels
================================

The partitions were signed off whole with ``--record`` on their rebuilt
layouts, and the top on top run 28:

::

  SIGNOFF PASS l2mc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l2mc_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.3386 % (at most 1), 23.4 mV at u_lane0 (145.26, 493.377) [open: tool: ...]
          fail drop/VSS: 3.7921 % (at most 1), 26.5 mV at u_lane3 (145.26, 65.367) [open: tool: ...]
  SIGNOFF OPEN l2mc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the levels' figures before and after.

================  ==============  ==============  ==============  ==============  ==============  ==============
Level             Setup at SS     Hold at FF      Cell area       Placed cells    Power           Verdict
================  ==============  ==============  ==============  ==============  ==============  ==============
Lane, run 007     +5.4 ps         +11.4 ps        3,322.7 um2     18,359          61.1 mW         PASS
Lane, run 009     +14.5 ps        +6.5 ps         3,348.3 um2     18,624          61.2 mW         PASS
Update, run 007   +4.4 ps         +13.3 ps        1,200.5 um2     7,785           24.2 mW         PASS
Update, run 009   +27.3 ps        +12.6 ps        1,215.2 um2     7,952           24.2 mW         PASS
Top, run 007      +1.3 ps         +0.6 ps         2,761.3 um2     21,063          276.0 mW        OPEN (tool)
Top, run 009      +0.7 ps         +1.9 ps         2,660.9 um2     20,319          275.7 mW        OPEN (tool)
================  ==============  ==============  ==============  ==============  ==============  ==============

The project's own checks on these layouts all passed:

=========================  ===================================================
Check                      Result
=========================  ===================================================
``flat-timing``            setup +0.7 ps at SS, hold +1.9 ps at FF; B0
                           reserve 319.4 ps (merge stage) and 267.8 ps
                           (status read path)
``timing-match-l2mc``      flow and sign-off equal within 0.01 ps at each
                           corner
``top-drop``               0.40% (VDD) and 0.62% (VSS)
``spare-cells``            2.00%, 1.99% and 2.09%; farthest cells 23.2, 23.4
                           and 24.5 um; every B0 site served
``scan-flush``             12 chains flushed
``reset-check``            13 control outputs known over 418 cycles
``vt-share``               SLVT 5.9% (lane), 7.1% (update), 14.5% (top)
``check-LEVEL``            utilization 53.4% (lane) and 55.1% (update) at
                           placement, channels 5.4 to 5.9 um, 0 failures
=========================  ===================================================

8 Not checked
=============

- DRC covers the command's sampled windows only. The whole GDS was not
  checked for M4 spacing again after this run's changes.
- The top's setup margin at SS is 0.7 ps. The ECO's last round could not
  bring the worst request end back to its 3.1 ps margin without new wires.
- The stand-in shares each partition's current equally among the vias on
  its pins, and takes M8 and M9 at M7's resistance.
- The request registers' earlier clock was tried on one placement only.
