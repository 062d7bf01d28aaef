# ---------------------------------------------------------------------------
# l2mc_lane_common.toml : lane macros, shift budgets and scan, both revisions and grades
# ---------------------------------------------------------------------------

[routing]
top_supply_layer = "M6"

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ===========================================================================
# Port budgets
# ===========================================================================

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.060, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after placement"

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "unread_input"
names  = ["req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]"]
reason = "destination bits 31:28 are not examined; every request is an IPv4 multicast group"
