# ---------------------------------------------------------------------------
# l2mc_common.toml : top crossings and scan, both revisions and grades
# ---------------------------------------------------------------------------

# axi_clk is clk divided by two outside the block, edge-aligned with it.
related_clocks = [["clk", "axi_clk"]]

[routing]
top_supply_layer = "M9"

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
