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

2 Records
=========

.. toctree::

   001_first_synthesis
   002_first_placement
