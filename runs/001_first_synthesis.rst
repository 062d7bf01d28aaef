=========================
001 First synthesis
=========================

1 Purpose
=========

The first synthesis of each level counts its cells, so that ``NUM_PROFILES``
can be set to bring the design nearest the planned 113,000 placed cells.
Synthesis ran at SS with RVT and LVT, registers kept by name, at 833 ps.

2 Results
=========

The counts per level are below. Each router-port profile costs about 110
cells of a lane, from trial syntheses of the lane at 8, 16 and 24 profiles
(11,062, 11,886 and 12,788 cells).

===============  =============  =================  =========  ==========
Level            Planned cells  Synthesized cells  Registers  Cell area
===============  =============  =================  =========  ==========
``l2mc_lane``    21,000         12,209             5,191      2,329 um2
``l2mc_update``  19,000         5,775              1,480      889 um2
``l2mc`` own     10,000         9,661              2,880      1,445 um2
===============  =============  =================  =========  ==========

With four lanes the total is about 64,300 synthesized cells. ``NUM_PROFILES``
was set to 24, the largest accepted value, and the design still stands about
43% below the planned total before layout adds buffers, taps and spares. The
lanes are 42% and the update partition 70% below their estimates. The update
partition runs its relocation search one bucket read at a time, which needs
far fewer cells than the plan assumed, and the lane's size is set by its
pipeline registers and SEC-DED decoders. Neither was padded or cut.

3 Notes
=======

The clock of 833 ps is met by the synthesis estimate at every level. The
latest lane path runs from the request registers through the IP bucket hash
(edge 2 to 3).
