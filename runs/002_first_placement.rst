=============================
002 First partition placement
=============================

1 Purpose
=========

The lane and the update partition were taken from synthesis through the
floorplan, scan swap, power grid, spare clusters, scan stitching and global
placement, to judge the floorplans and the placed timing.

2 Results
=========

The figures at global placement are below.

===============  ========================  ===========  ========  =======  ==========  ===========
Level            Die (um)                  Utilization  WNS (ps)  TNS      Chains      Spares
===============  ========================  ===========  ========  =======  ==========  ===========
``l2mc_lane``    255.096 x 106.38          52.7%        +64.9     0        2,622 and   26 clusters,
                                                                           2,621       1.56%,
                                                                                       23.9 um
``l2mc_update``  151.74 x 86.94            54.4%        +29.8     0        749 and     9 clusters,
                                                                           749         1.45%,
                                                                                       23.8 um
===============  ========================  ===========  ========  =======  ==========  ===========

The lane's worst path at placement is the MAC key compare at edge 7
(``u_match.entry_group`` to ``u_match.mac_hit``). The update partition's is
the check-bit logic of the engine (``u_engine.word[63]``). The lane has 3.2%
SLVT cells, most of them port buffers that the stock flow inserts.

3 Findings
==========

The update partition is 151.7 um wide rather than the planned 181 um,
because its measured cell area is about 1,000 um2 after the scan swap
against the planned 2,700 um2. A uniform grid of spare clusters would have
needed 105 clusters (4%) around the lane's twelve SRAMs, so sites are chosen
from a 5.4 um grid of free row places until every cell is within reach.
