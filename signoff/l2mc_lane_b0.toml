# ---------------------------------------------------------------------------
# l2mc_lane_b0.toml : lane partition sign-off configuration, revision B0, 1.2 GHz grade
# ---------------------------------------------------------------------------

# B0 is A0's routed lane with the merge change made from spare cells by a
# metal-only ECO. It is judged against A0's routed layout and the patched
# sources (make b0-sources).
include = ["signoff/l2mc_lane.limits.toml", "signoff/l2mc_lane_grade_1200.toml", "signoff/l2mc_lane_common.toml"]
name    = "l2mc_lane-b0"
design  = "build/b0/l2mc_lane.json"

[vars]
a0    = "build/flow/l2mc_lane"
build = "build/flow/l2mc_lane/b0"

[files]
synth = "$build/synth/l2mc_lane.v"
def   = "$build/views/l2mc_lane.def"
gds   = "$build/views/l2mc_lane.gds"

# ===========================================================================
# Metal-only change
# ===========================================================================

[frozen]
start  = "$a0/views/l2mc_lane.def"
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
