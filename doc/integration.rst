==================================
Dandenong-L2MC integration notes
==================================

1 Placement in the chip
=======================

Dandenong-L2MC is one hard block of 290.52 um by 551.88 um, placed once for
each ingress pipeline, eight to a switch. Its parser request pins lie on the
west edge, its replication-engine result pins on the east edge, and its
register port, ``axi_clk`` and the resets on the south edge. ``clk`` enters on
the west edge at about half the block's height, beside the update partition,
which keeps the block's clock tree short. Scan pins lie on the north
edge. Signals route up to M7 inside the block, and M8 and M9 carry the supply
straps, which the chip grid feeds.

The pins lie on the edges and layers below, as the LEF abstract gives them.
Lane ``L``'s request and result pins stand level with that lane, lane 0
northmost.

==========================  =====================================  =======================  =====
Interface                   Pins                                   Edge                     Layer
==========================  =====================================  =======================  =====
Parser request              ``reqL_valid``, ``reqL_data``,         west                     M4
                            ``reqL_ready``
Core clock                  ``clk``                                west, beside the update  M4
                                                                   partition
Replication result          ``resL_valid``, ``resL_data``,         east                     M4
                            ``resL_ready``
Register port               ``s_axi_*``                            south, middle half       M5
Register clock and resets   ``axi_clk``, ``rst_n``, ``axi_rst_n``  south, centre            M5
Scan                        ``scan_en``, ``scan_in``,              north                    M5
                            ``scan_out``
Supply                      ``VDD``, ``VSS``                       straps over the die      M9
==========================  =====================================  =======================  =====

2 Clocks
========

The block comes in two speed grades, signed off on the same layouts
(Dandenong-L2MC implementation plan, section 10): ``clk`` at 1.2 GHz and
``axi_clk`` at 600 MHz, or ``clk`` at 1.3 GHz and ``axi_clk`` at 650 MHz.
The chip clock controller delivers ``axi_clk`` divided by 2 from ``clk``,
with the rising edges of ``axi_clk`` aligned to every second rising edge of
``clk`` at the pins, although the two pins lie on different edges. The two
clocks must come from one source, because paths between them inside the
block are timed as synchronous single-cycle paths. In scan shift, both
clock pins take the tester's 100 MHz clock with the same edges, at either
grade.

In the constraints, ``axi_clk`` is a clock generated from the ``clk`` pin
and divided by 2, and every path between the two domains is timed as one
``clk`` cycle (833 ps or 769 ps), with the 25 ps setup and 8 ps hold
uncertainty of both clocks. The timer finds no path from ``clk`` to the
``axi_clk`` pin, so the latency of ``axi_clk`` is that of the block's own
tree alone. The block's sign-off thus took the two rising edges as exactly
aligned at the pins, and any skew that the chip's clock tree leaves between
them comes off the slack of the paths between the domains. The Liberty
views hold only the arcs at the pins, not these paths, so timing on the
views can't check that skew. Flat timing on the hand-off's netlists and
parasitics can (section 5.3).

One set of constraint files serves both grades. The Tcl variable
``::L2MC_GRADE`` (or the environment variable of that name), 1200 or 1300,
selects the periods and the budgets, and the constraints stop with an error
if it is unset. The hand-off gives each mode's constraints at each grade
with the variable set in their first lines (section 5.1).

The port budgets below are measured from the mean clock arrival at the
block's port registers, and each keeps its share of the period at both
grades. The block's timing views carry the clock insertion delay, which the
chip's clock tree must balance. Release 1.2 builds the top's clock in three
parts (plan, section 10.3): the partitions hang on a trunk of their own, the
top's tree serves the top's registers alone, and the west request registers
have a tree of their own, set about 20 ps ahead of the top's mean latency.
The tree from the ``clk`` pin to the top's registers takes about 510 ps at
SS (run 017).

===================  =============  =================  =================
Interface            Clock          1.2 GHz grade      1.3 GHz grade
===================  =============  =================  =================
Parser request       ``clk``        542 ps             500 ps
Replication result   ``clk``        380 ps             351 ps
AXI4-Lite            ``axi_clk``    670 ps             618 ps
Other ports          ``clk``        417 ps             385 ps
Scan                 both           4.0 ns at 100 MHz  4.0 ns at 100 MHz
===================  =============  =================  =================

The figures are the input and output delays, maximum. Minimum delays are
0 ps. Each input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and each
output as loaded with 10 fF. Outside scan shift, the scan pins and
``scan_en`` have the other ports' budget on ``clk`` (scan chain 11 on
``axi_clk``). The constraints set the port delays through the sign-off
command's SDC helper (``at_mean_arrival``), so a chip flow that reads them
needs that helper, or must set the same delays against the registers' mean
clock arrival.

3 Resets
========

``rst_n`` and ``axi_rst_n`` are low active and may be asserted at any time.
Each is synchronized inside the block and must be held low for at least four
cycles of its clock. After ``rst_n`` is released, the block clears its tables
for 256 cycles of ``clk`` and only then raises ``reqL_ready`` and accepts
register transfers. Software polls ``STATUS`` bit 0 and then programs the
tables again, because a core reset empties them.

4 Software
==========

Commands are issued one at a time through ``CMD_DATA0``, ``CMD_DATA1`` and
``CMD``, and their end is seen in ``CMD_STATUS``. A MAC entry must be written
before the IP groups that share it are inserted with the MAC update bit set,
and that bit must only be set where the named MAC location holds the group's
MAC. VLAN rows are written whole, so software keeps a copy of the VLAN table.
At most one table write reaches the lanes every 125 cycles, so the row writes
of one command, and of consecutive commands, are at least 125 cycles of
``clk`` apart, and a command that writes n rows takes at least 125 (n - 1)
cycles.

5 Hand-off
==========

5.1 Contents
------------

Each revision (A0 and B0) is delivered in a folder of its own
(``build/handoff/a0`` and ``build/handoff/b0``), with one folder for each
level. ``make handoff`` builds the layouts of both revisions and copies
their views, with the reports of their sign-off runs, which ``make signoff``
writes. The levels of each revision come from the layouts and sign-off runs
below.

===============  ============================  ======================  ============================  ========================
Level            A0 layout                     A0 sign-off runs        B0 layout                     B0 sign-off runs
===============  ============================  ======================  ============================  ========================
``l2mc_lane``    A0 lane                       ``l2mc_lane``,          A0 lane with the lookup       ``l2mc_lane-b0``,
                                               ``l2mc_lane_1300``      result change (section 7)     ``l2mc_lane_1300-b0``
``l2mc_update``  A0 update partition           ``l2mc_update``,        the same files as A0          ``l2mc_update``,
                                               ``l2mc_update_1300``                                  ``l2mc_update_1300``
``l2mc``         A0 top, with the A0 lanes     ``l2mc``,               A0 top with the insert        ``l2mc-b0``,
                                               ``l2mc_1300``           failure flag, with the B0     ``l2mc_1300-b0``
                                                                       lanes
===============  ============================  ======================  ============================  ========================

The first run of each pair signs the layout off at 1.2 GHz, the second the
same layout at 1.3 GHz.

Each level's folder holds the files below, where ``LEVEL`` is the level's
name.

===================================================  ===========================================================
File                                                 Content
===================================================  ===========================================================
``LEVEL.gds``                                        layout; the top's holds its partitions' layouts
``LEVEL.def``                                        routed layout, as sign-off read it
``LEVEL.lef``                                        abstract
``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``  timing models at SS, TT and FF
``LEVEL.v``                                          final netlist
``LEVEL.spef``                                       parasitics of sign-off's extraction (section 5.2)
``constraints/LEVEL_MODE_1200.sdc``                  constraints of mode ``func`` or ``shift`` at the 1.2 GHz grade
``constraints/LEVEL_MODE_1300.sdc``                  the same constraints at the 1.3 GHz grade
``signoff/report.json``                              sign-off report at 1.2 GHz: verdict, figures, every check and its items
``signoff/timing/MODE/CORNER/*.rpt``                 worst setup and hold paths of each mode at SS, TT and FF, at 1.2 GHz
``signoff/ir/VDD.log``, ``VSS.log``                  static drop of each rail at 1.2 GHz
``signoff_1300/``                                    the same reports of the same layout's sign-off at 1.3 GHz
===================================================  ===========================================================

Each constraint file is the project's file for its level and mode, with
``set ::L2MC_GRADE`` and the grade in its first lines (section 2), so the
two grades' files differ only there. The models, the netlist, the SPEF and
the layout are the same at both grades.

Each revision's ``summary.txt`` is generated with the copy. It gives each
level's two sign-off runs, their verdicts and the checks that did not pass, and
lists every file with its size and SHA-256. The copy fails, and leaves no
folder, if a file is missing, if a level's GDS, DEF or constraints differ
from those that its sign-off run read, or if a run's verdict is other than
PASS or OPEN. A hand-off thus always holds the reports of exactly the
layouts that it delivers.

5.2 Parasitics and timing views
-------------------------------

The SPEF of each level is the one that sign-off extracted from the level's
DEF with OpenROAD's extractor and the platform's rules. Sign-off judged the
level's timing, power and drop on it, and the project's flat timing across
the levels reads it too. ASAP7 has one set of extraction rules, so
sign-off's files for SS, TT and FF are the same, and the hand-off carries
it once. The router's own extraction, on which the flow closed the layouts,
reads more capacitance: 6.5% more on the top of run 006 (37.15 against
34.9 pF, and up to 25% more on leaf clock nets, run 007). On top run 25,
the flow's final report on it read the top's setup 7.4 ps worse than
sign-off did (run 009).

The Liberty views are those that the flow wrote, one corner a session, from
the router's extraction and the functional constraints without their
driving cells. They are handed off as built, and not written again from
sign-off's extraction, because the top's sign-off runs read exactly these
models for the partitions, so the top's verdict holds for the files
delivered. Sign-off does not judge a block's models against its layout.
The models therefore rest on the router's heavier wires, and where they and
the SPEF disagree, timing on the netlists and the SPEF is the reference. On
them, the project's flat timing read setup +2.3 ps at SS and hold +3.6 ps
at FF, the top's own sign-off figures (run 015). Release 1.1 rebuilt the
partitions' clock trees around the SRAM clock gates, so every partition and
top view differs from release 1.0's. Root buffers hold each partition's
mean register latency within 2 ps of release 1.0's at SS, and each port's
registers within 14.5 ps on average (run 014).

The netlist is the flow's final one. Sign-off's export of the same DEF
differs from it only in the order of the pins within an instance, so the
names of the SPEF fit it.

5.3 Use in chip integration
---------------------------

The chip places ``l2mc`` by ``l2mc.lef``, merges ``l2mc.gds``, which holds
the partitions, and times the block by ``l2mc_slow.lib``, ``l2mc_typical.lib``
and ``l2mc_fast.lib`` against the budgets of section 2. The constraints by
mode are those that the block's sign-off read, and give its clocks and
budgets as the chip must meet them.

Timing through the block's inside paths, such as the paths between ``clk``
and ``axi_clk`` (section 2), needs the flat netlist. The chip then reads the
three levels' netlists, links ``l2mc``, and reads ``l2mc.spef`` for the top
and ``l2mc_lane.spef`` and ``l2mc_update.spef`` under their instances
(``u_lane0`` to ``u_lane3`` and ``u_update``). The partitions' folders serve
this. Each corner is timed in a session of its own, because a session that
holds several corners mixes their latencies in the generated ``axi_clk``.

6 Power grid
============

Release 1.2 (runs 019, 021 and 022, with the same figures) changes the figures
below: the block draws 199.2 mW at 1.2 GHz and 215.4 mW at 1.3 GHz on the
bench's workload (a lane 46.0 and 49.8 mW, the update partition 8.4 and
9.0 mW), and the top's grid drops
0.71% (VDD) and 0.76% (VSS) at 1.2 GHz and 0.77% and 0.82% at 1.3 GHz by
``make top-drop``; the lane's grid 0.48% and 0.52%, the update partition's
0.39% and 0.42% by sign-off. All are estimates on the SRAMs' stated powers.
The tables of this section give release 1.1's figures (run 015).

The block's supply pins are its M9 straps, 2.0 um wide, each net's at a
pitch of 10.8 um over the whole die (Dandenong-L2MC implementation plan,
section 8). The drop was analysed with the chip grid feeding each strap
every 50 um along it, at the feed points below, the VSS points 25 um off the
VDD ones. The chip's grid must feed the block at least as densely.

=====  ================================  ========================================  ======
Net    M9 straps                         Feed points along each strap              Points
=====  ================================  ========================================  ======
VDD    27, from x = 7.54 um, 10.8 apart  y = 25 um to 525 um, every 50 um          297
VSS    27, from x = 4.54 um, 10.8 apart  y = 50 um to 550 um, every 50 um          297
=====  ================================  ========================================  ======

The static drop limit is 2% of the supply on each rail, shared as 1% for
each partition, measured from its own M6 pins, and 1% for the top, measured
from the feed points (Dandenong-L2MC implementation plan, section 8). The
drop of the chip's own grid above the feed points comes on top of it. The
figures of run 015, on the bench's workload with the SRAMs' stated powers,
are estimates and are given below.

=====  ======  ================  ======  ============  ==============
Rail   Lane    Update partition  Top     Lane and top  Update and top
=====  ======  ================  ======  ============  ==============
VDD    0.48%   0.65%             0.39%   0.87%         1.04%
VSS    0.29%   0.57%             0.63%   0.92%         1.20%
=====  ======  ================  ======  ============  ==============

The top's figures are those of the project's own analysis (``make
top-drop``), which spreads each partition's current over the vias on its M6
supply pins. Sign-off's analysis draws each partition's power at one M1
node at its centre, where the top has no M1, and reads 2.52% (VDD) and
2.86% (VSS) there, so the top's drop check stays open under a 'tool:' row
of the pending list and the top's verdict is OPEN (run 015).

The block draws 199.8 mW on the bench's workload at 1.2 GHz, against
275.7 mW in release 1.0, because each SRAM's clock is gated by its chip
enable. A lane draws 46.2 mW and the update partition 8.3 mW (run 015).
These figures are estimates on the SRAMs' abstract views and stated
powers, and they follow the workload: a lane's group-mask and VLAN SRAMs,
and all of the update partition's, are clocked only in the cycles that
access them (Dandenong-L2MC implementation plan, section 8.1), so a
workload with more updates draws more.

7 Revision B0
=============

In release 1.2 (runs 019, 021 and 022), B0 was made
again on the rebuilt A0: ``l2mc_lane-b0`` and ``l2mc_lane_1300-b0`` PASS, ``l2mc-b0`` and ``l2mc_1300-b0`` OPEN on the
drop's 'tool:' rows only, setup +26.5 ps (1.2 GHz) and +4.5 ps (1.3 GHz),
hold +3.9 ps; the changed paths keep 82.6 ps (merge) and 232.9 ps (status
read) at 769 ps and 146.6 ps and 296.9 ps at 833 ps by flat timing
(run 022; 233.4 ps and 297.4 ps in run 021); 2 spares in each lane and 26
in the top, seven of them from a spare cluster that run 022 adds beside the
status registers.
The table at the end of this section gives release 1.1's figures (run 015).

B0 is A0 with two changes, each made in metal from spare cells placed in A0
(Dandenong-L2MC interface specification, section 9). The lane change is
made on A0's routed lane and the register change on A0's routed top, and
the update partition is A0's in both revisions. B0's sign-off runs hold
A0's placement, layers below M1, pins, outline and clock tree unchanged, so
the abstract, the pins and their budgets, the clocks and the power grid of
sections 1, 2 and 6 are those of A0. The changes that integration sees are
below.

===================  =============  =========================================================  =============
Change               Level          Effect                                                     Specification
===================  =============  =========================================================  =============
Lookup result        ``l2mc_lane``  an IP miss whose MAC entry hits with an alias count of 2   section 9.1
                                    or more takes ``router`` alone as its mask; the class
                                    stays 1 and the aliased bit stays set, so the result
                                    word tells the case apart
Insert failure flag  ``l2mc``       ``CMD_STATUS[8]`` is set when an IP insert ends with       section 9.2
                                    result ``full``, and stays set until software clears it
===================  =============  =========================================================  =============

The replication engine receives the changed masks on the same pins and in
the same cycle as in A0, since B0 keeps A0's latency and throughput. The
flag is cleared by a write to 0x01C with WSTRB[1] set and WDATA[8] at 1,
and by ``axi_rst_n``, and it is kept through ``rst_n``. Software written for
B0 runs on A0 unchanged, because A0 reads bit 8 as 0 and ignores the
clearing write with OKAY (Dandenong-L2MC interface specification, section
6). A0 left the paths of both changes at least 200 ps of setup for them:
297.6 ps in the lanes' merge stage and 246.7 ps on the status read path, by
flat timing (run 015). B0's own figures and verdicts are those of its
sign-off runs, which its hand-off folder carries with its ``summary.txt``.
In run 015 they were as below.

==============================  ==================================================================
Item                            B0, run 015
==============================  ==================================================================
Sign-off verdicts               ``l2mc_lane-b0`` PASS, ``l2mc_update`` PASS, ``l2mc-b0`` OPEN on
                                the drop's 'tool:' rows (section 6), as A0's top
Setup at SS / hold at FF        lane +4.6 / +7.9 ps, top +2.4 / +3.6 ps (A0: lane +4.6 / +7.9 ps,
                                top +2.3 / +3.6 ps)
Changed paths, setup at SS      merge stage 117.4 ps, status read 246.2 ps by flat timing; the
                                flag's set path +100.6 ps on the router's extraction
Power on the bench's workload   lane 46.1 mW, top with its partitions 199.7 mW (estimates)
Spare cells used                2 in each lane, 26 in the top; no cell added, removed, moved or
                                resized
Layers below M1                 unchanged at the lane and the top
==============================  ==================================================================

Integration therefore reuses A0's floorplan, power connections and clock
budgets for B0 unchanged, swaps the GDS, netlist, SPEF and timing models of
``l2mc_lane`` and ``l2mc``, and keeps ``l2mc_update``'s files.
