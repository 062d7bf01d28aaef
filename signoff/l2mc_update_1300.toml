# ---------------------------------------------------------------------------
# l2mc_update_1300.toml : update partition sign-off configuration, 1.3 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/l2mc_update_1300.limits.toml", "signoff/l2mc_update_grade_1300.toml", "signoff/l2mc_update_common.toml"]
design  = "designs/l2mc_update.json"

# The same layout as the 1.2 GHz grade's, signed off at 1.3 GHz.

[vars]
build = "build/flow/l2mc_update"

[files]
synth = "$build/synth/l2mc_update.v"
def   = "$build/views/l2mc_update.def"
gds   = "$build/views/l2mc_update.gds"
