# ---------------------------------------------------------------------------
# top_cts_repair.tcl : spares, clocks, scan wires and repair after the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# ===========================================================================
# Partition trunk
# ===========================================================================

# The partitions' clock pins left the net before the tree (top_pre_cts.tcl).
# They hang on a trunk of their own: a root buffer beside the clock port and
# a tree built on its net alone, which the models' insertion delays balance
# against each other. The partitions' registers then come about 70 ps after
# the top's (placement estimate), whose tree is some 130 ps shorter than
# one balanced to the partitions.
if { ![info exists ::partition_clock_pins] || [llength $::partition_clock_pins] != 5 } {
  error "top_cts_repair: the partition clock pins were not taken off the tree"
}
set units     [expr { double([$block getDbUnitsPerMicron]) }]
set clock_net [[$block findBTerm clk] getNet]
set clock_box [[$block findBTerm clk] getBBox]
set trunk     [odb::dbNet_create $block partition_clock]
$trunk setSigType CLOCK
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] partition_clock_root]
$trunk_root setLocation [expr { [[$block getCoreArea] xMin] + round(1.0 * $units) }] [$clock_box yMin]
$trunk_root setPlacementStatus PLACED
[$trunk_root findITerm A] connect $clock_net
[$trunk_root findITerm Y] connect $trunk
foreach item $::partition_clock_pins {
  lassign $item name net
  [[$block findInst $name] findITerm clk] connect $trunk
}
clock_tree_synthesis -clk_nets partition_clock -buf_list {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
  -root_buf BUFx24_ASAP7_75t_R

# The west request registers' own tree: a tap beside the clock port feeds
# its root through a net on which delay buffers go once the constraints
# give the registers' latencies (below).
if { ![info exists ::west_clock_registers] || [llength $::west_clock_registers] == 0 } {
  error "top_cts_repair: the west request registers were not taken off the tree"
}
set west_feed [odb::dbNet_create $block west_clock_feed]
$west_feed setSigType CLOCK
set west_net  [odb::dbNet_create $block west_clock]
$west_net setSigType CLOCK
set west_tap  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] west_clock_tap]
set west_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] west_clock_root]
foreach inst [list $west_tap $west_root] offset {2.0 4.0} {
  $inst setLocation [expr { [[$block getCoreArea] xMin] + round($offset * $units) }] [$clock_box yMin]
  $inst setPlacementStatus PLACED
}
[$west_tap findITerm A] connect $clock_net
[$west_tap findITerm Y] connect $west_feed
[$west_root findITerm A] connect $west_feed
[$west_root findITerm Y] connect $west_net
foreach name $::west_clock_registers {
  [[$block findInst $name] findITerm CLK] connect $west_net
}
clock_tree_synthesis -clk_nets west_clock -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx24_ASAP7_75t_R \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30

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
# West request registers ahead of the mean
# ===========================================================================

proc top_mean_latency { clock corner {prefix ""} } {
  set sinks [::clock_arrival::sinks $clock]
  if { ![dict exists $sinks $corner] } {
    error "top_cts_repair: no $clock registers at $corner"
  }
  set pins [dict get $sinks $corner]
  if { $prefix ne "" } {
    set pins [dict filter $pins script {pin latency} { string match $prefix* [get_full_name $pin] }]
    if { [dict size $pins] == 0 } {
      error "top_cts_repair: no $clock registers named $prefix*"
    }
  }
  return [::clock_arrival::mean $pins]
}

# Delay buffers go on the feed net beside the tap, BUFx4 each, and the last
# takes the size that brings the west registers' mean nearest the aim.
set west_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set west_location [list [expr { [[$block getCoreArea] xMin] / $units + 3.0 }] [expr { [$clock_box yMin] / $units }]]
set west_index 0
proc west_gap {} {
  return [expr { [top_mean_latency clk slow] - $::env(TOP_WEST_EARLY) - [top_mean_latency clk slow u_request] }]
}
while { $west_index < 24 && [west_gap] > 3.0 } {
  set name west_clock_delay_$west_index
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets west_clock_feed] -location $west_location \
    -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
  set buffer [get_cells ${name}*]
  if { [llength $buffer] != 1 } {
    error "top_cts_repair: no single west delay buffer $name"
  }
  set buffer [$block findInst [get_full_name $buffer]]
  if { [west_gap] < -3.0 } {
    set best_size ""
    set best_gap 1e9
    foreach size $west_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      if { abs([west_gap]) < $best_gap } {
        set best_gap [expr { abs([west_gap]) }]
        set best_size $size
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    estimate_parasitics -placement
    incr west_index
    break
  }
  incr west_index
}
foreach corner {slow fast} {
  puts [format "top_cts_repair: %s mean latency clk %.1f ps, west request registers %.1f ps, %d delay buffers" \
    $corner [top_mean_latency clk $corner] [top_mean_latency clk $corner u_request] $west_index]
}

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
foreach item $::partition_clock_pins {
  lassign $item name net
  puts [format "top_cts_repair: %s clock pin on the trunk, arrival %.1f ps" $name \
    [get_property [get_pins $name/clk] arrival_max_rise]]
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
