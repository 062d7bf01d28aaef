# ---------------------------------------------------------------------------
# l2mc_grade_1300.toml : top modes at the 1.3 GHz grade
# ---------------------------------------------------------------------------

# One set of constraints serves both grades; L2MC_GRADE selects the
# periods and port budgets in them.
[[mode]]
name = "func"
sdc  = ["constraints/l2mc_func.sdc"]
vars = { L2MC_GRADE = "1300" }

[[mode]]
name = "shift"
sdc  = ["constraints/l2mc_shift.sdc"]
vars = { L2MC_GRADE = "1300" }

# ===========================================================================
# Workload
# ===========================================================================

# Power is judged on the bench's workload at the signed-off period: the
# bench runs clk at the period it is given (axi_clk at twice it), and its
# default is the 1.2 GHz grade's.
[power]
workload = "test=workload +period_ns=0.769"
