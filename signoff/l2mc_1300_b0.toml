# ---------------------------------------------------------------------------
# l2mc_1300_b0.toml : top level sign-off configuration, revision B0, 1.3 GHz grade
# ---------------------------------------------------------------------------

# B0 is A0's routed top with the insert failure flag made from spare cells
# by a metal-only ECO, read with the B0 lane's views. The update partition
# is the same in both revisions.
include = ["signoff/l2mc_1300.limits.toml", "signoff/l2mc_grade_1300.toml", "signoff/l2mc_power.toml", "signoff/l2mc_common.toml"]
name    = "l2mc_1300-b0"
# build/b0/design.json with the grade's clock periods (make writes it by
# scripts/grade_design.py): the bench runs at 769 ps and the power check
# judges axi_clk against 1.538 ns.
design  = "build/b0/design_1300.json"

[vars]
a0     = "build/flow/l2mc"
build  = "build/flow/l2mc/b0"
lane   = "build/flow/l2mc_lane/b0"
update = "build/flow/l2mc_update"

[files]
synth = "$build/synth/l2mc.v"
def   = "$build/views/l2mc.def"
gds   = "$build/views/l2mc.gds"

# ===========================================================================
# Partitions and macros
# ===========================================================================

# Each partition names the sign-off run of its own revision and grade, whose
# power and verdict the top counts: without a report the command takes a
# run of that design from build/signoff, which since the 1.3 GHz grade holds
# two or three (run 019).

[[macro]]
name   = "l2mc_lane"
lef    = "$lane/views/l2mc_lane.lef"
gds    = "$lane/views/l2mc_lane.gds"
lib    = { slow = "$lane/views/l2mc_lane_slow.lib", typical = "$lane/views/l2mc_lane_typical.lib", fast = "$lane/views/l2mc_lane_fast.lib" }
report = "build/signoff/l2mc_lane_1300-b0/report.json"

[[macro]]
name = "l2mc_update"
lef  = "$update/views/l2mc_update.lef"
gds  = "$update/views/l2mc_update.gds"
lib  = { slow = "$update/views/l2mc_update_slow.lib", typical = "$update/views/l2mc_update_typical.lib", fast = "$update/views/l2mc_update_fast.lib" }
report = "build/signoff/l2mc_update_1300/report.json"

# The SRAMs stand inside the partitions.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ===========================================================================
# Metal-only change
# ===========================================================================

[frozen]
start  = "$a0/views/l2mc.def"
keep   = ["placement", "base_layers", "pins", "outline", "clock_tree"]
reason = "B0 may change only the connections of placed spare cells, in metal"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
