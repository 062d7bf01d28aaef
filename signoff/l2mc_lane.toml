# ---------------------------------------------------------------------------
# l2mc_lane.toml : lane partition sign-off configuration, 1.2 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/l2mc_lane.limits.toml", "signoff/l2mc_lane_grade_1200.toml", "signoff/l2mc_lane_common.toml"]
design  = "designs/l2mc_lane.json"

[vars]
build = "build/flow/l2mc_lane"

[files]
synth = "$build/synth/l2mc_lane.v"
def   = "$build/views/l2mc_lane.def"
gds   = "$build/views/l2mc_lane.gds"
