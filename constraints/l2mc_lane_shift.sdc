# ---------------------------------------------------------------------------
# l2mc_lane_shift.sdc : lane partition constraints, scan shift mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk -period 10000 [get_ports clk]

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

# The SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]

# ===========================================================================
# clk: every port
# ===========================================================================

# The tester's budget at the top's pins holds for each partition port too.
set_input_delay  {*}$clk_outside -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$clk_outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$clk_outside -max 4000 [all_outputs]
set_output_delay {*}$clk_outside -min 0    [all_outputs]

# ===========================================================================
# Scan ports
# ===========================================================================

# The top's wire gives the chain inputs at least 60 ps, as in functional
# mode, and adds hold delay where it is shorter.
set_input_delay  {*}$clk_outside -min 60   [get_ports scan_in]
