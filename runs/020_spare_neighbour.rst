=================================================
020 A second spare cluster beside the status bits
=================================================

1 Purpose
=========

Run 019 left ``make spare-cells`` failing: B0 change 2's gate list for the
sticky status flag (an SDFH, two NAND2, two NOR2, a NAND3, a NOR3, an
AOI21, an OAI21 and two INV) takes the status registers' flop cluster and
the next cluster in rank, and on the rebuilt top the second stood 33.5 um
from the status registers (limit 25 um). The top's clusters stand about
40 um apart in its thin strips, so no ranking of the existing clusters
reaches. This run tried the fix named in run 019: one more cluster at the
free row place nearest the status registers, ranked second
(``SPARE_NEIGHBOUR = 1`` in ``spares.tcl``), with the flow otherwise as in
run 019, at 1.3 GHz. It also traced the failure of ``make
eco-report-l2mc-1200``.

The layouts were built with ``make -j2 layout`` in the working tree of
commits ``13729e6`` and ``d8b03a7`` with the neighbour on, in an empty
build folder. Only the flow's own reports of the routed top were read;
sign-off was not run on this top.

2 Results
=========

The cluster went where it was meant to, and the site check passed::

  spares: cluster 2 holds the axi_clk flops, 14.1 um from u_axi_regs.status_*
  spares: cluster 83 stands next to the axi_clk flops, 0.1 um from u_axi_regs.status_*
  spares: 84 clusters of 7 gates, 2.92% of cell area, 2.02% of the projected final area, farthest cell 24.0 um

  pass   l2mc           spares 56.4 um2 of 2784.0 um2 cell area, 2.02% (1.8% to 2.2%)
  pass   b0             change 2 u_axi_regs.status_result[0..3]$_DFFE_PP_: 2 cluster(s), farthest 14.3 um

But the one cluster more moved the placement that the top's clock tree
starts from, and the tree came out another one: the clk registers' mean
latency at SS was 489.3 ps after the tree against 530.3 ps in run 019, and
route repair started from -106.5 ps of setup and -46.4 ps of hold at SS
(run 019: -49.0 and +6.0 ps). The routed top, in the flow's final report
(which matched sign-off within 0.01 ps in run 019), at 769 ps:

==========================  ===============  ===============
Figure                      Run 019          Run 020
==========================  ===============  ===============
Setup at SS                 +4.5 ps          -17.3 ps (TNS -75.1 ps)
Hold at FF                  +3.9 ps          -1.6 ps
Setup from request inputs   +4.3 ps          +4.8 ps
==========================  ===============  ===============

The failing endpoints: ``scan_out[6]`` and ``scan_out[7]`` (-17.3 and
-12.2 ps), the enables of the result ports' store clock gates (-14.3 ps
down to -1.7 ps, eight gates), and at FF hold the scan inputs of
``u_lane1`` (-1.6 ps). The route ECO left them: its round 2 changed 529
registers' and 960 cells' sizes and took no delay cell.

3 Faults found
==============

**The B0 ECO read the status bits' next-state gates at their D pins.** On
this top repair had put a buffer between the gate and the D pin of bits 0,
2 and 3 (bit 1 has an inverter from synthesis), and ``eco_top.tcl``
stopped::

  Error: eco_top.tcl, 61 eco_top: 0 status bits have a next-state gate of more than one input

It now follows each D net back through buffers (commit ``d8b03a7``); the
ECO then found the load enable from three gates and took 26 spare cells.

**A check at 1.2 GHz built the layouts again.** ``L2MC_GRADE`` set both the
grade of a check and the grade written into the flow's copies of the
constraints, so ``make eco-report-l2mc-1200`` in run 019 rebuilt the lane
and the top at 1.2 GHz, and then stopped in the ECO for the reason above.
The flow's grade is now ``FLOW_GRADE`` (1300), and ``L2MC_GRADE`` selects
only the grade of a check (commit ``13729e6``).

4 Decision
==========

The neighbour is kept in ``spares.tcl`` behind ``SPARE_NEIGHBOUR``, off in
the top's configuration (commit ``4efee4a``), and the top is built as in
run 019. Closing the top again around the moved placement would take
another round of clock and repair work at 1.3 GHz, where the top's margin
is 4.5 ps; it is left for the next base-layer build. ``make spare-cells``
stays a listed miss of release 1.2.
