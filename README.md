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

The design is **not signed off**. Every level reaches GDS with `make layout`,
and the sign-off command was run whole on every level (run 006). The update
partition and the lane give SIGNOFF PASS. The top does not yet; its open
items stand in `signoff/pending` with their figures. The table gives the
specification's targets against the latest measured results, each with the
run that made it (records in `runs/`, figures of commit `22f8f7c` and later).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per lane per 1,000 cycles | at least 991.7 | 991.96 | 006, bench `+test=workload` |
| Request to resolved mask | at most 12 cycles | 11 cycles | 006, every bench run |
| Setup at SS, lane / update / top | slack >= 0 | +16.1 / +4.4 / -14.6 ps | 006 (estimates: typical-only SRAM views) |
| Hold at FF, lane / update / top | slack >= 0 | +9.7 / +13.3 / -0.3 ps | 006 |
| Flat timing across the levels, SS setup / FF hold | slack >= 0 | -6.9 / -0.7 ps (request inputs) | `make flat-timing`, run 006 |
| B0 reserve, merge stage / status read path | at least 200 ps | 196.4 / 197.4 ps | `make flat-timing`, run 006 |
| Static IR drop, per level | 1% each | lane under 1%, update 0.40%, top under 1% | 006 (estimates: stated SRAM powers) |
| SLVT share | at most 25% | 3.2% (lane, placed) | 002 |
| Utilization, lane / update | 52% / 54% | 52.7% / 54.4% at placement; update 63.6% after repair | 002, 006 |
| Channels between partitions | at most 12 um | 5.4 to 5.9 um | 004 |
| Spare cells | about 2%, within 25 um | 1.56% / 1.45% / 1.86%, within 24.1 um | 002, 005 |
| Router, DRC and LVS | clean | clean in both partitions; top 6 M4 spacing markers in the merged GDS, LVS clean | 006 |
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
Verilator and Python 3 with pytest. The test command, which CI runs through
`.ci/run`, is:

    make ci

It compares the locked limits, runs the reference model tests and the bench
against the model, runs the bench, its coverage and its mutants through `signoff`, takes
the lane through global placement with its checks and equivalence proof,
runs the early sign-off of every level, and runs the project's own checks,
each also on a bad input. `make route-LEVEL` takes a level to GDS,
`make flat-timing` times the whole hierarchy, and `make scan-flush` shifts
every scan chain of the final netlists. `build/` may be a link to a cache
folder.
