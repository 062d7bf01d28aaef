# ---------------------------------------------------------------------------
# l2mc_1300.toml : top level sign-off configuration, 1.3 GHz grade
# ---------------------------------------------------------------------------

# The drop analysis feeds the top from points on its M9 straps every 50 um,
# as the chip's bumps would (signoff/l2mc_power.toml, generated from the
# routed DEF by scripts/power_sources.py).
include = ["signoff/l2mc_1300.limits.toml", "signoff/l2mc_grade_1300.toml", "signoff/l2mc_power.toml", "signoff/l2mc_common.toml"]
# design.json with the grade's clock periods (make writes it by
# scripts/grade_design.py): the bench runs at 769 ps and the power check
# judges axi_clk against 1.538 ns.
design  = "build/grade_1300/design.json"

[vars]
build  = "build/flow/l2mc"
lane   = "build/flow/l2mc_lane"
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
name = "l2mc_lane"
lef  = "$lane/views/l2mc_lane.lef"
gds  = "$lane/views/l2mc_lane.gds"
lib  = { slow = "$lane/views/l2mc_lane_slow.lib", typical = "$lane/views/l2mc_lane_typical.lib", fast = "$lane/views/l2mc_lane_fast.lib" }
report = "build/signoff/l2mc_lane_1300/report.json"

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
