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

2 Clocks
========

The chip clock controller delivers ``clk`` at 1.2 GHz and ``axi_clk`` at 600
MHz, divided from ``clk``, with the rising edges of ``axi_clk`` aligned to
every second rising edge of ``clk`` at the pins, although the two pins lie on
different edges. The two clocks must come from one source, because paths
between them inside the block are timed as synchronous single-cycle paths. In
scan shift, both clock pins take the tester's 100 MHz clock.

The port budgets below are measured from the mean clock arrival at the
block's port registers. The block's timing views carry the clock insertion
delay, which the chip's clock tree must balance.

===================  =============  =======================================
Interface            Clock          Input and output delay, maximum
===================  =============  =======================================
Parser request       ``clk``        542 ps
Replication result   ``clk``        380 ps
AXI4-Lite            ``axi_clk``    670 ps
Scan                 both           4.0 ns at 100 MHz
===================  =============  =======================================

Minimum delays are 0 ps. Each input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and each output as loaded with 10 fF.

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
At most one table write reaches the lanes every 125 cycles, so a command takes
at least 125 cycles of ``clk`` for each row it writes.

5 Hand-off
==========

Each revision (A0 and B0) is delivered as GDS, a netlist, a LEF abstract,
Liberty timing views for the slow, typical and fast corners, SPEF and the
constraints by mode (``func`` and ``shift``), with the sign-off reports.
``make`` builds every view from the repository.
