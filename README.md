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
(151.7 x 86.9 um) are drawn beside it in `doc/images`, with their SRAMs in
green, the standard cells in grey and the pins as triangles on the edges;
`make pictures` draws all three from the final layouts (run 015).

## Status: release 1.1

This is **version 1.1** of the block, in two revisions: A0, the design as
frozen, and B0, A0 with the two late changes of the interface specification
(section 9), made by metal-only ECO scripts on A0's routed lane and top
(`flow/scripts/eco_lane.tcl`, `flow/scripts/eco_top.tcl`). Release 1.1
recovers power: every SRAM's clock is now gated by its chip enable, behind
the SRAM wrapper (plan, sections 8.1 and 8.2), and both revisions were
rebuilt, signed off and handed off again. Every figure below comes from
run 015, one `make signoff` and `make handoff` on a clean clone of commit
`165c496` with an empty build folder (`runs/015_release.rst`), unless the
row names another run. Later commits change only records and documents.

| Level (power on the bench's workload, typical corner) | Release 1.0 | Release 1.1 | Goal |
|---|---|---|---|
| `l2mc_lane` | 61.2 mW | 46.2 mW | at most 50.0 mW |
| `l2mc_update` | 24.2 mW | 8.3 mW | at most 18.0 mW |
| `l2mc`, every level | 275.7 mW | 199.8 mW | at most 225.0 mW |

The power figures are estimates, because the SRAMs' share rests on their
abstract timing views and their stated powers. A lane enables every IP and
MAC SRAM on a lookup but only one of its two VLAN and one of its four
group-mask SRAMs, and the update partition enables its SRAMs in 2 to 3% of
the workload's cycles, so gating their clocks saves 15.0 mW a lane and
15.9 mW in the update partition. The ports' behaviour, every register and
the pipeline are unchanged. The clock gates are tapped one gate delay ahead
of their SRAMs, and a root buffer brought the update partition's mean clock
latency, whose rebuilt tree came out a level shorter, back to release 1.0's
(`make port-latency-LEVEL` reports each port register
against release 1.0, `runs/014_sram_clock_gating.rst`).

Neither revision is fully signed off. At each revision the lane and the
update partition give **SIGNOFF PASS**. The top (A0 `l2mc`, B0 `l2mc-b0`)
passes every other check and gives **SIGNOFF OPEN**, with only its static
drop open under rows of `signoff/pending` whose reason starts with 'tool:'.
The sign-off command's analysis (version 1.6d) draws each partition's power
at one M1 node at its centre rather than over its M6 supply pins, and so
reads 2.52% (VDD) and 2.86% (VSS) at the lanes' centres. `make top-drop`
(and `make top-drop-b0`) stands in: it solves the top's grid from its M9
feed points down to its rails, with the top's cells' currents and each
partition's current on the vias of its pins, and reads 0.39% (VDD) and
0.63% (VSS) on both revisions.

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
  in. The SRAM clock gates leave this reasoning true, because the clear
  holds the alias SRAM's chip enable, and so its gate, open in every cycle
  of the clear.
- The rebuilt partition trees moved single port registers by up to 28.5 ps
  against release 1.0, although each port's mean stays within 14.5 ps
  (run 014). The top and the flat timing were signed off again on the new
  views, and the top's setup slack is +2.3 ps.
- Figures resting on the typical-only SRAM timing views or on the SRAMs'
  stated powers are estimates.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Power on the bench's workload, lane / update / block | at most 50.0 / 18.0 / 225.0 mW | 46.2 / 8.3 / 199.8 mW | 46.1 / 8.3 / 199.7 mW | 015 (estimates: SRAM views and stated powers) |
| Lookups per lane per 1,000 cycles | at least 991.7 | 991.96 | 991.96 | 015, bench `+test=workload` |
| Request to resolved mask | at most 12 cycles | 11 cycles | 11 cycles | 015, every bench run |
| Setup at SS, lane / update / top | slack >= 0 | +4.6 / +17.0 / +2.3 ps | +4.6 / +17.0 / +2.4 ps | 015 (estimates: typical-only SRAM views) |
| Hold at FF, lane / update / top | slack >= 0 | +7.9 / +12.1 / +3.6 ps | +7.9 / +12.1 / +3.6 ps | 015 |
| Flat timing across the levels, SS setup / FF hold | slack >= 0 | +2.3 / +3.6 ps | +2.4 / +3.6 ps | `make flat-timing`, `flat-timing-b0`, 015 |
| B0 reserve, merge stage / status read path | at least 200 ps in A0 | 297.6 / 246.7 ps | 117.4 / 246.2 ps left after the changes | `make flat-timing`, `flat-timing-b0`, 015 |
| Changed paths of B0, setup SS / hold FF | slack >= 0 | not applicable | lane merge +105.2 / +112.1 ps; top flag set +100.6 / +35.5 ps; status read +69.2 / +75.3 ps | `make eco-report-LEVEL`, 015 (router's extraction) |
| Gates per change | at most 30 | not applicable | 2 (change 1), 26 (change 2) | 015 |
| Flow's final top slack against sign-off's | within 0.5 ps | +2.33 / +3.64 ps in the flow and at sign-off, equal within 0.01 ps at each corner | not measured (B0 has no flow run) | `make timing-match-l2mc`, 015 |
| Static IR drop per rail, partition + top (VDD) | 2% | lane 0.48% + top 0.39% = 0.87%; update 0.65% + 0.39% = 1.04% | the same | 015 (estimates: stated SRAM powers) |
| Static IR drop per rail, partition + top (VSS) | 2% | lane 0.29% + top 0.63% = 0.92%; update 0.57% + 0.63% = 1.20% | the same | 015 (estimates) |
| Static IR drop of each level's own grid | 1% each (the specification's share) | lane 0.48%, update 0.65% by sign-off; top 0.39% / 0.63% by `make top-drop`, sign-off's analysis open (tool) | the same (`make top-drop-b0`) | 015 |
| Bench coverage, lines / branches | at least 90% | 100% / 100% | 100% / 100% (patched RTL) | 015 |
| Mutants caught, lane / top | at least 85% | 30 of 30 / 29 of 30 | 30 of 30 / 29 of 30 | 015 |
| SLVT share, lane / update / top | at most 25% | 5.1% / 2.4% / 12.2% of the final cells | the same | `make vt-share`, `vt-share-b0`, 015 |
| Utilization, lane / update / top | 52% / 54% / none | 53.4% / 55.1% / not measured at placement | A0's cells and outlines (none added or moved), not measured again | placement: `make check-LEVEL`, 015 |
| Channels between partitions | at most 12 um | 5.4 to 5.9 um | A0's placement (sign-off's frozen check), not measured again | `make check-l2mc`, 015 |
| Spare cells, lane / update / top | about 2% of cell area, within 25 um | 2.01% / 1.98% / 2.02% of the final cell area; farthest cell 22.7 / 22.0 / 24.7 um | the same cells; every B0 site within 18.5 um of a cluster | `make spare-cells`, `spare-cells-b0`, 015 |
| Placed cells, lane / update / top | about 21,000 / 19,000 / 10,000 | 18,576 / 8,074 / 21,356 (12,160 / 5,826 / 9,656 synthesized) | the same placed cells | 015 |
| Placed cells, all levels (four lanes) | about 113,000 | 103,734 placed; 64,108 logic cells by sign-off's levels check (`all_levels_cells`) | 103,734; 64,400 | 015 |
| Router, DRC and LVS | clean | clean at every level (DRC on the command's sampled windows) | the same | 015 |
| Scan chains | every chain shifts | 12 chains flushed | 12 chains flushed | `make scan-flush`, `scan-flush-b0`, 015 |

'The same' means the figure was measured again on B0 and equals A0's.

The design is about 8% smaller than planned in placed cells, and about 43%
in synthesized cells, even with the largest accepted `NUM_PROFILES` (24),
because the update partition runs its relocation search one bucket read at
a time; nothing was padded (run 001). The placed counts hold the scan, clock
tree, repair and spare cells.

### Release 1.0

The previous release, 1.0, is commit `b3971b4` (run 013,
`runs/013_release.rst`). Its sources are unchanged at that commit, and it
was not built again for release 1.1. Its figures
differ from release 1.1's in power (above), timing (lane +14.5 / +6.5 ps,
update +27.3 / +12.6 ps, top +0.7 / +1.9 ps at SS setup / FF hold) and the
drop of the command's one-node analysis (3.34% / 3.79%); its verdicts were
the same.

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
