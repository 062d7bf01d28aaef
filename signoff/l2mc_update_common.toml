# ---------------------------------------------------------------------------
# l2mc_update_common.toml : update partition macros, shift budgets and scan, both grades
# ---------------------------------------------------------------------------

[routing]
top_supply_layer = "M6"

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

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
names  = ["cmd_inject[7]", "cmd_inject[15]"]
reason = "the command carries ECC_INJECT[15:0] whole, and bits 7 and 15 hold no field"
