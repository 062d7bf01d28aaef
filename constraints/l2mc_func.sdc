# ---------------------------------------------------------------------------
# l2mc_func.sdc : top level constraints, functional mode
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

# Periods and the port budgets (architecture, sections 11 and 14): each
# budget keeps its share of the period at both grades.
#                      clk  axi_clk  west  east  south  other
set budgets [dict get {1200 {833 1666    542   380   670    417}
                       1300 {769 1538    500   351   618    385}} $grade]
lassign $budgets clk_period axi_period west_ps east_ps south_ps other_ps

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk -period $clk_period [get_ports clk]

# The chip divides clk by two ahead of the axi_clk pin, with rising edges on
# every second clk edge, so transfers between the two are one clk cycle. The
# timer finds no path from clk to this pin (STA-1062) and takes the latency
# of axi_clk from its own tree.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# ===========================================================================
# clk: parser requests, west edge
# ===========================================================================

set request_inputs  [get_ports {req*_valid req*_data}]
set request_outputs [get_ports {req*_ready}]

set_input_delay  {*}$clk_outside -max $west_ps $request_inputs
set_input_delay  {*}$clk_outside -min 0   $request_inputs
set_output_delay {*}$clk_outside -max $west_ps $request_outputs
set_output_delay {*}$clk_outside -min 0   $request_outputs

# ===========================================================================
# clk: replication-engine results, east edge
# ===========================================================================

set result_inputs  [get_ports {res*_ready}]
set result_outputs [get_ports {res*_valid res*_data}]

set_input_delay  {*}$clk_outside -max $east_ps $result_inputs
set_input_delay  {*}$clk_outside -min 0   $result_inputs
set_output_delay {*}$clk_outside -max $east_ps $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs

# ===========================================================================
# axi_clk: register port, south edge
# ===========================================================================

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                            s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
                            s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]

set_input_delay  {*}$axi_outside -max $south_ps $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max $south_ps $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ===========================================================================
# Scan ports
# ===========================================================================

# chains 0 to 10 shift on clk, chain 11 on axi_clk
set scan_clk_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                 scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                 scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay  {*}$clk_outside -max $other_ps $scan_clk_inputs
set_input_delay  {*}$clk_outside -min 0   $scan_clk_inputs
set_output_delay {*}$clk_outside -max $other_ps $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0   $scan_clk_outputs

set_input_delay  {*}$axi_outside -max $other_ps [get_ports {scan_in[11]}]
set_input_delay  {*}$axi_outside -min 0   [get_ports {scan_in[11]}]
set_output_delay {*}$axi_outside -max $other_ps [get_ports {scan_out[11]}]
set_output_delay {*}$axi_outside -min 0   [get_ports {scan_out[11]}]

# ===========================================================================
# Resets
# ===========================================================================

# The core reset is asserted asynchronously and enters a two-stage
# synchronizer on clk. Its path to the first stage is bounded to one clk
# cycle and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register port reset enters its own synchronizer on axi_clk, so its
# bound is one axi_clk cycle, again with no hold check.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
