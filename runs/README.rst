====
Runs
====

1 Table of runs
===============

Each run that decided something is listed below, with the stage it reached
and its figures. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 25 ps setup uncertainty; hold is at the fast corner. Figures that
rest on the typical-only SRAM views are estimates. Each record gives the
cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 8 8 8 8 8 12 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - ``l2mc_lane``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,209
     - 2,329 cells, 11,236 macros
   * - 001
     - ``l2mc_update``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,775
     - 889 cells, 5,969 macros
   * - 001
     - ``l2mc``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,661
     - 1,445 cells
   * - 002
     - ``l2mc_lane``
     - global placement
     - +64.9
     - 0
     - +167
     - 
     - 
     - 
     - 
   * - 002
     - ``l2mc_update``
     - global placement
     - +29.8
     - 0
     - 
     - 
     - 
     - 
     - 
   * - 003
     - ``l2mc_lane``
     - GDS (L8)
     - +2.2
     - 0
     - +4.4
     - 1 edge
     - 0
     - 18,884
     - 3,380.2 cells
   * - 003
     - ``l2mc_update``
     - GDS (U4)
     - +11.3
     - 0
     - +13.0
     - 37 edges
     - 0
     - 7,785
     - 1,200.5 cells
   * - 004
     - ``l2mc``
     - GDS
     - -55.2
     - -523.6
     - -6.8
     - 56 edges
     - 0
     - 21,065
     - 2,706.6 cells
   * - 005
     - ``l2mc``
     - GDS (run 15)
     - +1.9
     - 0
     - +0.6
     - 9
     - 0
     - 22,502
     - 2,835 cells
   * - 006
     - ``l2mc_update``
     - sign-off, PASS
     - +4.4
     - 0
     - +13.3
     - 0
     - 0
     - 7,785
     - 1,200.5 cells
   * - 006
     - ``l2mc_lane``
     - sign-off, PASS
     - +16.1
     - 0
     - +9.7
     - 0
     - 0
     - n/a
     - 3,287.5 cells
   * - 006
     - ``l2mc``
     - sign-off
     - -14.6
     - -744
     - -0.3
     - 0
     - 0
     - n/a
     - n/a
   * - 007
     - ``l2mc_lane``
     - sign-off, PASS
     - +5.4
     - 0
     - +11.4
     - 0
     - 0
     - 18,359
     - 3,322.7 cells
   * - 007
     - ``l2mc_update``
     - sign-off, PASS
     - +4.4
     - 0
     - +13.3
     - 0
     - 0
     - 7,785
     - 1,200.5 cells
   * - 007
     - ``l2mc`` (top run 20)
     - sign-off
     - +3.3
     - 0
     - +1.0
     - 0
     - 0
     - n/a
     - 2,802.6 cells
   * - 007
     - ``l2mc`` (top run 25)
     - sign-off, OPEN
     - +1.3
     - 0
     - +0.6
     - 0
     - 0
     - n/a
     - 2,761.3 cells
   * - 009
     - ``l2mc_lane``
     - sign-off, PASS
     - +14.5
     - 0
     - +6.5
     - 0
     - 0
     - 18,624
     - 3,348.3 cells
   * - 009
     - ``l2mc_update``
     - sign-off, PASS
     - +27.3
     - 0
     - +12.6
     - 0
     - 0
     - 7,952
     - 1,215.2 cells
   * - 009
     - ``l2mc`` (top run 26)
     - sign-off, stopped (electrical)
     - +5.1 (flow)
     - 0
     - +3.6 (flow)
     - 94
     - 0
     - n/a
     - n/a
   * - 009
     - ``l2mc`` (top run 28)
     - sign-off, OPEN (tool)
     - +0.7
     - 0
     - +1.9
     - 87
     - 0
     - 20,319
     - 2,660.9 cells
   * - 010
     - ``l2mc_lane``
     - sign-off, PASS (clean clone)
     - +14.5
     - 0
     - +6.5
     - 0
     - 0
     - 18,624
     - 3,348.3 cells
   * - 010
     - ``l2mc_update``
     - sign-off, PASS (clean clone)
     - +27.3
     - 0
     - +12.6
     - 0
     - 0
     - 7,952
     - 1,215.2 cells
   * - 010
     - ``l2mc``
     - sign-off, OPEN (tool), clean clone
     - +0.7
     - 0
     - +1.9
     - 87
     - 0
     - 20,319
     - 2,660.9 cells
   * - 011
     - ``l2mc_lane``
     - sign-off, PASS (clean clone, A0)
     - +14.5
     - 0
     - +6.5
     - 0
     - 0
     - 18,624
     - 3,348.3 cells
   * - 011
     - ``l2mc_update``
     - sign-off, PASS (clean clone)
     - +27.3
     - 0
     - +12.6
     - 0
     - 0
     - 7,952
     - 1,215.2 cells
   * - 011
     - ``l2mc``
     - sign-off, OPEN (tool), clean clone, A0
     - +0.7
     - 0
     - +1.9
     - 87
     - 0
     - 20,319
     - 2,660.9 cells
   * - 011
     - ``l2mc_lane``
     - B0 ECO, sign-off FAIL on A0's bench
     - +13.5
     - 0
     - +6.5
     - 
     - 0
     - 18,624
     - 3,348.3 cells
   * - 012
     - ``l2mc_lane-b0``
     - B0 sign-off, PASS (clean clone)
     - +13.5
     - 0
     - +6.5
     - 
     - 0
     - 18,624
     - 3,348.3 cells
   * - 012
     - ``l2mc-b0``
     - B0 sign-off, OPEN (tool), clean clone; B0 flat timing failed on A0's reserve rule
     - +0.7
     - 0
     - +1.9
     - 
     - 0
     - 20,319
     - 2,660.9 cells
   * - 013
     - ``l2mc_lane``
     - release 1.0, sign-off PASS (clean clone, A0)
     - +14.5
     - 0
     - +6.5
     - 0
     - 0
     - 18,624
     - 3,348.3 cells
   * - 013
     - ``l2mc_update``
     - release 1.0, sign-off PASS (clean clone, A0 and B0)
     - +27.3
     - 0
     - +12.6
     - 0
     - 0
     - 7,952
     - 1,215.2 cells
   * - 013
     - ``l2mc``
     - release 1.0, sign-off OPEN (tool), clean clone, A0
     - +0.7
     - 0
     - +1.9
     - 87
     - 0
     - 20,319
     - 2,660.9 cells
   * - 013
     - ``l2mc_lane-b0``
     - release 1.0, B0 sign-off PASS (clean clone)
     - +13.5
     - 0
     - +6.5
     - 
     - 0
     - 18,624
     - 3,348.3 cells
   * - 013
     - ``l2mc-b0``
     - release 1.0, B0 sign-off OPEN (tool), clean clone
     - +0.7
     - 0
     - +1.9
     - 
     - 0
     - 20,319
     - 2,660.9 cells
   * - 014
     - ``l2mc_lane``
     - gated SRAM clocks, first whole build, sign-off
     - +4.6
     - 0
     - +7.9
     - 0
     - 0
     - 18,576
     - 3,341.5 cells
   * - 014
     - ``l2mc_update``
     - gated SRAM clocks, root buffer, sign-off
     - +17.0
     - 0
     - +12.1
     - 18
     - 0
     - 8,074
     - 1,220.1 cells
   * - 014
     - ``l2mc``
     - gated SRAM clocks, first whole build, sign-off
     - +2.3
     - 0
     - +3.6
     - 90
     - 0
     - 21,356
     - 2,747.5 cells
   * - 015
     - ``l2mc_lane``
     - release 1.1, sign-off PASS (clean clone, A0)
     - +4.6
     - 0
     - +7.9
     - 0
     - 0
     - 18,576
     - 3,341.5 cells
   * - 015
     - ``l2mc_update``
     - release 1.1, sign-off PASS (clean clone, A0 and B0)
     - +17.0
     - 0
     - +12.1
     - 18
     - 0
     - 8,074
     - 1,220.1 cells
   * - 015
     - ``l2mc``
     - release 1.1, sign-off OPEN (tool), clean clone, A0
     - +2.3
     - 0
     - +3.6
     - 90
     - 0
     - 21,356
     - 2,747.5 cells
   * - 015
     - ``l2mc_lane-b0``
     - release 1.1, B0 sign-off PASS (clean clone)
     - +4.6
     - 0
     - +7.9
     - 
     - 0
     - 18,576
     - 3,341.5 cells
   * - 015
     - ``l2mc-b0``
     - release 1.1, B0 sign-off OPEN (tool), clean clone
     - +2.4
     - 0
     - +3.6
     - 
     - 0
     - 21,356
     - 2,747.5 cells
   * - 016
     - ``l2mc_lane``
     - release 1.1 layout, sign-off timing at 769 ps
     - +4.6
     - 0
     - +7.9
     - 
     - 
     - 
     - 
   * - 016
     - ``l2mc_update``
     - release 1.1 layout, sign-off timing at 769 ps
     - -25.4
     - -369.5
     - +12.1
     - 
     - 
     - 
     - 
   * - 016
     - ``l2mc``
     - release 1.1 layout, sign-off timing at 769 ps
     - -30.6
     - 
     - +3.6
     - 
     - 
     - 
     - 
   * - 017
     - ``l2mc_lane``
     - flow at 769 ps, sign-off timing at 769 ps
     - +15.4
     - 0
     - +8.2
     - 
     - 
     - 
     - 
   * - 017
     - ``l2mc_update``
     - flow at 769 ps, sign-off timing at 769 ps
     - +18.3
     - 0
     - +12.8
     - 
     - 
     - 
     - 
   * - 017
     - ``l2mc``
     - attempt 1, flow at 769 ps, sign-off timing at 769 ps
     - -25.7
     - -743.8
     - -33.0
     - 
     - 
     - 
     - 
   * - 017
     - ``l2mc``
     - attempt 4, partitions' trunk, west tree, sign-off timing at 769 ps
     - +4.5
     - 0
     - +3.9
     - 
     - 
     - 
     - 
   * - 018
     - ``l2mc_lane``
     - release 1.2, sign-off PASS at 1.2 GHz (clean clone); other runs stopped
     - +15.4
     - 0
     - +8.2
     - 
     - 
     - 
     - 
   * - 018
     - ``l2mc_update``
     - release 1.2, sign-off PASS at 1.2 GHz; FAIL at 1.3 GHz (workload period)
     - +18.3
     - 0
     - +12.8
     - 
     - 
     - 
     - 
   * - 019
     - ``l2mc_lane``
     - release 1.2, sign-off PASS at both grades (clean clone, A0 and B0)
     - +15.4
     - 0
     - +8.2
     - 
     - 0
     - 
     - 
   * - 019
     - ``l2mc_update``
     - release 1.2, sign-off PASS at both grades
     - +18.3
     - 0
     - +12.8
     - 
     - 0
     - 
     - 
   * - 019
     - ``l2mc``
     - release 1.2, sign-off OPEN (tool) at both grades, A0 and B0; 1.3 GHz figures
     - +4.5
     - 0
     - +3.9
     - 
     - 0
     - 
     - 
   * - 020
     - ``l2mc``
     - second spare cluster beside the status registers, flow's final report at 769 ps; not kept
     - -17.3
     - -75.1
     - -1.6
     - 
     - 
     - 
     - 
   * - 021
     - ``l2mc_lane``
     - release 1.2, one make signoff from a clean clone: sign-off PASS at both grades, A0 and B0
     - +15.4
     - 0
     - +8.2
     - 
     - 0
     - 18,356
     - 3,323
   * - 021
     - ``l2mc_update``
     - release 1.2, clean clone: sign-off PASS at both grades
     - +18.3
     - 0
     - +12.8
     - 
     - 0
     - 8,440
     - 1,247
   * - 021
     - ``l2mc``
     - release 1.2, clean clone: sign-off OPEN (tool) at both grades, A0 and B0; 1.3 GHz figures
     - +4.5
     - 0
     - +3.9
     - 
     - 0
     - 21,329
     - 2,723
   * - 022
     - ``l2mc_lane``
     - release 1.2, spare neighbour in the routed top; clean clone: sign-off PASS at both grades, A0 and B0
     - +15.4
     - 0
     - +8.2
     - 
     - 0
     - 18,356
     - 3,323
   * - 022
     - ``l2mc_update``
     - release 1.2, clean clone: sign-off PASS at both grades
     - +18.3
     - 0
     - +12.8
     - 
     - 0
     - 8,440
     - 1,247
   * - 022
     - ``l2mc``
     - release 1.2, spare neighbour in the routed top; clean clone: sign-off OPEN (tool) at both grades, A0 and B0; 1.3 GHz figures
     - +4.5
     - 0
     - +3.9
     - 
     - 0
     - 21,340
     - 2,724
   * - 023
     - ``l2mc_lane``
     - release 1.2, clock-gate bar from the flow's period; clean clone: sign-off PASS at both grades, A0 and B0
     - +15.4
     - 0
     - +8.2
     - 
     - 0
     - 18,356
     - 3,323
   * - 023
     - ``l2mc_update``
     - release 1.2, clean clone: sign-off PASS at both grades
     - +18.3
     - 0
     - +12.8
     - 
     - 0
     - 8,440
     - 1,247
   * - 023
     - ``l2mc``
     - release 1.2, clean clone: sign-off OPEN (tool) at both grades, A0 and B0; 1.3 GHz figures
     - +4.5
     - 0
     - +3.9
     - 
     - 0
     - 21,340
     - 2,724
   * - 024
     - ``l2mc``
     - the drop check alone, tried again on run 023's build, four top configurations: OPEN (tool), unchanged
     - 
     - 
     - 
     - 
     - 
     - 
     - 

2 RTL freeze
============

The RTL was frozen after run 006, at commit ``9429125``. The partitions'
outlines stay as the specified utilization gave them at placement:
``l2mc_lane`` 255.096 um by 106.38 um and ``l2mc_update`` 151.74 um by
86.94 um.

3 Records
=========

.. toctree::

   001_first_synthesis
   002_first_placement
   003_partitions_to_gds
   004_top_first_route
   005_top_timing_closure
   006_first_signoff
   007_top_closure
   008_clean_signoff
   009_closure
   010_clean_signoff
   011_b0_eco
   012_b0_signoff
   013_release
   014_sram_clock_gating
   015_release
   016_release_1_1_at_1300
   017_closure_1300
   018_release_1_2_first
   019_release_1_2
   020_spare_neighbour
   021_release_1_2_clean
   022_spare_neighbour_routed
   023_gate_bar_period
   024_drop_retry
