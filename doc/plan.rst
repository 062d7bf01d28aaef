==================================
Dandenong-L2MC implementation plan
==================================

1 Design
========

Dandenong-L2MC is the Layer-2 multicast resolver for one 3.2 Tb/s ingress
pipeline of a 25.6 Tb/s switch, built in ASAP7 at 1.2 GHz. Its behaviour at
the pins is given in the interface specification. This plan gives the levels,
the partition ports, the pipeline, clocking, floorplan and budgets.

2 Levels
========

The design has three signed-off levels, listed below.

===============  =========  =============  ===========================================  ===========
Level            Instances  Planned cells  Macros                                       Top layer
===============  =========  =============  ===========================================  ===========
``l2mc``         1          10,000 own     none                                         M7
``l2mc_lane``    4          21,000         4 x fakeram_256x128, 8 x fakeram_256x64      M6
``l2mc_update``  1          19,000         4 x fakeram_256x128, 1 x fakeram7_256x32     M6
===============  =========  =============  ===========================================  ===========

The lanes are ``u_lane0`` to ``u_lane3`` and the update partition is
``u_update``. The lane's SRAMs are ``u_ip0`` to ``u_ip3``, ``u_mac0``,
``u_mac1``, ``u_vlan0``, ``u_vlan1`` and ``u_mask0`` to ``u_mask3``, each an
``l2mc_sram`` wrapper. The update partition's are ``u_shadow0`` to
``u_shadow3`` and ``u_alias``.

3 Partition ports
=================

Every partition port is driven by a register, and every partition input is
captured by a register before any logic, so no combinational path crosses a
boundary. Pulses are one ``clk`` cycle wide.

3.1 Lane
--------

The lane's ports are below.

==================  =====  =====  ================================================
Port                Dir    Width  Description
==================  =====  =====  ================================================
``clk``             in     1      core clock
``rst_n``           in     1      core reset from the top's distribution register
``req_valid``       in     1      request from the top's request port
``req_data``        in     66     request word
``req_ready``       out    1      lane takes ``req_data`` where ``req_valid`` is high
``req_cleared``     out    1      level, high once the table clear has ended
``res_valid``       out    1      result to the top's result buffer
``res_data``        out    84     result word
``res_credit``      in     1      pulse, one buffer entry freed in the top
``upd_valid``       in     1      pulse, write slot broadcast
``upd_target``      in     4      target: IP way 0 to 3, MAC way 4 and 5, VLAN 6
                                  and 7, mask 8 to 11, profile 12
``upd_row``         in     8      row (profile index in bits 4:0)
``upd_data``        in     128    row data (64-bit macros and profiles take 63:0)
``evt_lookup``      out    1      pulse, one result written to the queue
``evt_ip_hit``      out    1      pulse, that result was an IP hit
``evt_mac_hit``     out    1      pulse, that result was a MAC hit
``evt_corrected``   out    1      pulse, that lookup corrected a single error
``evt_ecc_error``   out    1      pulse, that lookup met an uncorrectable error
``scan_en``         in     1      scan shift enable
``scan_in``         in     2      scan chain inputs
``scan_out``        out    2      scan chain outputs
==================  =====  =====  ================================================

``req_valid``/``req_ready`` is a valid/ready link whose ready is a register:
``req_ready`` high in a cycle promises that the lane takes the word offered in
that cycle. ``res_valid`` is sent only against a credit. The lane starts with
4 credits, spends one for each ``res_valid`` and regains one for each
``res_credit``.

3.2 Update partition
--------------------

The update partition's ports are below.

==================  =====  =====  ================================================
Port                Dir    Width  Description
==================  =====  =====  ================================================
``clk``             in     1      core clock
``rst_n``           in     1      core reset from the top's distribution register
``cmd_valid``       in     1      command offered
``cmd_ready``       out    1      idle and cleared: the command is taken
``cmd_op``          in     4      opcode
``cmd_way``         in     1      MAC way (CMD[4])
``cmd_mac_update``  in     1      MAC update (CMD[5])
``cmd_index``       in     10     CMD[25:16]
``cmd_data``        in     64     CMD_DATA1:CMD_DATA0
``cmd_inject``      in     16     ECC_INJECT[15:0]
``sts_done``        out    1      pulse, the command has ended
``sts_result``      out    4      result code, valid with ``sts_done``
``sts_cleared``     out    1      level, high once the table clear has ended
``upd_valid``       out    1      pulse, write slot broadcast
``upd_target``      out    4      as at the lane
``upd_row``         out    8      as at the lane
``upd_data``        out    128    as at the lane
``scan_en``         in     1      scan shift enable
``scan_in``         in     2      scan chain inputs
``scan_out``        out    2      scan chain outputs
==================  =====  =====  ================================================

``cmd_valid``/``cmd_ready`` is a valid/ready link whose ready is a register.
``upd_valid`` pulses are at least 125 cycles apart, the first one no earlier
than the end of the table clear. ``upd_target``, ``upd_row`` and ``upd_data``
hold their values from the cycle of a pulse until the next pulse, so a lane
may load them one cycle after it.

4 Clocks, resets and modes
==========================

``clk`` runs at 833 ps and ``axi_clk`` at 1,666 ps at the 1.2 GHz grade
(769 and 1,538 ps at the 1.3 GHz grade, section 10), ``axi_clk`` generated
from ``clk`` divided by 2 outside the block, with its rising edges on every second rising
edge of ``clk``. Transfers between the two domains are single-cycle
synchronous paths in the top, timed at 833 ps. A signal from ``clk`` to
``axi_clk`` is a level, held until the other side answers, because
``axi_clk`` samples only every second ``clk`` edge.

Each reset pin feeds a two-stage synchronizer (``l2mc_sync``) in its own
domain. All flops use synchronous reset. The synchronized core reset passes
one register in the top and one at the input of each partition before it
reaches the logic, and more stages where fanout needs them.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is high and
both clocks run at 10 ns. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
the wrapper ``l2mc_clock_gate``, whose test enable is ``scan_en``.

5 Lookup pipeline
=================

A lane never stalls inside its pipeline. Edges are counted from the edge that
transfers the request at the pins. The stages are below.

====  =======  ===================================================================
Edge  Place    Registers loaded
====  =======  ===================================================================
1     top      request port (two-entry skid buffer)
2     lane     input register, or the write-slot bubble
3     lane     four IP bucket rows, two MAC rows, VLAN row and byte select
4     lane     IP, MAC and VLAN SRAMs capture address (and write data in a slot)
5     lane     read data: 4 x 128 IP, 2 x 64 MAC, the request's VLAN byte
6     lane     SEC-DED: eight corrected IP entries, two MAC entries, error flags
7     lane     key compare: eight IP hits, two MAC hits, router-port mask selected
8     lane     hit select drives the mask address, which the mask SRAM captures
9     lane     mask read data (the addressed macro's word)
10    lane     merge, source-port pruning, result queue
11    top      result buffer, which drives ``resL_*``
====  =======  ===================================================================

The result can be taken at edge 12, 11 cycles after the request. The result
queue holds 16 results. A lane takes a request only when it holds a request
credit: it starts with 16, spends one for each request taken and regains one
for each result that leaves for the top. The write data of a slot is held in
one register from its arrival until the mask write at edge 8, since slots are
125 cycles apart.

6 Budgets
=========

The critical paths are budgeted at the slow corner as follows.

==========================================  ============================================
Path                                        Budget
==========================================  ============================================
Cycle                                       833 ps, less 25 ps uncertainty and 5% derate
SRAM clock to output                        218 ps typical, 240 ps with 10% derate
West pins to first flop                     291 ps (833 less 542)
East register to pins, ready pin to flop    453 ps (833 less 380)
AXI pins to first flop and back             996 ps (1,666 less 670)
Update broadcast to the farthest lane       one cycle, about 250 um
Hit select to mask SRAM address             about 510 ps of 808 ps
Merge stage and status read path            at least 200 ps setup slack, for B0
==========================================  ============================================

7 Floorplan
===========

7.1 Die
-------

The die is a portrait rectangle of about 290 um by 575 um, so that each lane
spans the die from the parser on the west edge to the replication engine on
the east edge. From north to south, the partitions are stacked as
``u_lane0``, ``u_lane1``, ``u_update``, ``u_lane2`` and ``u_lane3``. Lanes 0
and 1 are placed R0 and lanes 2 and 3 MX, so that every lane's ``upd_*`` pins
on its south edge face the update partition. The broadcast to lanes 0 and 3
crosses lanes 1 and 2 on M7, which the partitions leave to the top.

The first sizes were derived from the planned cell areas and the specified
utilization. The implemented sizes come from the first synthesis (run 001),
whose cell areas are well below the plan's, and from the SRAM heights, which
set the partitions' heights. Both are below.

===============  ============  ==============  ===========  ==================  ====================
Level            Macro area    Cell area       Utilization  First size (um)     Implemented (um)
===============  ============  ==============  ===========  ==================  ====================
``l2mc_lane``    11,236 um2    2,329 um2       52%          255 x 108           255.096 x 106.38
``l2mc_update``  5,969 um2     889 um2         54%          181 x 88.56         151.74 x 86.94
``l2mc``         none          2,707 um2       none         290 x 575           290.52 x 551.88
===============  ============  ==============  ===========  ==================  ====================

Partition heights are whole multiples of two cell rows (0.54 um), so that a
mirrored lane keeps its supply rails aligned. SRAMs stand on multiples of
2.16 um, so that their M4 pins fall on tracks and the rows line up. Plain channels between the
stacked partitions are at most 12 um wide and hold only the top's routing and
buffers. The request port registers run along the west edge and the result
port buffers along the east edge, each strip about 17 um wide so that its
rows stay over 14 um long and get taps beside the partitions. The register
port, command path and status registers lie along the south edge, and the
spaces beside the update partition hold the command path and counters.

7.2 Partitions
--------------

SRAM pins lie on one 84 um or 42 um edge on M4, so the SRAMs stand upright
(R0 or MY) in pairs facing each other across pin channels that hold their
read registers and ECC logic. In a lane, requests enter on the west edge,
the IP, MAC and VLAN macros sit in the western half next to the hash and
decode logic, and the mask macros sit in the eastern half, next to the merge
stage and the result queue on the east edge. The update partition's five
SRAMs stand upright in one row.

8 Power
=======

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M7, M8 and M9 straps over the whole die and joins the
partitions' M6 straps from M7. The static IR drop limit of 2% of the supply
is shared as 1% for each partition, measured from its own pins, and 1% for
the top, measured from feed points on the M9 straps every 50 um. For the
analysis, each 256x128 SRAM takes 1.4 mW, each 256x64 0.9 mW and the 256x32
0.5 mW.

The straps are given in the table below. The lane's M5 straps stand at half
the partitions' pitch for the drop along its SRAM channels, and none of
their vias onto an SRAM's supply stripes lies within 60 nm of its pin edge.
The top's M5 straps stand at the same half pitch, so that the rails of its
thin strips end within 2.7 um of a strap where a partition's halo cuts the
strap pair next to it.

=======  ==================  ==================  ===============
Layer    Partitions          Top                 Width (um)
=======  ==================  ==================  ===============
M5       5.4 um (lane 2.7)   2.7 um              0.12
M6       5.4 um              5.4 um              0.288
M7       none                10.8 um             0.544
M8       none                10.8 um             2.0
M9       none                10.8 um             2.0
=======  ==================  ==================  ===============

8.1 Power budget
----------------

Release 1.0 drew the power below on the testbench's workload at the typical
corner (sign-off's power check, run 013). Each SRAM's timing view charges
1.345 pJ on every edge of its clock pin, enabled or not, which is 3.23 mW an
SRAM at 1.2 GHz. Sign-off adds the stated SRAM powers of section 8 to each
instance. Every SRAM figure rests on these abstract views and stated powers,
so it is an estimate.

===============  ========  ===========  ========  =======  ==========  =========  =====
Level            Total     SRAM clock   Stated    SRAM     Clock tree  Registers  Logic
                           energy       power     leakage
===============  ========  ===========  ========  =======  ==========  =========  =====
``l2mc_lane``    61.2      38.8         12.8      1.5      2.3         4.0        1.7
``l2mc_update``  24.2      16.2         6.1       0.6      0.7         0.6        0.04
``l2mc``         275.7     269.0                              2.4         2.9        1.4
===============  ========  ===========  ========  =======  ==========  =========  =====

All figures are in mW. The top's figure in the SRAM column is its five
partitions' whole power. The enable duty of each SRAM on the workload, the
share of cycles in which its chip enable is high, is taken from the activity
that sign-off's power check annotates (run 013), and sets the clock energy
left once the SRAM clock is gated by its enable.

===============  ===========================  ============  ==============  ============
Level            SRAMs                        Enable duty   Clock energy    Saved (mW)
                                                            gated (mW)
===============  ===========================  ============  ==============  ============
``l2mc_lane``    IP 0 to 3                    0.97 to 0.98  12.6            0.3
``l2mc_lane``    MAC 0 and 1                  0.97          6.3             0.2
``l2mc_lane``    VLAN 0 and 1                 0.52, 0.47    3.2             3.3
``l2mc_lane``    group mask 0 to 3            0.22, 0.16,   1.8             11.1
                                              0.10, 0.09
``l2mc_update``  shadow 0 to 3                0.027, 0.021  0.3             12.6
                                              (1 to 3)
``l2mc_update``  alias                        0.025         0.08            3.1
===============  ===========================  ============  ==============  ============

A lookup enables every IP and MAC SRAM, one of the two VLAN SRAMs and one of
the four group-mask SRAMs. The update partition raises each SRAM's chip
enable for one cycle an access, never for a whole command, and the workload's
commands read and write its tables in 2 to 3% of cycles. Gating every SRAM
clock by its enable therefore gives, as an estimate, about 46.3 mW a lane,
8.5 mW for the update partition and 200 mW for the block. The goals are at
most 50.0 mW (lane), 18.0 mW (update partition) and 225.0 mW (the block,
every level), which leaves room for the clock gates themselves and for a
workload with more updates. Every other share of the total is small (the
clock tree is under 4% of a lane), so no other lever is taken. No function,
table size or SRAM is removed to save power.

8.2 SRAM clock gates
--------------------

Each SRAM wrapper holds a clock gate (the kit's ICG, behind the clock-gate
wrapper) whose enable is the SRAM's chip enable and whose test enable is
``scan_en``. The chip enable still reaches the SRAM, which acts only on an
edge with it high, so the function at the ports and every register are
unchanged. The points below are handled as follows.

* The chip enables of the IP, MAC and VLAN SRAMs and of the update
  partition's SRAMs are register outputs. The group-mask enables are decoded
  from the registered hit (edge 7 to 8) and had 156 ps of setup slack at the
  SRAM. The gate samples its enable at its own clock pin, one gate delay
  ahead of the SRAM's, so that path pays the gate's delay and setup, about
  60 ps at SS.
* The gates leave the clock net before the tree is built, as the SRAM clock
  pins did in release 1.0. After the tree, each gate is placed beside its
  SRAM's clock pin and driven from the net ahead of the nearest register
  leaf, in place of release 1.0's SRAM clock buffer. The gate is then the
  SRAM's last level, so the SRAM is clocked with the registers that drive
  and capture it, and no other branch gains a level.
* The port registers of both partitions keep release 1.0's clock latency.
  Where a rebuilt tree comes out shorter, buffers at its root restore the
  registers' mean latency at SS. The latency of every port register at SS
  and FF is reported against release 1.0's after each partition's tree
  (``make port-latency-LEVEL``), because the broadcast into the lanes keeps
  only 14.5 ps and the top 0.7 ps (setup) and 1.9 ps (hold). The top and the
  flat timing are signed off again on the new partition views.
* In scan shift ``scan_en`` opens every gate, so the SRAMs are clocked as in
  release 1.0 and their contents are not defined after shift.
* The table clear after a core reset enables every SRAM in each cycle of the
  clear, and a write slot or the move broadcast enables the SRAMs that its
  target names at the stage that owns each SRAM's port, so both open the
  gates they need.
* Sign-off's timing checks each gate's enable against its clock at every
  corner.

9 Test and late change
======================

Every flop is a scan flop, stitched by location within each partition and
the top, with chains that stay within one clock (interface specification,
section 8). The shift clock is 100 MHz.

Spare clusters of about 2% of cell area are placed in every partition and the
top on a grid, so that no cell is more than 25 um from one. Each cluster holds
small gates with inputs tied, and two scan flops on the clock tree and in the
chains. In the top, only the clusters next to the status registers hold
flops. Spares are placed and fixed after global placement, stitched and
clocked with the other flops, and made don't-touch after the clock tree is
built. A B0 change clears don't-touch only on the spares that it uses and
sets it again.

The share is 2.0% +/- 0.2% of the level's cell area after routing. Every
standard cell counts, spares included, except fill, tap and decap cells;
SRAMs and partitions are not cells. Since the tree and repair add cells
after the clusters are placed, the clusters are sized on the cell area at
global placement times the growth that the last whole build of the level
measured. The reach counts every placed cell and every free row place,
because repair puts repeaters in the top's channels and beside the pins.

Each cluster's gates start with those the two changes take. The counts
below are for the planned netlist change and are the basis of the gate
list, not a finished patch.

======  ===================================  ==========================================
Change  Logic                                Spare cells
======  ===================================  ==========================================
1       group-mask select gated by the       NOR2 1, INV 1, BUF 1 in each lane
        aliased flag, driving 64 AND gates
2       sticky bit: set on a failed insert,  SDFH 1, NAND2 2, NOR2 2, NAND3 1, NOR3 1,
        write-one clear, synchronous reset   AOI21 1, OAI21 1, INV 2
2       read data: OR into the status word   AO21 1, or NAND2 1 and OAI21 1
======  ===================================  ==========================================

Every lane cluster holds change 1's gates. In the top each cluster holds a
different stretch of the gate list, starting nearest the status registers,
so that the two or three clusters there hold change 2's flop and gates
between them. Since the top's clusters stand some 40 um apart, one more
cluster of change 2's ten gates (all but the flop) and a tie cell is put
into free row space beside the status registers once the top is routed
and repaired, so that it moves neither a cell nor the clock tree, and only
its tie net is routed (``flow/scripts/spare_neighbour.tcl``, run 022).

The B0 stepping is prepared in A0. The aliased-MAC flag already reaches the
merge stage, so change 1 only alters the mask select there. The insert result
already reaches the top's command status register, so change 2 adds one
sticky bit, its clear and one read-data OR from spares. Each spare gate can
cost 90 to 140 ps at SS with 25 um of wire each way, so the merge stage and
the status read path keep at least 200 ps of setup slack in A0.

9.1 B0 as built
---------------

Both changes were made by one script each on the routed A0 database of its
level (``flow/scripts/eco_lane.tcl`` and ``flow/scripts/eco_top.tcl``). Each
script finds the change site by query, takes the nearest free spare of each
kind, moves its inputs off the tie cells, reconnects the changed loads and
reroutes only the touched nets. No cell is added, removed, moved or resized.

Change 1 needed two gates, fewer than planned, because the group-mask
select reaches the 64 mask gates through one buffer, whose input alone is
reconnected. The group select becomes ``use_group & ~merge_aliased`` through an INV on the
``use_group`` flop's QN and a NAND2 with the ``merge_aliased`` flop's QN.

Change 2 needed 26 gates. No net of the A0 top carries the decoded
``CMD_STATUS`` write address, so the clear decodes the write address, strobe
and data bit in 13 gates. AOI21 and OAI21 spares stand in for NOR2 and
NAND2 gates where those kinds had run out near the site. The flag's
read is gated by the register port's reset, because the spare flop has no
reset pin and is cleared synchronously.

The cells used are listed below by kind (run 022, on the top with the
neighbour cluster, which gave seven of them).

======  =====================================================  ==========
Change  Spare cells used                                       Gates
======  =====================================================  ==========
1       INV 1, NAND2 1 in each lane                            2
2       SDFH 1, NOR3 1, NAND3 1, AOI21 4, OAI21 2, NAND2 6,    26
        NOR2 8, INV 3
======  =====================================================  ==========

10 Speed grades
===============

Release 1.2 adds a 1.3 GHz grade beside the 1.2 GHz one (architecture,
section 14). The function, the pipeline of section 5, the 125-cycle slot
spacing and every cycle at the ports are the same at both grades. Each level
is built once, with the flow constrained at 1.3 GHz, and the same layouts
are signed off at both grades, in both revisions.

One set of constraints serves both grades: ``L2MC_GRADE`` (1200 or 1300),
a Tcl or environment variable with no default, selects the periods and the
port budgets in them. Each sign-off configuration sets it for its modes
(``l2mc``, ``l2mc_lane``, ``l2mc_update``, ``l2mc-b0`` and ``l2mc_lane-b0``
at 1.2 GHz; ``l2mc_1300``, ``l2mc_lane_1300``, ``l2mc_update_1300``,
``l2mc_1300-b0`` and ``l2mc_lane_1300-b0`` at 1.3 GHz), and the flow sets
1300.

=======================================  ===========================  ===========================
Item                                     1.2 GHz grade                1.3 GHz grade
=======================================  ===========================  ===========================
``clk`` / ``axi_clk`` period             833 / 1,666 ps               769 / 1,538 ps
West ports (``req*``), in and out        542 ps (65%)                 500 ps (65%)
East ports (``res*``), in and out        380 ps (46%)                 351 ps (46%)
South ports (``s_axi_*``), in and out    670 ps (40% of ``axi_clk``)  618 ps (40% of ``axi_clk``)
Other ports outside scan shift           417 ps (50%)                 385 ps (50%)
Setup and hold uncertainty               25 and 8 ps                  25 and 8 ps
Scan shift clock                         10 ns                        10 ns
Power goal, lane / update / block        50.0 / 18.0 / 225.0 mW       54.2 / 19.5 / 243.8 mW
Stated SRAM power, 256x128 / x64 / x32   1.4 / 0.9 / 0.5 mW           1.52 / 0.98 / 0.54 mW
B0 reserve, merge and status read paths  about 264 ps                 200 ps
=======================================  ===========================  ===========================

Each port budget keeps its share of the period, because the parser, the
replication engine and the register master run on the same clocks. The
power goals are those of the 1.2 GHz grade at the same energy per cycle, and
the stated SRAM powers are scaled by 1.3 / 1.2.

10.1 Partition port budgets
---------------------------

Each partition port's delay at 1.2 GHz is its delay at 1.3 GHz plus 64 ps,
so a partition's port paths have the same internal time at both grades and
the top's side takes the difference (design review, finding S4). The
budgets of section 3 are the 1.2 GHz grade's; at 1.3 GHz each is 64 ps less,
the scan inputs' 60 ps minimum delay and every other minimum delay
unchanged.

=========================================================  ==============  ==============
Ports                                                      1.2 GHz (ps)    1.3 GHz (ps)
=========================================================  ==============  ==============
Write slot broadcast, command fields, partition reset      583             519
Clear flags and counter events                             500             436
Chain ports (``func`` mode)                                600             536
Request and result links, handshakes, other ports          417             353
=========================================================  ==============  ==============

10.2 Why a layout that passes at 1.3 GHz passes at 1.2 GHz
----------------------------------------------------------

Take one layout and one corner, so that every delay and clock latency,
and the mean clock arrival that the port budgets count from, are the same
at both grades. Then, check by check:

* A ``clk`` register-to-register setup check gains 64 ps at 1.2 GHz, an
  ``axi_clk`` one 128 ps, and a transfer between the two, timed as one
  ``clk`` cycle, 64 ps.
* A top port's setup check gains the period's 64 ps (128 ps on ``axi_clk``)
  less the budget's growth: 22 ps on the west ports (64 - 42), 35 ps on the
  east ports (64 - 29), 76 ps on the south ports (128 - 52) and 32 ps on the
  other ports (64 - 32).
* A partition port's setup check neither gains nor loses: its period and
  its delay both grow by 64 ps.
* The resets' bounds are one period, so they gain 64 and 128 ps.
* No hold check depends on the period: every one is at the same edge, and
  every minimum delay is the same at both grades. The scan shift mode's
  constraints differ only in the resets' bounds.
* The clock checks' limits on the spread of port registers about the mean
  (5% of the period, or 30 ps) are wider at the longer period; pulse width
  and minimum period checks only relax. Slew, capacitance and fanout limits
  do not depend on the period.

So every setup slack at 1.2 GHz is at least its slack at 1.3 GHz, and every
hold slack is the same: the timing of a layout that passes at 1.3 GHz passes
at 1.2 GHz. Power and drop rise with the clock, so they are judged at each
grade against that grade's goals.

10.3 Clocks of the top
----------------------

At 769 ps the west ports' window between setup at SS and hold at FF is set
by the 5% derates acting on the clock latency of the top's registers, with
no reconvergence credit against the reference register that the port
budgets count from (design review, finding S2; runs/016). The top's clock
is therefore built in three parts:

* The partitions' clock pins leave the clock net before the tree is built
  and hang on a trunk of their own from a BUFx24 beside the clock port,
  built by the tree builder on that net alone. The top's tree then serves
  the top's registers alone and is no longer balanced to the partitions'
  insertion delay.
* The west request registers have a tree of their own, from a tap beside
  the clock port, whose root is delayed until they stand 25 ps ahead of the
  top's mean latency at SS (``TOP_WEST_EARLY``). A port register ahead of
  the mean by d ps widens its window by about 0.4 d ps, since the hold
  cells that a window trades cost about 2.3 times as much at SS as at FF;
  the clock check holds port registers within 5% of the period (38 ps) of
  the mean.
* ``axi_clk``'s tree is balanced to ``clk``'s mean at the top's registers,
  as before.

The paths between the top's registers and the lanes are timed with the
skew that results, and flat timing reports their worst slack at each
corner. The partitions' own trees are unchanged: each keeps release 1.0's
mean latency at SS by root buffers where its tree comes out shorter, and
the port latency report compares every port register with release 1.1's.
