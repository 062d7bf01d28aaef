# Dandenong-L2MC

Dandenong-L2MC is the Layer-2 multicast resolver for one 3.2 Tb/s ingress
pipeline of a 25.6 Tb/s switch. Four lanes each resolve one IPv4 multicast
packet per cycle to a 64-port egress mask, from four-way bucketized cuckoo
tables of IP groups with SEC-DED, a MAC-group table for IP misses, a VLAN
table and router-port profiles. An update partition inserts and relocates
entries and broadcasts every table write to the lanes. Software programs the
tables through an AXI4-Lite register port. The block is built in ASAP7 at
1.2 GHz, as a top level holding four hardened lanes and one hardened update
partition, with 53 SRAMs.

<img src="doc/images/l2mc_routed.png" alt="Routed top level" width="240">

The routed top level, 290.5 x 551.9 um, with lanes 0 to 3 and the update
partition stacked north to south, request pins on the west edge and result
pins on the east edge. The routed [lane](doc/images/l2mc_lane_routed.png)
(255.1 x 106.4 um) and [update partition](doc/images/l2mc_update_routed.png)
(151.7 x 86.9 um) are drawn beside it in `doc/images`; `make pictures` draws
all three from the final layouts.

## Status: release 1.0

This is **version 1.0** of the block, in two revisions: A0, the design as
frozen, and B0, A0 with the two late changes of the interface specification
(section 9), made by metal-only ECO scripts on A0's routed lane and top
(`flow/scripts/eco_lane.tcl`, `flow/scripts/eco_top.tcl`). Every figure
below comes from run 013, one `make signoff` and `make handoff` on a clean
clone of commit `50c9a8f` with an empty build folder (`runs/013_release.rst`),
unless the row names another run. Later commits change only records and
documents.

Neither revision is fully signed off. At each revision the lane and the
update partition give **SIGNOFF PASS**. The top (A0 `l2mc`, B0 `l2mc-b0`)
passes every other check and gives **SIGNOFF OPEN**, with only its static
drop open under rows of `signoff/pending` whose reason starts with 'tool:'.
The sign-off command's analysis (version 1.6d) draws each partition's power
at one M1 node at its centre rather than over its M6 supply pins, and so
reads 3.34% (VDD) and 3.79% (VSS) at the lanes' centres. `make top-drop`
(and `make top-drop-b0`) stands in: it solves the top's grid from its M9
feed points down to its rails, with the top's cells' currents and each
partition's current on the vias of its pins, and reads 0.40% (VDD) and
0.62% (VSS) on both revisions.

| Item | A0 | B0 |
|---|---|---|
| Sign-off, lane / update / top | PASS / PASS / OPEN (drop, 'tool:' rows) | PASS / PASS (A0's partition) / OPEN (drop, 'tool:' rows) |
| Own checks (`make signoff`) | all pass | all pass |
| Hand-off (`make handoff`) | built, `build/handoff/a0` | built, `build/handoff/b0` |
| Proof of the netlists | sign-off's equivalence check at every level | the equivalence checker: EQUIVALENT, lane and top, against the patched RTL; sign-off's equivalence check against its synthesis |
| Metal-only | not applicable | 0 cells added, removed, moved or resized; placement, base layers, pins, outline and clock tree kept (sign-off's frozen check); 0 of 17 (lane) and 0 of 18 (top) layers below M1 differ (`make layer-compare`) |
| Spares used | none | 2 in each lane, 26 in the top |
| Placement checks (`make placement-checks`, `-b0`) | pass at every level | pass at every level |

Open and known weak points, each written down with its reason:

- The tops' drop check, open on the 'tool:' rows above; the stand-in passes.
- One mutant of the top's bench survives (29 of 30, on both revisions): it
  inverts one bit of the row address with which the update partition clears
  its alias-count table after reset. The clear then writes the same 256
  rows in another order, so, by reasoning, no run can tell it apart; the
  command's prover did not settle it, and no proof of the project's stands
  in.
- The flag set path of B0's change 2 is the tightest changed path: +33.6 ps
  at SS on the router's extraction (`make eco-report-l2mc`); the top's
  sign-off and flat timing hold it within the top's +0.7 ps worst slack.
- Figures resting on the typical-only SRAM timing views or on the SRAMs'
  stated powers are estimates.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Lookups per lane per 1,000 cycles | at least 991.7 | 991.96 | 991.96 | 013, bench `+test=workload` |
| Request to resolved mask | at most 12 cycles | 11 cycles | 11 cycles | 013, every bench run |
| Setup at SS, lane / update / top | slack >= 0 | +14.5 / +27.3 / +0.7 ps | +13.5 / +27.3 / +0.7 ps | 013 (estimates: typical-only SRAM views) |
| Hold at FF, lane / update / top | slack >= 0 | +6.5 / +12.6 / +1.9 ps | +6.5 / +12.6 / +1.9 ps | 013 |
| Flat timing across the levels, SS setup / FF hold | slack >= 0 | +0.7 / +1.9 ps | +0.7 / +1.9 ps | `make flat-timing`, `flat-timing-b0`, 013 |
| B0 reserve, merge stage / status read path | at least 200 ps in A0 | 319.4 / 267.8 ps | 157.7 / 267.4 ps left after the changes | `make flat-timing`, `flat-timing-b0`, 013 |
| Changed paths of B0, setup SS / hold FF | slack >= 0 | not applicable | lane merge +146.4 / +143.2 ps; top flag set +33.6 / +57.1 ps; status read +132.0 / +68.1 ps | `make eco-report-LEVEL`, 013 (router's extraction) |
| Gates per change | at most 30 | not applicable | 2 (change 1), 26 (change 2) | 013 |
| Flow's final top slack against sign-off's | within 0.5 ps | +0.74 / +1.87 ps in the flow and at sign-off, equal within 0.01 ps at each corner | not measured (B0 has no flow run) | `make timing-match-l2mc`, 013 |
| Static IR drop per rail, partition + top (VDD) | 2% | lane 0.32% + top 0.40% = 0.72%; update 0.40% + 0.40% = 0.80% | the same | 013 (estimates: stated SRAM powers) |
| Static IR drop per rail, partition + top (VSS) | 2% | lane 0.46% + top 0.62% = 1.08%; update 0.39% + 0.62% = 1.01% | the same | 013 (estimates) |
| Static IR drop of each level's own grid | 1% each (the specification's share) | lane 0.46%, update 0.40% by sign-off; top 0.40% / 0.62% by `make top-drop`, sign-off's analysis open (tool) | the same (`make top-drop-b0`) | 013 |
| Bench coverage, lines / branches | at least 90% | 100% / 100% | 100% / 100% (patched RTL) | 013 |
| Mutants caught, lane / top | at least 85% | 30 of 30 / 29 of 30 | 30 of 30 / 29 of 30 | 013 |
| SLVT share, lane / update / top | at most 25% | 5.9% / 7.1% / 14.5% of the final cells | the same | `make vt-share`, `vt-share-b0`, 013 |
| Utilization, lane / update / top | 52% / 54% / none | 53.4% / 55.1% / not measured at placement; 55.1% / 63.7% / 78.2% after routing (the top's with its partitions) | A0's cells and outlines (none added or moved), not measured again | placement: `make check-LEVEL`, 013; after routing: 010 |
| Channels between partitions | at most 12 um | 5.4 to 5.9 um | A0's placement (sign-off's frozen check), not measured again | `make check-l2mc`, 013 |
| Spare cells, lane / update / top | about 2% of cell area, within 25 um | 2.00% / 1.99% / 2.09% of the final cell area; farthest cell 23.2 / 23.4 / 24.5 um | the same cells; every B0 site within 22 um of a cluster | `make spare-cells`, `spare-cells-b0`, 013 |
| Placed cells, lane / update / top | about 21,000 / 19,000 / 10,000 | 18,624 / 7,952 / 20,319 (12,192 / 5,781 / 9,656 synthesized) | the same placed cells | 013 |
| Placed cells, all levels (four lanes) | about 113,000 | 102,767 placed; 64,191 logic cells by sign-off's levels check (`all_levels_cells`) | 102,767; 64,387 | 013 |
| Router, DRC and LVS | clean | clean at every level (DRC on the command's sampled windows) | the same | 013 |
| Scan chains | every chain shifts | 12 chains flushed | 12 chains flushed | `make scan-flush`, `scan-flush-b0`, 013 |

'The same' means the figure was measured again on B0 and equals A0's.

The design is about 9% smaller than planned in placed cells, and about 43%
in synthesized cells, even with the largest accepted `NUM_PROFILES` (24),
because the update partition runs its relocation search one bucket read at
a time; nothing was padded (run 001). The placed counts hold the scan, clock
tree, repair and spare cells. Figures that rest on the typical-only SRAM
timing views or on the SRAMs' stated powers are estimates.

## RTL freeze

The RTL is frozen from commit `9429125` (the lane's slot hold register loaded
from the registered pulse), which every layout of run 006 was built from.
From the freeze, CI runs coverage with the bench and mutants, and an RTL
change needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, SRAM models, reset and scan checks |
| `model/` | Python reference model |
| `tests/` | model, bench-trace and check tests; `tests/cases/` holds their inputs |
| `constraints/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing and view scripts |
| `scripts/` | own checks (floorplan, top floorplan, flat timing, top drop, spare cells, SLVT share, chain lengths, flow against sign-off timing) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | table and records of the runs |
| `tools/` | the tool layer: synthesis script, tool make rules and versions |

## Building and testing

The required tools are the machine's `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, with OpenROAD-flow-scripts, OpenROAD,
Verilator and Python 3 with pytest and numpy. pytest is installed as `.ci/run`
does it:

    python3 -m pip install --quiet --disable-pip-version-check pytest

Without it, `make ci` stops at the model tests, and `make signoff` builds and
signs off every level, but its own layout tests (`test-layout` and
`test-layout-checks`) fail with "No module named pytest", so it fails. The test command, which CI runs through `.ci/run`,
is:

    make ci

It compares the locked limits, runs the reference model tests and the bench
against the model, the same for B0 on the patched copy (`make test-model-b0`),
runs the bench, its coverage and its mutants through `signoff`, takes
the lane through global placement with its checks and equivalence proof,
runs the early sign-off of every level, and runs the project's own checks,
each also on a bad input. `make route-LEVEL` takes a level to GDS,
`make flat-timing` times the whole hierarchy on the levels' sign-off
netlists and parasitics, `make timing-match-l2mc` holds the flow's final
top slack to sign-off's, `make top-drop` solves the top's grid from its
feed points down to its rails, `make spare-cells` measures the spare
clusters of the final layouts, `make vt-share` counts SLVT cells, and
`make scan-flush` shifts every scan chain of the final netlists. `make
layout` builds A0 at every level and then B0 by the ECO scripts on A0's
routed lane and top. `make signoff` runs the sign-off command on every
level of both revisions, then the own checks of both (the ones above, and
for B0 `make equivalence-b0-LEVEL`, `eco-report-LEVEL`, `layer-compare`,
`placement-checks-b0` and the `-b0` forms of the others);
`SIGNOFF_ARGS=--record` writes the figures into `runs/signoff.csv`. It took
about an hour from a clean checkout on 15 cores (runs 012 and 013). `make
handoff` then copies both revisions' hand-off folders into `build/handoff`
(`doc/integration.rst`, section 5). `build/` may be a link to a cache
folder.
