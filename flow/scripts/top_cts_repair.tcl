# ---------------------------------------------------------------------------
# top_cts_repair.tcl : spares, clocks, scan wires and repair after the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# ===========================================================================
# Spares
# ===========================================================================

# The tree builder has to reach the spare flops first (ODB-0370 on a
# don't-touch sink), so the spares stay free until here. Their tie nets are
# held too, so that repair leaves them unbuffered.
set spare_cells [get_cells -quiet spare_*]
set spare_nets  [get_nets -quiet spare_*_tie]
if { [llength $spare_cells] == 0 || [llength $spare_nets] == 0 } {
  error "top_cts_repair: no spare cells or tie nets"
}
set_dont_touch $spare_cells
set_dont_touch $spare_nets
puts "top_cts_repair: [llength $spare_cells] spare cells and [llength $spare_nets] tie nets don't-touch"

# A tie net shares its name with the tie cell, which netlist readers
# refuse; the held nets are renamed once they are held.
foreach net [$block getNets] {
  if { [regexp {^(spare_[0-9]+)_tie$} [$net getName] -> prefix] } {
    $net rename ${prefix}_low
  }
}

# ===========================================================================
# Constraints against the built tree
# ===========================================================================

# Port delays count from the registers' mean clock arrival, which exists
# only now. The flow copy leaves scan_en free, so that repair sees the
# shift paths' hold too; placement ran with it held, so that is undone
# first. The flow unsets SDC_FILE by this step, hence a name of its own.
unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# axi_clk against clk
# ===========================================================================

# The two clocks come in phase at the pins, and their transfers are timed
# within one clk cycle, so axi_clk's tree is to end as late as clk's at the
# top's registers, whose tree waits for the partitions' insertion delay.
# The generated clock mixes corners in a session with several, so the
# balance is judged at the slow corner, and the fast one is only reported.
# Against extraction, the estimate here puts clk's long trunks about 75 ps
# late and axi_clk's small tree about 30 ps late (two routed runs), so
# axi_clk is set TOP_AXI_EARLY ahead of clk here.
set axi_buffer BUFx4_ASAP7_75t_R
set axi_step   31.0

proc top_mean_latency { clock corner } {
  set sinks [::clock_arrival::sinks $clock]
  if { ![dict exists $sinks $corner] } {
    error "top_cts_repair: no $clock registers at $corner"
  }
  return [::clock_arrival::mean [dict get $sinks $corner]]
}

# Delay buffers stand in the south strip beside the port.
set units    [expr { double([$block getDbUnitsPerMicron]) }]
set port_box [[$block findBTerm axi_clk] getBBox]
set location [list [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $units }] \
                   [expr { [[$block getCoreArea] yMin] / $units + 2.0 }]]
set axi_index 0
while { $axi_index < 16 } {
  set target   [expr { [top_mean_latency clk slow] - $::env(TOP_AXI_EARLY) }]
  set axi_mean [top_mean_latency axi_clk slow]
  puts [format "top_cts_repair: slow mean latency axi_clk %.1f ps, aim %.1f ps" $axi_mean $target]
  if { $axi_mean > $target - $axi_step / 2.0 } {
    break
  }
  insert_buffer -buffer_cell $axi_buffer -net [get_nets -of_objects [get_ports axi_clk]] -location $location \
    -buffer_name axi_clock_delay_$axi_index -net_name axi_clock_delay_$axi_index
  estimate_parasitics -placement
  incr axi_index
}
foreach corner {slow fast} {
  puts [format "top_cts_repair: %s mean latency clk %.1f ps, axi_clk %.1f ps, %d delay buffers" $corner \
    [top_mean_latency clk $corner] [top_mean_latency axi_clk $corner] $axi_index]
}

# ===========================================================================
# Scan port wires
# ===========================================================================

source [file dirname [info script]]/top_scan_wires.tcl
estimate_parasitics -placement

# ===========================================================================
# Repair
# ===========================================================================

# scan_en, free now, gets its buffer tree here.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "top_cts_repair: %-4s setup %8.1f ps, total %10.1f ps, hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_clock_skew
