# ---------------------------------------------------------------------------
# l2mc_shift.sdc : top level constraints, scan shift mode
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

# The resets keep the functional mode's bounds of one cycle.
set budgets [dict get {1200 {833 1666} 1300 {769 1538}} $grade]
lassign $budgets clk_period axi_period

# ===========================================================================
# Clocks
# ===========================================================================

# The tester drives both clock pins at 100 MHz with the same edges.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================

# Scan shift is on, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
# clk: lane ports and scan chains 0 to 10
# ===========================================================================

set clk_inputs  [get_ports {req*_valid req*_data res*_ready scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_outputs [get_ports {req*_ready res*_valid res*_data
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                            scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay  {*}$clk_outside -max 4000 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs

# ===========================================================================
# axi_clk: register port and scan chain 11
# ===========================================================================

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                            s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready scan_in[11]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
                            s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp scan_out[11]}]

set_input_delay  {*}$axi_outside -max 4000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# ===========================================================================
# Resets
# ===========================================================================

# The core reset is asserted asynchronously and enters a two-stage
# synchronizer on clk. Its path to the first stage keeps the functional
# bound and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register port reset enters its own synchronizer on axi_clk and keeps
# the functional bound of one axi_clk cycle, with no hold check.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
