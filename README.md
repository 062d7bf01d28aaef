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

## Status

The design is **not signed off**: the top's static drop stays open on the
sign-off command's own analysis. `make signoff` rebuilds every level from a
clean checkout to GDS, runs the sign-off command on each and then the
project's own checks; run 010 did so on commit `0bec236` in 1 h 50 min. The lane and
the update partition give SIGNOFF PASS. The top passes every other check
and gives SIGNOFF OPEN with only its drop open, under rows whose reason
starts with 'tool:'. The command's analysis draws each partition's power at
one M1 node at its centre rather than over its M6 supply pins, and so reads
3.3% (VDD) and 3.8% (VSS) at the lanes' centres. `make top-drop` stands in:
it solves the top's grid from its M9 feed points down to its rails, with the
top's cells' currents and each partition's current on the vias of its pins.
The open items stand in `signoff/pending` with their figures. The table
gives the specification's targets against the results of run 010 (records
in `runs/`); the levels' own drops and timing margins are those of the
rebuilt layouts, recorded in `runs/signoff.csv`.

B0, the stepping with the two late changes (interface specification,
section 9), is made by metal-only ECO scripts on the routed A0 databases of
the lane and the top (`flow/scripts/eco_lane.tcl`, `flow/scripts/eco_top.tcl`,
2 and 26 spare cells). It is **not signed off** and release 1.0 is not yet
made. Run 011 (a clean clone of commit `f9cb5fa`) rebuilt A0 with the same
figures as run 010 and built B0: the B0 lane and top netlists are proved
equal to the patched RTL (the top's proof with the rule of commit `6930e8f`,
run outside make), the layers below M1 are unchanged at both levels, and the
placement checks pass on both revisions. The lane's B0 sign-off run passed
its frozen, equivalence and timing checks and failed on the bench, since
B0's bench landed after that run; the B0 top's sign-off, `make handoff` for
both revisions and the B0 integration notes are still open (`runs/011_b0_eco.rst`).
`make signoff` now builds and signs off A0 and B0 together.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per lane per 1,000 cycles | at least 991.7 | 991.96 | 010, bench `+test=workload` |
| Request to resolved mask | at most 12 cycles | 11 cycles | 010, every bench run |
| Setup at SS, lane / update / top | slack >= 0 | +14.5 / +27.3 / +0.7 ps | 010 (estimates: typical-only SRAM views) |
| Hold at FF, lane / update / top | slack >= 0 | +6.5 / +12.6 / +1.9 ps | 010 |
| Flat timing across the levels, SS setup / FF hold | slack >= 0 | +0.7 / +1.9 ps | `make flat-timing`, 010 |
| B0 reserve, merge stage / status read path | at least 200 ps | 319.4 / 267.8 ps | `make flat-timing`, 010 |
| Flow's final top slack against sign-off's | within 0.5 ps | +0.74 / +1.87 ps in the flow and at sign-off, equal within 0.01 ps at each corner | `make timing-match-l2mc`, 010 |
| Static IR drop per rail, partition + top (VDD) | 2% | lane 0.32% + top 0.40% = 0.72%; update 0.40% + 0.40% = 0.80% | 010 (estimates: stated SRAM powers) |
| Static IR drop per rail, partition + top (VSS) | 2% | lane 0.46% + top 0.62% = 1.08%; update 0.39% + 0.62% = 1.01% | 010 (estimates) |
| Static IR drop of each level's own grid | 1% each (the specification's share) | lane 0.46%, update 0.40% by sign-off; top 0.40% / 0.62% by `make top-drop`, sign-off's analysis open (tool) | 010 |
| SLVT share, lane / update / top | at most 25% | 5.9% / 7.1% / 14.5% of the final cells | `make vt-share`, 010 |
| Utilization, lane / update / top | 52% / 54% / none | 53.4% / 55.1% / not measured at placement; 55.1% / 63.7% / 78.2% after routing (the top's with its partitions) | 010 |
| Channels between partitions | at most 12 um | 5.4 to 5.9 um | `make check-l2mc`, 010 |
| Spare cells, lane / update / top | about 2% of cell area, within 25 um | 2.00% / 1.99% / 2.09% of the final cell area; farthest cell 23.2 / 23.4 / 24.5 um | `make spare-cells`, 010 |
| Placed cells, lane / update / top | about 21,000 / 19,000 / 10,000 | 18,624 / 7,952 / 20,319 (12,192 / 5,781 / 9,656 synthesized) | 010 |
| Placed cells, all levels (four lanes) | about 113,000 | 102,767 placed; 64,191 logic cells by sign-off's levels check (`all_levels_cells`) | 010 |
| Router, DRC and LVS | clean | clean at every level (DRC on the command's sampled windows) | 010 |
| Scan chains | every chain shifts | 12 chains flushed | `make scan-flush`, 010 |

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
Verilator and Python 3 with pytest and numpy. The test command, which CI runs through
`.ci/run`, is:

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
signoff` runs all of them after the sign-off command on every level
(`SIGNOFF_ARGS=--record` writes the figures into `runs/signoff.csv`). `build/` may be a link to a cache
folder.
