# Dandenong-L2MC

Dandenong-L2MC is the Layer-2 multicast resolver for one 3.2 Tb/s ingress
pipeline of a 25.6 Tb/s switch. Four lanes each resolve one IPv4 multicast
packet per cycle to a 64-port egress mask, from four-way bucketized cuckoo
tables of IP groups with SEC-DED, a MAC-group table for IP misses, a VLAN
table and router-port profiles. An update partition inserts and relocates
entries and broadcasts every table write to the lanes. Software programs the
tables through an AXI4-Lite register port. The block is built in ASAP7 at
1.2 GHz and 1.3 GHz, as a top level holding four hardened lanes and one hardened update
partition, with 53 SRAMs.

<img src="doc/images/l2mc_routed.png" alt="Routed top level" width="240">

The routed top level, 290.5 x 551.9 um, with lanes 0 to 3 and the update
partition stacked north to south, request pins on the west edge and result
pins on the east edge. The routed [lane](doc/images/l2mc_lane_routed.png)
(255.1 x 106.4 um) and [update partition](doc/images/l2mc_update_routed.png)
(151.7 x 86.9 um) are drawn beside it in `doc/images`, with their SRAMs in
green, the standard cells in grey and the pins as triangles on the edges;
`make pictures` draws all three from the final layouts (run 022, whose
layouts run 023 built again unchanged).

## Status: release 1.2

This is **version 1.2** of the block, in two revisions, A0 and B0, and two
speed grades: `clk` at 1.2 GHz (`axi_clk` 600 MHz) and at 1.3 GHz
(`axi_clk` 650 MHz). Release 1.2 rebuilt A0 with the flow constrained at
1.3 GHz and one layout serves both grades (plan, section 10). The RTL is
unchanged; the top's clock is built anew: the partitions hang on a trunk of
their own, the top's tree serves its own registers, and the west request
registers have a tree of their own set about 20 ps ahead of the top's mean
(plan, section 10.3; runs 016 and 017). B0 was made again by the ECO scripts
on the new routed A0.

The figures below come from run 023 (`runs/023_gate_bar_period.rst`):
one `make -j2 signoff SIGNOFF_ARGS=--record` on a clean clone of commit
`bd66cba`, with an empty build folder, built every layout of A0 and B0,
signed off the ten configurations, ran every own check of both revisions
(all passed; `make signoff` exited with 0), and was followed by `make
handoff`: about 5 hours 40 minutes on 15 cores. The partitions' clock-tree repair holds a
clock gate on a late enable to 5% of the flow's clock period less 6 ps
(32.45 ps at 769 ps); no gate of either partition needs buffers there, so
every layout and every recorded figure equals that of run 022 (commit
`1f05b24`, `runs/022_spare_neighbour_routed.rst`). Later commits change
only documents.

| Configuration | Verdict | Setup at SS / hold at FF | Power (typical, workload) | Goal |
|---|---|---|---|---|
| `l2mc_lane` | PASS | +15.4 / +8.2 ps | 46.0 mW | 50.0 mW |
| `l2mc_update` | PASS | +18.3 / +12.8 ps | 8.4 mW | 18.0 mW |
| `l2mc` | OPEN (drop, 'tool:' rows) | +26.5 / +3.9 ps | 199.2 mW | 225.0 mW |
| `l2mc_lane-b0` | PASS | +15.4 / +8.2 ps | 46.0 mW | 50.0 mW |
| `l2mc-b0` | OPEN (drop, 'tool:' rows) | +26.5 / +3.9 ps | 199.1 mW | 225.0 mW |
| `l2mc_lane_1300` | PASS | +15.4 / +8.2 ps | 49.8 mW | 54.2 mW |
| `l2mc_update_1300` | PASS | +18.3 / +12.8 ps | 9.0 mW | 19.5 mW |
| `l2mc_1300` | OPEN (drop, 'tool:' rows) | +4.5 / +3.9 ps | 215.4 mW | 243.8 mW |
| `l2mc_lane_1300-b0` | PASS | +15.4 / +8.2 ps | 49.8 mW | 54.2 mW |
| `l2mc_1300-b0` | OPEN (drop, 'tool:' rows) | +4.5 / +3.9 ps | 215.3 mW | 243.8 mW |

Power figures are estimates, since the SRAMs' share rests on their
abstract views and stated powers; timing figures rest on the typical-only
SRAM timing views, and are estimates in that part. The partitions' worst
setup paths start at a port, whose internal time is the same at both grades
(plan, section 10.1), so their setup slack is the same at both grades.

The tops are open only on the static drop, under rows of `signoff/pending`
whose reason starts with 'tool:'. Tried again in runs 023 and 024 (the
latter after the command was installed afresh), the command's analysis
(version 1.6d) still draws each partition's power at one M1 node
at the partition's centre (145.26 um, at each lane's height), and reads
2.51% (VDD) and 2.85% (VSS) at 1.2 GHz, 2.72% and 3.09% at 1.3 GHz, on
both revisions. `make top-drop` and `make top-drop-1200` (and the `-b0`
forms) stand in: on both revisions they read 0.71% (VDD) and 0.76% (VSS)
at 1.2 GHz and 0.77% and 0.82% at 1.3 GHz (limit 1.0%).

Open and known weak points, and what was mended, each written down with its reason:

- Mended: the partitions' clock-tree repair held clock gates on late
  enables to a fixed 35.0 ps after the mean arrival, 5% of 833 ps less 6 ps,
  which left 3.45 ps for routing at the 769 ps that the flow builds at.
  Since commit `bd66cba` the bar is 5% of the flow's clock period less
  6 ps (32.45 ps); no gate of either partition needs buffers, so it
  changed no layout (run 023).
- Mended: B0 change 2's spares. In runs 019 to 021 `make spare-cells` and
  `spare-cells-b0` failed, since the plan's gate list for the status flag
  needed a second cluster 33.5 um from the status registers (limit 25 um).
  A neighbour cluster put in at global placement (run 020) moved the top's
  clock tree and missed 1.3 GHz. Since commit `1f05b24` the neighbour, the
  status bit's ten gates and a tie cell, goes into free row space of the
  routed top after its repair and ECO, and only its tie net is routed
  (`flow/scripts/spare_neighbour.tcl`): it stands 1.1 um from the status
  registers, the check passes on both revisions (change 2's farthest
  cluster 14.3 um), and the top's timing is that of run 021 (run 022).
- `make eco-report-l2mc-1200`, which in run 019 built the layouts again
  at 1.2 GHz and stopped in the B0 ECO, reports on the signed-off layout
  since commits `13729e6` and `d8b03a7` (run 020): in run 023 the B0
  top's changed paths keep +124.8 ps of setup at SS and +73.3 ps of hold
  at FF at 1.2 GHz, +60.8 / +73.3 ps at 1.3 GHz; the lane's +133.3 /
  +141.2 ps and +69.3 / +141.2 ps.
- Every own check of both revisions ran and passed in run 023, `layer-compare` (no
  difference below M1 at the lane and the top) and `placement-checks-b0`
  (no placed cell changed or gained) among them, and `make handoff`.
- The top's margins are thin at 1.3 GHz (+4.5 / +3.9 ps); its registers'
  mean clock latency was not cut (510.8 ps at SS against 500.8 ps in
  release 1.1, run 017).
- The tops' drop check, open on the 'tool:' rows; one top mutant survives
  (29 of 30, as in release 1.1, by reasoning not distinguishable).
- Power and timing figures that rest on the SRAMs' abstract or
  typical-only views are estimates.

| Target | Specification | 1.2 GHz grade | 1.3 GHz grade | Run |
|---|---|---|---|---|
| Power, lane / update / block | 50.0 / 18.0 / 225.0 mW; 54.2 / 19.5 / 243.8 mW | 46.0 / 8.4 / 199.2 mW (B0 46.0 / 199.1) | 49.8 / 9.0 / 215.4 mW (B0 49.8 / 215.3) | 023 (estimates) |
| Setup at SS, lane / update / top | slack >= 0 | +15.4 / +18.3 / +26.5 ps | +15.4 / +18.3 / +4.5 ps | 023 |
| Hold at FF, lane / update / top | slack >= 0 | +8.2 / +12.8 / +3.9 ps | the same | 023 |
| Flat timing, SS setup / FF hold | slack >= 0 | +26.5 / +3.9 ps (B0 the same) | +4.5 / +3.9 ps (B0 the same) | `make flat-timing`, `-1200`, `flat-timing-b0`, `-1200`, 023 |
| B0 reserve in A0, merge / status | 200 ps at 769 ps (264 ps at 833 ps) | 318.7 / 297.0 ps | 254.7 / 233.0 ps | `make flat-timing`, 023 |
| B0 changed paths, merge / status, setup SS | slack >= 0 | 146.6 / 296.9 ps flat; lane +133.3 ps, top +124.8 ps | 82.6 / 232.9 ps flat; lane +69.3 ps, top +60.8 ps | `make flat-timing-b0`, `-1200`, `eco-report-LEVEL`, 023 |
| Flow's final top slack against sign-off's | within 0.5 ps | equal within 0.01 ps at SS and FF | equal within 0.01 ps | `make timing-match-l2mc`, `-1200`, 023 |
| Drop of the top's grid (stand-in), VDD / VSS | 1% | 0.71% / 0.76% (B0 the same) | 0.77% / 0.82% (B0 the same) | `make top-drop`, `-1200`, `-b0`, 023 (estimates) |
| Drop of each partition's grid, lane / update | 1% | 0.48% / 0.39% | 0.52% / 0.42% | 023 |
| Request to resolved mask | at most 12 cycles | 11 cycles | 11 cycles | 023, bench |
| Lookups per lane per 1,000 cycles | at least 991.7 | 991.96 | 991.96 | 023 |
| Coverage / mutants, lane / top | 90% / 85% | 100% / 100%; 30 of 30 / 29 of 30 | the same | 023 |
| SLVT share, lane / update / top | at most 25% | 8.5% / 7.9% / 12.3% | the same layouts | `make vt-share`, 023 |
| Utilization at placement, lane / update | 52% / 54% | 53.4% / 55.1% | the same | `make check-LEVEL`, 023 |
| Channels between partitions | at most 12 um | 5.4 to 5.9 um | the same | 023 |
| Spare cells, lane / update / top | about 2%, within 25 um | 2.01% / 1.95% / 2.09%; farthest cell 22.4 / 23.1 / 24.4 um; B0 change 2 within 14.3 um (change 1 4.5 um) | the same | `make spare-cells`, `-b0`, 023 |
| Gates per B0 change | at most 30 | 2 (lane), 26 (top) | the same | 023 |
| Placed cells, lane / update / top | about 21,000 / 19,000 / 10,000 | 18,356 / 8,440 / 21,340; 63,736 logic cells in all levels | the same | 023 |
| Router, DRC and LVS | clean | clean at every level | the same | 023 |
| B0 base layers and placement | no difference below M1; no cell added, removed, moved or resized | 0 of 17 / 18 layers differ; 0 cells changed or gained | the same layouts | `make layer-compare`, `placement-checks-b0`, 023 |
| Scan chains | every chain shifts | 12 chains flushed (A0 and B0) | the same | `make scan-flush`, `-b0`, 023 |

'The same' means the figure was measured again on B0 and equals A0's.

### Release 1.1

The previous release, 1.1, is commit `165c496` (run 015,
`runs/015_release.rst`), signed off at 1.2 GHz only. Its sources are
unchanged at that commit, and it was not built again for release 1.2. Its
figures at 1.2 GHz were: setup +4.6 / +17.0 / +2.3 ps and hold +7.9 /
+12.1 / +3.6 ps (lane / update / top), power 46.2 / 8.3 / 199.8 mW, SLVT
5.1 / 2.4 / 12.2%, spares 2.01 / 1.98 / 2.02%, drop by the stand-in 0.39%
(VDD) and 0.63% (VSS), B0 reserve 297.6 ps (merge) and 246.7 ps (status
read); its verdicts were those of release 1.2 at 1.2 GHz. Measured at
1.3 GHz (run 016), its update partition (-25.4 ps) and top (-30.6 ps)
failed setup.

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
change needs a reason from a report, a review or a failing test. Release
1.2 changed no RTL: the 1.3 GHz grade was closed by the flow's constraints
and the top's clock (runs 016 and 017), so the freeze stands at `9429125`.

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
`SIGNOFF_ARGS=--record` writes the figures into `runs/signoff.csv`. It signs
off ten configurations, each level of both revisions at both grades, three
partition runs and two top runs at a time, so that a 47 GB machine holds
them (run 018). On 15 cores, from a clean checkout, `make signoff` took
3 hours in run 021 (the layouts 5 minutes, the six partition runs 25, the
two pairs of top runs 47 and 42, the own checks 61; peak memory 28 GB) and
2 hours 55 minutes in run 022 (about 5 hours 40 minutes in run 023, which
shared the machine at its start).
`make handoff` then copies both revisions' hand-off folders into `build/handoff`
(`doc/integration.rst`, section 5). `build/` may be a link to a cache
folder.
