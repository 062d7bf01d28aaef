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

The routed top level, 290.5 x 551.9 um: lanes 0 to 3 and the update
partition stacked north to south, request pins on the west edge, result pins
on the east edge.

## Status

The design is **not signed off**. `make signoff` rebuilds every level from
a clean checkout to GDS, runs the sign-off command on each and then the
project's own checks; run 008 did so on commit `fcc13dc` in 1 h 34 min. The
update partition and the lane give SIGNOFF PASS. The top passes every check
but the static drop, which stays open with a reason that starts with
'tool:': the command's drop analysis draws each partition's power at one
M1 node at its centre rather than over its M6 supply pins, and so reads
3.3% (VDD) and 3.8% (VSS) at the lanes' centres. `make top-drop` stands in
for it, with each partition's current spread over the vias on its pins.
The top's figures were recorded after run 008, whose `record` item was
open for want of them; a whole run of the top afterwards gave SIGNOFF OPEN
with 29 checks passed and only the drop open (run 007). The open items
stand in `signoff/pending` with their figures. The table gives the
specification's targets against the latest measured results, each with the
run that made it (records in `runs/`, figures of commit `fcc13dc` and later).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per lane per 1,000 cycles | at least 991.7 | 991.96 | 007, bench `+test=workload` |
| Request to resolved mask | at most 12 cycles | 11 cycles | 007, every bench run |
| Setup at SS, lane / update / top | slack >= 0 | +5.4 / +4.4 / +1.3 ps | 007 (estimates: typical-only SRAM views) |
| Hold at FF, lane / update / top | slack >= 0 | +11.4 / +13.3 / +0.6 ps | 007 |
| Flat timing across the levels, SS setup / FF hold | slack >= 0 | +1.3 / +0.6 ps | `make flat-timing`, 007 |
| B0 reserve, merge stage / status read path | at least 200 ps | 346.5 / 290.0 ps | `make flat-timing`, 007 |
| Static IR drop, lane / update | 1% each | 0.42% / 0.40% | 007 (estimates: stated SRAM powers) |
| Static IR drop, top, from M9 feed points every 50 um | 1% | 0.40% VDD, 0.62% VSS by `make top-drop`; sign-off's analysis open (tool) | 007 (estimates) |
| SLVT share, lane / update / top | at most 25% | 2.4% / 6.1% / 16.2% of the final cells | `make vt-share`, 007 |
| Utilization, lane / update | 52% / 54% | 52.7% / 54.4% at placement; 55.0% / 63.6% after repair | 002, 007 |
| Channels between partitions | at most 12 um | 5.4 to 5.9 um | 004 |
| Spare cells | about 2%, within 25 um | 1.56% / 1.45% / 1.86%, within 24.1 um | 002, 005 |
| Router, DRC and LVS | clean | clean at every level (DRC on the command's sampled windows) | 007 |
| Placed cells, all levels | about 113,000 | about 64,300 synthesized | 001 |
| Scan chains | every chain shifts | 12 chains flushed | `make scan-flush` |

The design is about 43% smaller than planned even with the largest accepted
`NUM_PROFILES` (24), because the update partition runs its relocation
search one bucket read at a time; nothing was padded (run 001). Figures that
rest on the typical-only SRAM timing views or on the SRAMs' stated powers
are estimates.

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
| `scripts/` | own checks (floorplan, top floorplan, flat timing, chain lengths) |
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
against the model, runs the bench, its coverage and its mutants through `signoff`, takes
the lane through global placement with its checks and equivalence proof,
runs the early sign-off of every level, and runs the project's own checks,
each also on a bad input. `make route-LEVEL` takes a level to GDS,
`make flat-timing` times the whole hierarchy on the levels' sign-off
netlists and parasitics, `make top-drop` solves the top's grid, `make
vt-share` counts SLVT cells, and `make scan-flush` shifts every scan chain
of the final netlists. `make signoff` runs all of them after the sign-off
command on every level. `build/` may be a link to a cache
folder.
