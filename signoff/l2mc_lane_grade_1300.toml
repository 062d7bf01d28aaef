# ---------------------------------------------------------------------------
# l2mc_lane_grade_1300.toml : lane modes and port budgets at the 1.3 GHz grade
# ---------------------------------------------------------------------------

# One set of constraints serves both grades; L2MC_GRADE selects the
# periods and port budgets in them.
[[mode]]
name = "func"
sdc  = ["constraints/l2mc_lane_func.sdc"]
vars = { L2MC_GRADE = "1300" }

[[mode]]
name = "shift"
sdc  = ["constraints/l2mc_lane_shift.sdc"]
vars = { L2MC_GRADE = "1300" }

# ===========================================================================
# Port budgets
# ===========================================================================

# Functional port budgets: each is the 1.2 GHz grade's less 64 ps, so the
# lane keeps the same time at both grades (design review, finding S4).

# Every port is a register output or input inside the lane. The write slot
# broadcast and the reset cross up to 250 um of the top and leave the lane
# 225 ps.
[[timing.port]]
name      = ["upd_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.519]
output_ns = [0.0, 0.519]

# The clear flag and the counter events cross up to 250 um into one gate or
# enable at the top, and leave the lane 308 ps.
[[timing.port]]
name      = ["req_cleared", "evt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.436]
output_ns = [0.0, 0.436]

# The request and result links end in the top's strips beside the lane.
[[timing.port]]
name      = ["req_valid", "req_data", "req_ready", "res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.353]
output_ns = [0.0, 0.353]

# The chain ports run to the top's scan pins on the north edge, up to 440 um
# away, whose wire takes about 185 ps of the top's 385 ps at SS: the
# partition keeps the rest. That wire gives the farther partitions at least
# 60 ps at FF, and the top adds hold delay for the nearer ones.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.060, 0.536]
output_ns = [0.0, 0.536]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.353]
output_ns = [0.0, 0.353]

# ===========================================================================
# Workload
# ===========================================================================

# Power is judged on the bench's workload at the signed-off period: the
# bench runs clk at the period it is given (axi_clk at twice it), and its
# default is the 1.2 GHz grade's.
[power]
workload = "test=workload +period_ns=0.769"
