==========================================
016 Release 1.1 measured at the 1.3 GHz grade
==========================================

1 Purpose
=========

Before any rebuild, release 1.1's layouts (run 015, commit ``165c496``)
were timed at the 1.3 GHz grade (``clk`` 769 ps, ``axi_clk`` 1,538 ps;
Dandenong-L2MC implementation plan, section 10). Each level's sign-off
timing was run with its 1.3 GHz configuration (``signoff run
signoff/LEVEL_1300.toml --only timing`` with its own ``--out``), and flat
timing and ``make slack-classes`` read those runs. The same layouts were
also timed through the 1.2 GHz configurations, which read run 015's figures
again (lane +4.6 / +7.9 ps, flat +2.3 / +3.6 ps), so the constraints that
now serve both grades give release 1.1's timing unchanged at 1.2 GHz.

2 Sign-off timing at 1.3 GHz
============================

=================  ==============  ==============  ======================================
Level              Setup at SS     Hold at FF      Verdict of ``--only timing``
=================  ==============  ==============  ======================================
``l2mc_lane``      +4.6 ps         +7.9 ps         all 8 checks pass
``l2mc_update``    -25.4 ps        +12.1 ps        slack fails (setup)
``l2mc``           -30.6 ps        +3.6 ps         slack fails (setup)
Flat, ``func``     -30.6 ps        +3.6 ps         setup fails; B0 status path 182.7 ps
=================  ==============  ==============  ======================================

Each partition's port paths have the same internal time at both grades
(design review, finding S4), so the lane reads exactly its 1.2 GHz figures:
its worst paths are the ``upd_*`` port paths. Hold is the same at both
grades, as the plan's section 10.2 derives.

3 Failing endpoints by class
============================

``make slack-classes`` (flat block, SS setup; no endpoint fails hold):

======================================================  =======  ==========  ===========
Class                                                   Count    Worst (ps)  Total (ps)
======================================================  =======  ==========  ===========
Top request ports (west)                                368      -19.7       -2,934.7
Top result ports (east)                                 29       -30.6       -394.5
AXI ports and ``axi_clk`` paths                         3        -20.5       -35.2
Update partition                                        32       -25.4       -369.5
Lane outputs into the top (counter events)              1        -2.8        -2.8
Lane SRAM read to hit select and mask address (5 to 8)  0        +27.6       (none)
Update broadcast into the lanes                         0        +4.5        (none)
Command path                                            0                    (none)
======================================================  =======  ==========  ===========

The lane's classes come from its own run with a limit of 150 ps: its
edges 5 to 8 keep +27.6 ps at 769 ps (``u_match.mac_word`` to
``u_match.mac_entry``), so no logic needs to move between those edges.

Each class loses a different amount of time (design review, finding S5),
and the worst path of each was read:

* **West request ports.** Inputs ``req*_data`` and ``req*_valid`` into the
  skid and lane registers lose 22 ps. The worst, ``req1_data[10]`` into
  ``u_request1.lane_data[10]``, has 500 ps of input delay counted from the
  reference register's late clock (``u_result2.port_data[30]``, 536.2 ps)
  and is captured on an early clock of 454.5 ps (1223.2 - 769). The two
  share only the clock pin and the first buffer, and the timer gives no
  reconvergence credit (0.0 ps) to a reference pin, so 5% of each side acts
  in full: about 50 ps of the window. The data path is an input buffer, a
  mux and two hold cells (83 ps of hold delay at SS).
* **East result ports.** ``u_result3.store_count[0]`` to
  ``u_result3.port_data[66]`` (-30.6 ps) is a register-to-register path of
  the result buffer that loses 64 ps; ``res3_ready`` into the store gate's
  enable (-26.5 ps) loses 35 ps.
* **AXI.** ``u_counters.counts[636]`` to ``u_axi_regs.s_axi_rdata[28]``
  (-20.5 ps) is the counter read mux, a ``clk`` to ``axi_clk`` transfer timed
  as one ``clk`` cycle, which loses 64 ps.
* **Update partition.** ``u_engine.entry[2]`` to ``u_engine.probe_rows[4]``
  (-25.4 ps): the probe row computation (a full-adder chain and XORs),
  register to register, +38.6 ps at 833 ps.
* **Lane outputs into the top.** ``u_lane2/u_merge.evt_ecc_error`` to
  ``u_counters.counts[449]`` (-2.8 ps): of its 708 ps, 137 ps are hold
  cells, because the lane's and the top's registers are clocked together
  and the lane's output has no delay of its own.
* **B0 reserve.** The status read path keeps 182.7 ps at 769 ps, 17.3 ps
  short of 200 ps (design review, finding S1); the merge stage keeps
  233.6 ps.

4 The lane's upd_* paths from release 1.0 to 1.1
================================================

Release 1.0 (run 013) read +14.5 ps on ``upd_data[16]`` into
``slot_data[16]``, release 1.1 (run 015) +4.6 ps on ``upd_data[101]``, at
833 ps. Both paths, and all 128 ``upd_data`` paths timed in the static timer
on each run's sign-off netlist and parasitics, give the cause:

========================================  ============  ============  ===========
Item                                      Release 1.0   Release 1.1   Change
========================================  ============  ============  ===========
Lane mean register latency, SS / FF       289.4 / 155.6 303.8 / 162.5 +14.4 / +6.9
Reference clock, late, at SS              311.4 ps      326.9 ps      -15.5 ps
Capture clock, early, at SS               261.1 ps      275.6 ps      +14.5 ps
Data path after the input delay, SS       140.3 ps      148.7 ps      -8.4 ps
``upd_data`` setup, worst / median, SS    13.6 / 22.0   4.5 / 12.2    -9.1 / -9.8
``upd_data`` hold, worst / median, FF     18.1 / 22.3   16.4 / 20.9   -1.7 / -1.4
========================================  ============  ============  ===========

The tree that release 1.1 rebuilt around the SRAM clock gates raised the
lane's mean latency by 14.4 ps at SS; the slot registers moved with it, so
the derates on the longer clocks cost 1.0 ps. The rest is the hold repair,
run again on the new tree: it built each bit's hold delay from four or five
BUFx2 cells, where release 1.0 had two hold cells and an input BUFx4, a
path 8.4 ps longer at SS for about the same hold slack at FF.

5 The west request ports (finding S2)
=====================================

Flat timing at 769 ps wrote each west port's register, its clock latency
and its slack (``flat_west_ports_CORNER.csv``). By lane (inputs only; each
lane also has ``reqL_ready``, +30.5 to +59.9 ps of setup):

======  ======  =================  ==============  =============  ============  ============
Lane    Inputs  Latency SS / FF    Setup at SS,    Hold at FF,    Window,       Ports short
                (mean)             worst           worst          worst         of setup
======  ======  =================  ==============  =============  ============  ============
0       67      485.2 / 272.1 ps   -19.5 ps        +14.4 ps       +20.9 ps      59
1       67      486.0 / 271.1 ps   -19.7 ps        +15.2 ps       +22.1 ps      61
2       67      516.8 / 289.2 ps   -19.4 ps        +3.6 ps        -5.7 ps       52
3       67      520.0 / 293.3 ps   -15.9 ps        +3.7 ps        -3.7 ps       59
======  ======  =================  ==============  =============  ============  ============

The window of a port is its setup slack at SS plus twice its hold slack at
FF, since the hold cells that a repair adds or removes cost about twice as
much at SS as at FF (BUFx2 26 to 30 ps against 11 to 13 ps, HB2xp67 52.7
against 20.5 ps). The mean latency at the top's registers is 500.8 ps at SS
and 285.7 ps at FF. Lanes 2 and 3's registers stand 16 to 20 ps after that
mean, which costs their window, lanes 0 and 1's 15 ps before it.

Calculation. With the reference and capture clocks at about the mean
latency L and no reconvergence credit, setup at SS loses 0.1 L_SS and hold
at FF 0.1 L_FF to the derates, so the window is W = W0 - 0.1 L_SS -
2 x 0.1 L_FF. L_FF / L_SS is 0.57 here, so each ps of latency cut at SS
widens the window by 0.1 + 0.2 x 0.57 = 0.21 ps. Lanes 2 and 3 need about
+26 ps of window (to +20 ps, one hold cell's step) to close with the cell
choices that repair has, so at least 120 ps of insertion delay must go from
the top's registers; the architecture's first fix names about 160 ps.

The top's registers are balanced to the partitions' insertion delay: on
release 1.1's tree the partitions' clock pins are 3 buffers from the port
(about 170 ps) and the top's registers 8 to 10 (500 ps), so the top's
registers can lose latency only if the partitions' pins keep theirs, and
then the lanes' registers come later than the top's. What the paths into
and out of the lanes then need, from flat timing at 769 ps:

==============================  ===================  ===================
Paths                           Setup at SS, worst   Hold at FF, worst
==============================  ===================  ===================
Request port to lane            +107.4 ps            +79.3 ps
Result buffer to lane (credit)  +103.7 ps            +107.3 ps
Top reset to lane               +104.0 ps            (not read)
Lane ``req_ready`` to request   +59.3 ps             +38.7 ps
Lane to result buffer           +204.2 ps            +32.6 ps
Lane events to the counters     -2.8 ps              +57.6 ps
Lane clear flag to core ready   +37.5 ps             (not read)
==============================  ===================  ===================

With the lanes X later than the top's registers (X at SS, about 0.57 X at
FF), the paths into the lanes keep 79 - 0.57 X ps of hold, which needs no
hold cell up to X = 120 ps. The paths out of the lanes lose X of setup but
gain 0.57 X of hold, so the hold cells that repair put on them (83 to
137 ps at SS on ``req_ready`` and the counter events) are no longer
needed. X of about 70 ps leaves every one of them room.

Decision. The top's tree is built for the top's registers alone: the
partitions' clock pins leave the clock net before the tree and hang after
it on a trunk of their own from a BUFx24 beside the clock port. On
release 1.1's placement the tree step then estimated the top's registers
185 ps earlier (745 to 560 ps, placement estimate) and the partitions' pins
80 ps earlier, which would put the lanes about 70 ps after the top's
registers once routed. The paths from the top's port registers into the
lanes are timed with the skew that results, in flat timing and at the top.
Run 017 gives what the routed layouts read: the cut came out far smaller.

6 Reports
=========

Worst west path at 769 ps, flat timing, SS (clock expanded, abridged)::

  Startpoint: req1_data[10] (input port clocked by clk)
  Endpoint: u_request1.lane_data[10]$_DFFE_PP_
     8   75.7  377.0 ^ clkbuf_leaf_4_clk/Y (BUFx12_ASAP7_75t_R)
     1   57.8  434.8 ^ u_result2.u_head_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    11   52.4  534.3 ^ clkbuf_leaf_3__03408_/Y (BUFx12_ASAP7_75t_R)
          1.9  536.2 ^ u_result2.port_data[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        500.0 1036.2 v input external delay
     1   30.1 1069.0 v hold6525/Y (BUFx2_ASAP7_75t_R)
     1   52.7 1121.8 v hold6526/Y (HB2xp67_ASAP7_75t_R)
     3   40.4 1162.2 v input70/Y (BUFx2_ASAP7_75t_R)
     1   34.3 1196.4 v _12844_/Y (AO331x1_ASAP7_75t_SL)
              1196.5   data arrival time
    20   62.1 1223.1 ^ clkbuf_leaf_68_clk/Y (BUFx12_ASAP7_75t_R)
        -25.0 1198.2   clock uncertainty
          0.0 1198.2   clock reconvergence pessimism
        -21.4 1176.8   library setup time
               -19.7   slack (VIOLATED)

The picture of the measured layout is release 1.1's
(``doc/images/l2mc_routed.png`` at commit ``f576e79``).
