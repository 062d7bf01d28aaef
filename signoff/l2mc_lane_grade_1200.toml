# ---------------------------------------------------------------------------
# l2mc_lane_grade_1200.toml : lane modes and port budgets at the 1.2 GHz grade
# ---------------------------------------------------------------------------

# One set of constraints serves both grades; L2MC_GRADE selects the
# periods and port budgets in them.
[[mode]]
name = "func"
sdc  = ["constraints/l2mc_lane_func.sdc"]
vars = { L2MC_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/l2mc_lane_shift.sdc"]
vars = { L2MC_GRADE = "1200" }

# ===========================================================================
# Port budgets
# ===========================================================================

# Functional port budgets.

# Every port is a register output or input inside the lane. The write slot
# broadcast and the reset cross up to 250 um of the top and leave the lane
# 225 ps.
[[timing.port]]
name      = ["upd_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.583]
output_ns = [0.0, 0.583]

# The clear flag and the counter events cross up to 250 um into one gate or
# enable at the top, and leave the lane 308 ps.
[[timing.port]]
name      = ["req_cleared", "evt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# The request and result links end in the top's strips beside the lane.
[[timing.port]]
name      = ["req_valid", "req_data", "req_ready", "res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]

# The chain ports run to the top's scan pins on the north edge, up to 440 um
# away, whose wire takes about 185 ps of the top's 417 ps at SS: the
# partition keeps the rest. That wire gives the farther partitions at least
# 60 ps at FF, and the top adds hold delay for the nearer ones.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.060, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]
