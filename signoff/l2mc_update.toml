# ---------------------------------------------------------------------------
# l2mc_update.toml : update partition sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/l2mc_update.limits.toml"
design  = "designs/l2mc_update.json"

[vars]
build = "build/flow/l2mc_update"

[files]
synth = "$build/synth/l2mc_update.v"
def   = "$build/views/l2mc_update.def"
gds   = "$build/views/l2mc_update.gds"

[routing]
top_supply_layer = "M6"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/l2mc_update_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2mc_update_shift.sdc"]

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

# Every port is a register output or input inside the partition. The write
# slot broadcast, the command fields from the register port and the reset
# cross up to 250 um of the top and leave the partition 225 ps.
[[timing.port]]
name      = ["upd_*", "cmd_op", "cmd_way", "cmd_mac_update", "cmd_index", "cmd_data", "cmd_inject", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.583]
output_ns = [0.0, 0.583]

# The clear flag crosses up to 250 um into one gate at the top, and leaves
# the partition 308 ps.
[[timing.port]]
name      = ["sts_cleared"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# The command handshake ends at the top's command register beside the
# partition.
[[timing.port]]
name      = ["cmd_valid", "cmd_ready", "sts_done", "sts_result"]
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
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.060, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]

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
