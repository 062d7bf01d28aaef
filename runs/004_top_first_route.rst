=======================
004 First top to GDS
=======================

1 Purpose
=========

The top was taken from its placement through the clock tree, routing and the
GDS merge with the routed partitions, and timed with extracted parasitics
one corner at a time.

2 Results
=========

The final run reached a merged GDS and the top's views. Its figures are
below, against the first run, which used the stock tree.

========================  =============  ==============
Figure                    First run      Final run
========================  =============  ==============
Setup WNS at SS           -71.2 ps       -55.2 ps
Setup TNS at SS           -11,552 ps     -523.6 ps
Hold WNS at FF            -2.2 ps        -6.8 ps
``axi_clk`` against clk   57 ps late     balanced
Router violations         0              0
Antenna violations        0              0
========================  =============  ==============

The final run has 21,065 standard cells of 2,706.6 um2, of which 3,829 are
hold buffers and 4,845 slew buffers, with 9,243 taps. Global routing left 56
tracks of overflow on 56 gcell edges (104% at the tightest, in the south
strip), which detailed routing resolved. The mean clock arrival is 595.6 ps
at SS and 340.2 ps at FF. The static drop reads 5.2 mV (0.8%), fed from all
M9 straps rather than from the chip's bump positions, so it is an estimate.

The report lines of the final run are below.

::

  setup worst slack             -55.2 ps    (slow)
  hold worst slack               -6.8 ps    (fast, TNS -1127.7)
  setup slack at scan outputs    -7.8 ps
  [INFO DRT-0199]   Number of violations = 0.
  flat_timing: fast hold worst -17.8 ps, total -4796.3 ps, 0 unannotated nets

3 Causes
========

The partition chain ports of lanes 2 and 3 and the update partition miss by
up to 55 ps at SS. Each partition was given the whole 417 ps outside budget
at its own scan pins, while the top's wire to the north edge takes 155 to
185 ps over about 440 um with one buffer in each channel.

The request inputs miss setup by about 27 ps at SS and hold by about 7 ps at
FF. The top's registers are balanced to the partitions' internal trees, so
the top's clock arrives about 596 ps after the pin at SS, and the 5% derates
on the long unshared parts of the reference and capture clock paths take
about 60 ps at SS and 34 ps at FF out of the window.

Routing the clock from M6 in place of M4 and starting ``axi_clk`` 45 ps early
took setup from -71.2 to -58.5 ps. A tree with 100 um between buffers raised
the latency from 731 to 999 ps, and an own M7 trunk to the partitions saved
nothing, since the top's own register tree alone needs 640 to 735 ps; both
were dropped. Repairing hold on extracted wires after routing took setup TNS
from -520 to -7,308 ps and was reverted.

4 Not run
=========

``signoff`` was not run on this layout. Flat timing reads -39.1 ps of setup
at SS and -17.8 ps of hold at FF.
