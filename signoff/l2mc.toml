# ---------------------------------------------------------------------------
# l2mc.toml : top level sign-off configuration
# ---------------------------------------------------------------------------

# The drop analysis feeds the top from points on its M9 straps every 50 um,
# as the chip's bumps would (signoff/l2mc_power.toml, generated from the
# routed DEF by scripts/power_sources.py).
include = ["signoff/l2mc.limits.toml", "signoff/l2mc_power.toml"]
design  = "design.json"

# axi_clk is clk divided by two outside the block, edge-aligned with it.
related_clocks = [["clk", "axi_clk"]]

[vars]
build  = "build/flow/l2mc"
lane   = "build/flow/l2mc_lane"
update = "build/flow/l2mc_update"

[files]
synth = "$build/synth/l2mc.v"
def   = "$build/views/l2mc.def"
gds   = "$build/views/l2mc.gds"

[routing]
top_supply_layer = "M9"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/l2mc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2mc_shift.sdc"]

# ===========================================================================
# Partitions and macros
# ===========================================================================

[[macro]]
name = "l2mc_lane"
lef  = "$lane/views/l2mc_lane.lef"
gds  = "$lane/views/l2mc_lane.gds"
lib  = { slow = "$lane/views/l2mc_lane_slow.lib", typical = "$lane/views/l2mc_lane_typical.lib", fast = "$lane/views/l2mc_lane_fast.lib" }

[[macro]]
name = "l2mc_update"
lef  = "$update/views/l2mc_update.lef"
gds  = "$update/views/l2mc_update.gds"
lib  = { slow = "$update/views/l2mc_update_slow.lib", typical = "$update/views/l2mc_update_typical.lib", fast = "$update/views/l2mc_update_fast.lib" }

# The SRAMs stand inside the partitions.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ===========================================================================
# Resets
# ===========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously at the pins and each enters a two-stage synchronizer in its own clock domain"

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
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored"

# ===========================================================================
# Coverage
# ===========================================================================

[[coverage.exclude]]
module = "l2mc_update_engine"
text   = ["default: begin"]
reason = "codes 19 to 31 of the 5-bit state are unused: the state resets to S_IDLE and every transition names a listed state"
