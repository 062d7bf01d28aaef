# ---------------------------------------------------------------------------
# pdn_check.tcl : every supply shape and macro pin on the grid
# ---------------------------------------------------------------------------

# Rows hold only taps at this stage, so every macro pin, tap and rail must
# already join the straps.
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    error "pdn_check: $net is not connected"
  }
}
