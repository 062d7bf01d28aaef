=============================
Dandenong-L2MC design review
=============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding below was shown with a failing case, and the plan was
fixed. The last column names the bench run
(``+test=NAME``) or flow run that covers it. A second review of the plan added
findings S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A MAC entry is written into way 1, then an IP group of that MAC is
       inserted. The update partition holds neither the way nor the mask index
       of the entry, so its alias count cannot reach the lanes without
       destroying the entry.
     - high
     - The alias table holds a count and mask index for each of the 512 MAC
       locations. Inserts and deletes name the MAC way, and the MAC word is
       rebuilt with new check bits.
     - ``alias``: 1, 2 and 32 groups on one MAC, then deleted, checked at
       counts 0, 1, 2 and 32 in every lane
   * - R2
     - A VLAN write must rewrite a whole 64-bit row, and nothing holds the
       seven neighbouring VLANs, so their flood mode and profile are lost.
     - high
     - The VLAN command writes one row of eight VLANs. Software keeps the copy.
     - ``vlan``: neighbouring rows, all eight VLANs of each row checked
   * - R3
     - SRAMs keep their contents through a reset and start random, so about
       half the IP slots look valid, and a core reset during a relocation
       leaves an entry in two buckets.
     - high
     - When a core reset ends, every row of every SRAM is written with zeros
       in 256 cycles, and the ports refuse transfers until then.
     - ``resets``: core reset in the middle of a relocating insert, then the
       same insert and delete; gate-level runs from random and all-ones starts
       (sign-off gatesim)
   * - R4
     - With the bubble taken only at the lanes, a request sampled beside a
       write slot enters one edge late, and latency reaches 13 cycles.
     - high
     - ``reqL_ready`` is low at the pins in the slot's cycle, and hit select
       drives the mask address directly. Latency is 11 cycles.
     - ``workload`` and ``slots``: latency of every result, ``latency_cycles``
       at most 12
   * - R5
     - ``resL_ready`` falls for one cycle, and two results sent before the
       lane sees it are lost in a single top register.
     - high
     - A four-entry result buffer in the top, and the lane sends only against
       its credits.
     - ``backpressure``: random and single-cycle drops on every lane
   * - R6
     - A second insert of a present key stores a second copy with another
       mask index, and a delete of an absent key can change a count.
     - medium
     - Inserts compare their key first and rewrite in place. A delete of an
       absent key is refused with its own result. Counts change only on a real
       add or removal.
     - ``duplicates``
   * - R7
     - Spare scan flops made fixed and don't-touch at creation stop the tree
       builder and the B0 change.
     - medium
     - Spares are fixed after global placement, clocked and stitched, and made
       don't-touch after the clock tree.
     - flow run through clock tree synthesis with spares (first full pass);
       B0 placement check of fixed and don't-touch status
   * - R8
     - The update partition was planned 63 um high, below its 84 um SRAMs.
     - high
     - The update partition is about 181 um by 88.56 um with its SRAMs in one
       row. The die is about 290 um by 575 um.
     - first floorplan of each level, held by the floorplan check in CI
   * - R9
     - A merge stage closed with 80 ps of slack cannot take a spare gate that
       costs 90 to 140 ps.
     - high
     - The merge stage and the status read path keep at least 200 ps of setup
       slack in A0.
     - timing report of those paths in every A0 sign-off and in the B0
       sign-off
   * - R10
     - 12 um port strips leave rows of about 10 um, which get no taps.
     - medium
     - The west and east strips are about 17 um wide.
     - top placement and the tap rule of the early sign-off run
   * - R11
     - The top needs about 54 spare clusters, and two flops in each take 2.7%
       of its cell area.
     - medium
     - Only the clusters next to the status registers hold flops.
     - ``make spare-cells`` on the final layouts (share, reach and the
       clusters at the B0 sites), run 009
   * - S1
     - An IP insert names a MAC way whose location holds another group's MAC
       entry. The alias record has no key, so the rebuilt word replaces that
       entry.
     - high
     - Inserts and deletes carry a MAC update bit (CMD[5]). With it clear, no
       count or MAC entry changes. Software sets it only where the location
       holds the group's MAC.
     - ``alias``: an insert with CMD[5] clear leaves the other group's MAC
       entry unchanged
   * - S2
     - A stalled lane's skid buffer holds two requests when a write slot comes,
       so a request fills the bubble and the write meets a read at the SRAM.
     - high
     - The lane makes the bubble itself: its ready is low at the slot's edge
       whatever the port holds. The low ready at the pins stays.
     - ``slots``: a stalled lane at the slot agrees with the other lanes after
       the write
   * - S3
     - A core reset during a command leaves the register port waiting for a
       completion that never comes, and a register-port reset during a command
       lets its completion be taken for the next command's.
     - medium
     - A core reset ends a running command with result ``aborted``. After a
       register-port reset, ``CMD`` writes are refused until the running
       command has completed, and its result is discarded.
     - ``resets``: each reset alone during a command

2 Changes after review
======================

Later changes to the plan were reviewed in the same way. Each row gives the
failing case that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - With ``clk`` on the south edge, the top's tree first climbs to the
       die's centre, and the mean latency of the top's registers reaches
       596 ps at SS. The 5% derates on the long unshared parts of the
       reference and capture clock paths then take about 60 ps from the
       request inputs' 291 ps, which miss setup by 27 ps and hold by 7 ps.
     - high
     - ``clk`` enters on the west edge at the height of the update
       partition, which cuts the mean latency to 534 ps with the same
       partitions. The chip clock controller delivers ``clk`` there and
       ``axi_clk`` on the south edge, in phase at the pins.
     - top run 15 (runs/005), the top floorplan check of pin sides
   * - C2
     - The lane's slot clock gate takes ``upd_valid`` straight from the pin
       into its enable, with 583 ps of the cycle outside and the gate
       clocked 170 ps ahead of its registers, so the enable misses setup by
       69 ps.
     - medium
     - The slot hold register loads one edge later from the registered
       pulse. The update partition holds the broadcast word until its next
       slot.
     - lane run after the change (runs/005), bench ``slots`` and
       ``workload``
   * - C3
     - Partition scan inputs with a 0 ps hold window take five hold buffers
       (about 175 ps at SS) ahead of the first chain flop, which leaves the
       top's 440 um chain wire to the north pins too little of the cycle.
     - medium
     - Partition scan inputs carry a 60 ps minimum delay and 600 ps maximum,
       and the top keeps at least 60 ps at FF on every chain wire.
     - top run 15 and flat timing (runs/005)
   * - C4
     - The lane's M5 straps at 2.70 um cross two mirrored SRAMs within 60 nm
       of their pin edge, and the straps' vias onto the SRAMs' M4 supply
       stripes put an M4 pad 36 nm from the wire leaving each signal pin
       there, under the 40 nm of M4.S.2. The router does not see the rule,
       and sign-off's sampled DRC found it once, in the top's GDS.
     - medium
     - The grid script removes every M4 to M5 via within 60 nm of an SRAM's
       pin edge (110 in the lane, none in the update partition); the
       stripes keep the vias of the macro's other straps.
     - lane run 9 (runs/007): no M4 pair closer than 40 nm across the
       lane's GDS; the lane's and the top's sign-off DRC
   * - C5
     - The B0 stepping adds spare gates of 90 to 140 ps at SS to the lanes'
       merge stage and the top's status read path, which kept only 196.4
       and 197.4 ps of the 200 ps of setup slack that needs, read flat.
     - medium
     - The flow's copies of the constraints ask both paths for 215 ps more
       than the clock does (``set_max_delay 618``, flow copies only); the
       views' and sign-off's constraints leave it out.
     - lane run 9 and top run 20 (runs/007), flat timing's B0 reserve
   * - C6
     - Fed at points every 50 um along its M9 straps, as the chip grid feeds
       it, rather than over whole straps, the top's grid of 1.6 um M8 and M9
       straps at 21.6 um drops 1.08% (VDD) and 1.25% (VSS), with each
       partition's current over its M6 pins, mostly along M9 and M7.
     - medium
     - M8 and M9 straps at their widest (2 um) and 10.8 um apart, which
       gives 297 feed points a rail.
     - ``make top-drop`` on top runs 20 and 25 (runs/007)

3 Release 1.1 review
====================

The SRAM clock gating of release 1.1 (plan, section 8.2) was reviewed against
the requirements before layout. Each row gives the failing case, the fix in
the plan and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Balancing a new gate level adds a buffer on every ungated branch of
       the update partition, so the ``upd_*`` launch registers move 25 to
       40 ps later at SS, while the broadcast into the lanes' slot registers
       has only 14.5 ps of setup slack.
     - medium
     - The gates are tapped one gate delay ahead of the SRAM pins, and the
       port registers of both partitions keep release 1.0's clock latency.
       Where a rebuilt tree comes out shorter, root buffers restore the mean
       latency at SS.
     - ``make port-latency-LEVEL`` after each partition's tree, and the flat
       timing of the hierarchy (runs/014)
   * - P2
     - A lane port register 2 to 3 ps later shifts every top-to-lane path by
       that much, in setup one way and hold the other, while the top keeps
       +0.7 ps of setup and +1.9 ps of hold slack, so the top's release 1.0
       sign-off does not carry over.
     - medium
     - No carry-over is assumed. The top and the flat timing are signed off
       again on the new partition views, after the latency report of P1.
     - the top's sign-off and flat timing of release 1.1 (runs/014)
   * - P3
     - If a chip enable were held for a whole command, the workload, which
       issues commands continuously, would keep the update partition's SRAMs
       clocked nearly all the time and read 24.2 mW against a goal of
       18.0 mW.
     - medium
     - Each chip enable is raised for one cycle an access. The plan gives
       each SRAM's enable duty on the workload (2 to 3%) and the expected
       power (8.5 mW), as an estimate.
     - plan, section 8.1, and sign-off's power check of the update
       partition (runs/014)

4 Release 1.2 review
====================

The 1.3 GHz speed grade of release 1.2 (plan, section 10) was reviewed
against the requirements before the rebuild. Each row gives the failing
case, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A reserve of 200 ps at 833 ps is 136 ps at 769 ps, less than one
       spare gate's 140 ps: release 1.1 keeps 233.6 ps at the merge stage
       and 182.7 ps on the status read path at 769 ps, so a B0 that passes
       at 1.2 GHz can fail at 1.3 GHz on the same layout.
     - high
     - The reserve of 200 ps applies at 769 ps (264 ps at 833 ps): the
       flow copies ask 215 ps more than the 1.3 GHz clock of both paths,
       flat timing checks 200 ps at 769 ps and 264 ps at 833 ps, and B0's
       changed paths are reported and signed off at both grades.
     - flat timing of A0 at both grades, and flat timing and the changed
       path report of B0 at both grades (runs/016, runs/019, runs/021, runs/022)
   * - S2
     - The west ports keep a window of about 15 ps between setup at SS and
       hold at FF at 833 ps; at 769 ps the 22 ps loss gives -19.7 ps of
       setup, and moving a register's clock or data delay trades one
       against the other.
     - high
     - The window was measured per port and the latency that must go was
       calculated from it (runs/016, section 5). The top's tree is built
       for the top's registers alone, the partitions hang on a trunk of
       their own, and the west request registers get their own tree, set
       ahead of the top's mean latency.
     - the measurement of release 1.1 at 1.3 GHz (runs/016) and the rebuilt
       top's sign-off at both grades (runs/017, runs/019, runs/021, runs/022)
   * - S3
     - RTL, constraint or placement changes give a new A0, so release 1.1's
       B0 patches, spare choice, proofs and frozen table no longer describe
       a database that make can rebuild.
     - medium
     - Release 1.2 is a new base-layer build of A0. The RTL is unchanged,
       so the B0 patches in ``eco/`` apply as they are, and B0 is made
       again by the ECO scripts on the new routed A0, proved, layer-compared
       and placement-checked. Release 1.1 stays buildable at its commit.
     - B0's equivalence proofs, layer comparison and placement checks of
       release 1.2 (runs/021, runs/022)
   * - S4
     - A partition port budget re-split at 1.3 GHz can give a partition port
       more internal time than the 1.2 GHz split does, so a lane that
       passes at 1.3 GHz fails at 1.2 GHz.
     - medium
     - Each partition port's delay at 1.2 GHz is its delay at 1.3 GHz plus
       64 ps (plan, section 10.1), in one set of constraints selected by
       ``L2MC_GRADE``.
     - the partitions' sign-off at both grades, and flat timing at both
       grades (runs/016, runs/019, runs/021, runs/022)
   * - S5
     - At 1.3 GHz an ``axi_clk`` path loses 128 ps, the AXI ports 76 ps,
       the east ports 35 ps and the west ports 22 ps, so a screen of 64 ps
       passes paths that fail.
     - low
     - The plan gives each class's loss (section 10.2), and the measurement
       at 1.3 GHz grouped every failing endpoint by class
       (``make slack-classes``).
     - the measurement of release 1.1 at 1.3 GHz, grouped by class
       (runs/016)
