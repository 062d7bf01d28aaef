# ---------------------------------------------------------------------------
# l2mc_update_func.sdc : update partition constraints, functional mode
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]

# ===========================================================================
# clk: command handshake
# ===========================================================================

# The top's command register beside the partition drives cmd_valid and
# takes cmd_ready, sts_done and sts_result within a few gates, so the top
# keeps half the cycle either way.
set_input_delay  {*}$clk_outside -max [expr {417 - $trim}] [get_ports cmd_valid]
set_input_delay  {*}$clk_outside -min 0   [get_ports cmd_valid]

set handshake_outputs [get_ports {cmd_ready sts_done sts_result}]

set_output_delay {*}$clk_outside -max [expr {417 - $trim}] $handshake_outputs
set_output_delay {*}$clk_outside -min 0   $handshake_outputs

# ===========================================================================
# clk: command fields
# ===========================================================================

# The fields are axi_clk registers of the register port on the south edge,
# up to 250 um away below lanes 2 and 3, and are timed as one clk cycle.
set field_inputs [get_ports {cmd_op cmd_way cmd_mac_update cmd_index cmd_data cmd_inject}]

set_input_delay  {*}$clk_outside -max [expr {583 - $trim}] $field_inputs
set_input_delay  {*}$clk_outside -min 0   $field_inputs

# ===========================================================================
# clk: clear status
# ===========================================================================

# sts_cleared meets the lanes' clear flags in one AND at the core ready
# register, which the lanes may draw up to 250 um away.
set_output_delay {*}$clk_outside -max [expr {500 - $trim}] [get_ports sts_cleared]
set_output_delay {*}$clk_outside -min 0   [get_ports sts_cleared]

# ===========================================================================
# clk: write slot broadcast
# ===========================================================================

# The output registers reach lanes 0 and 3 across the neighbouring lane on
# M7, and the west strip's request ports, up to 250 um away. With 583 ps at
# both ends each partition keeps 225 ps, and the flight gets about 360 ps.
set update_outputs [get_ports {upd_valid upd_target upd_row upd_data}]

set_output_delay {*}$clk_outside -max [expr {583 - $trim}] $update_outputs
set_output_delay {*}$clk_outside -min 0   $update_outputs

# ===========================================================================
# clk: reset
# ===========================================================================

# rst_n comes from the top's distribution register, which may stand up to
# 250 um away. It is registered again at the partition's input.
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
