# ---------------------------------------------------------------------------
# l2mc_lane_func.sdc : lane partition constraints, functional mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Speed grade
# ===========================================================================

# The 1.2 GHz grade (1200) and the 1.3 GHz grade (1300) share these
# constraints (plan, section 10). L2MC_GRADE, a Tcl or an environment
# variable, selects one; there is no default.
if {[info exists ::L2MC_GRADE]} {
  set grade $::L2MC_GRADE
} elseif {[info exists ::env(L2MC_GRADE)]} {
  set grade $::env(L2MC_GRADE)
} else {
  error "L2MC_GRADE is not set: 1200 or 1300"
}

# Each port delay below is the 1.2 GHz grade's; at 1.3 GHz it is 64 ps
# less (trim), so the partition keeps the same time at both grades and the
# top's side takes the difference (design review, finding S4).
set clk_period [dict get {1200 833 1300 769} $grade]
set trim       [expr {833 - $clk_period}]

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================

# Scan shift is off in functional mode, so scan_in reaches no register.
set_case_analysis 0 [get_ports scan_en]

# ===========================================================================
# Derates, drive and load
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]

# ===========================================================================
# clk: request link, west edge
# ===========================================================================

# The top's skid registers in the west strip drive req_valid and req_data
# over 20 um at most. req_ready enables both skid entries (133 flops) there,
# so the top keeps half the cycle either way.
set request_inputs [get_ports {req_valid req_data}]

set_input_delay  {*}$clk_outside -max [expr {417 - $trim}] $request_inputs
set_input_delay  {*}$clk_outside -min 0   $request_inputs
set_output_delay {*}$clk_outside -max [expr {417 - $trim}] [get_ports req_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports req_ready]

# req_cleared meets the other partitions' clear flags in one AND at the core
# ready register, up to 250 um away beside the update partition.
set_output_delay {*}$clk_outside -max [expr {500 - $trim}] [get_ports req_cleared]
set_output_delay {*}$clk_outside -min 0   [get_ports req_cleared]

# ===========================================================================
# clk: result link, east edge
# ===========================================================================

# res_valid and res_data enter the top's four-entry buffer in the east
# strip through its entry clock gates and head mux. res_credit is a register
# of that buffer. Both stay within 20 um of the east pins.
set result_outputs [get_ports {res_valid res_data}]

set_output_delay {*}$clk_outside -max [expr {417 - $trim}] $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs
set_input_delay  {*}$clk_outside -max [expr {417 - $trim}] [get_ports res_credit]
set_input_delay  {*}$clk_outside -min 0   [get_ports res_credit]

# ===========================================================================
# clk: write slot broadcast
# ===========================================================================

# The update partition's output registers reach lanes 0 and 3 across the
# neighbouring lane on M7, up to 250 um away. With 583 ps at both ends each
# partition keeps 225 ps, and the flight gets about 360 ps.
set update_inputs [get_ports {upd_valid upd_target upd_row upd_data}]

set_input_delay  {*}$clk_outside -max [expr {583 - $trim}] $update_inputs
set_input_delay  {*}$clk_outside -min 0   $update_inputs

# ===========================================================================
# clk: counter events
# ===========================================================================

# The counters stand beside the update partition, up to 250 um away, and
# each event enables a 32-bit counter there.
set event_outputs [get_ports {evt_lookup evt_ip_hit evt_mac_hit evt_corrected evt_ecc_error}]

set_output_delay {*}$clk_outside -max [expr {500 - $trim}] $event_outputs
set_output_delay {*}$clk_outside -min 0   $event_outputs

# ===========================================================================
# clk: reset
# ===========================================================================

# rst_n comes from the top's distribution register, which may stand up to
# 250 um away. It is registered again at the lane's input.
set_input_delay  {*}$clk_outside -max [expr {583 - $trim}] [get_ports rst_n]
set_input_delay  {*}$clk_outside -min 0   [get_ports rst_n]

# ===========================================================================
# Scan ports
# ===========================================================================

set_input_delay  {*}$clk_outside -max [expr {417 - $trim}] [get_ports scan_en]
set_input_delay  {*}$clk_outside -min 0   [get_ports scan_en]

# The chain ports reach the top's scan pins on the north edge over up to
# 440 um of the top, which takes about 185 ps at SS, so the partition keeps
# 208 ps of the top's 417 ps budget. The top's wire also gives at least
# 60 ps at FF to the partitions far from the north edge; the top adds hold
# delay to those near it, so no hold delay stands inside the partition.
set_input_delay  {*}$clk_outside -max [expr {600 - $trim}] [get_ports scan_in]
set_input_delay  {*}$clk_outside -min 60  [get_ports scan_in]
set_output_delay {*}$clk_outside -max [expr {600 - $trim}] [get_ports scan_out]
set_output_delay {*}$clk_outside -min 0   [get_ports scan_out]
