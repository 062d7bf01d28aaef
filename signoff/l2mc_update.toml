# ---------------------------------------------------------------------------
# l2mc_update.toml : update partition sign-off configuration, 1.2 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/l2mc_update.limits.toml", "signoff/l2mc_update_grade_1200.toml", "signoff/l2mc_update_common.toml"]
design  = "designs/l2mc_update.json"

[vars]
build = "build/flow/l2mc_update"

[files]
synth = "$build/synth/l2mc_update.v"
def   = "$build/views/l2mc_update.def"
gds   = "$build/views/l2mc_update.gds"
