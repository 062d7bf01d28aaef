# ---------------------------------------------------------------------------
# cts_repair.tcl : SRAM clock gates, spares and timing repair after the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# ===========================================================================
# SRAM clock gates on the register tree
# ===========================================================================

# Each SRAM's clock gate goes beside the SRAM's clock pin and is driven from
# the net ahead of the nearest free-running leaf, in place of that leaf's
# buffer: the gate is the SRAM's last level, so the SRAM is clocked with the
# registers, the leaf keeps its slew and no other branch gains a level.
set sram_gate_cell ICGx4_ASAP7_75t_R

# Returns the driving instance of a net, or "" for a port or an open net.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A leaf of the free-running tree: a buffer that drives register clock pins
# and reaches the clock port through buffers alone, with no clock gate.
proc free_running_leaf { net port_net } {
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
         && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $registers == 0 } {
    return 0
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq $port_net } {
      return 1
    }
  }
  return 0
}

foreach sram $::sram_clock_gates {
  lassign $sram inst_name gate_name net_name
  set port_net [$block findNet $net_name]
  if { ![info exists leaf_list($net_name)] } {
    set leaf_list($net_name) {}
    foreach net [$block getNets] {
      if { [free_running_leaf $net $port_net] } {
        lappend leaf_list($net_name) $net
      }
    }
  }
  if { [llength $leaf_list($net_name)] == 0 } {
    error "cts_repair: no leaf of the $net_name tree for $inst_name"
  }

  set iterm [[$block findInst $inst_name] findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
  set best ""
  set best_distance 1e18
  foreach net $leaf_list($net_name) {
    set driver_box [[net_driver $net] getBBox]
    set distance [expr { abs(([$driver_box xMin] + [$driver_box xMax]) / 2.0 - $pin_x)
                       + abs(([$driver_box yMin] + [$driver_box yMax]) / 2.0 - $pin_y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $net
    }
  }
  set leaf_driver [net_driver $best]
  set sram [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set offset [expr { 2 * [$block getDbUnitsPerMicron] }]
  set x [expr { round($pin_x < ([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2.0 ? $pin_x - 2 * $offset : $pin_x + $offset) }]
  set y [expr { round($pin_y) }]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  [$gate findITerm CLK] connect [[$leaf_driver findITerm A] getNet]
  puts [format "cts_repair: %-24s gate %-36s clk from %s" $inst_name $gate_name \
    [[[$leaf_driver findITerm A] getNet] getName]]
}
global_connect

# ===========================================================================
# Spares
# ===========================================================================

source [file dirname [info script]]/post_cts.tcl

# ===========================================================================
# Constraints against the built tree
# ===========================================================================

# Port delays count from the registers' mean clock arrival, which exists
# only now. The flow unsets SDC_FILE by this step, so the partition's
# constraints come under a name of their own.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Latency of release 1.0
# ===========================================================================

# The top times each partition by its views, whose port arcs carry the
# partition's clock latency, and release 1.0's top closed with a fraction of
# a picosecond to spare. A rebuilt tree can come out a level shorter, so
# buffers at its root bring the registers' mean latency at the slow corner
# back up to release 1.0's (CLOCK_LATENCY_TARGET, in ps); a tree that comes
# out later is left as it is. The delay is common to every register, so it
# moves no path inside the partition.
proc slow_mean_latency {} {
  set sinks [::clock_arrival::sinks [get_name [lindex [all_clocks] 0]]]
  if { ![dict exists $sinks slow] } {
    error "cts_repair: no slow-corner latencies"
  }
  set total 0.0
  set count 0
  dict for {pin latency} [dict get $sinks slow] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if { $master ne "NULL" && [$master isBlock] } {
      continue
    }
    set total [expr { $total + $latency }]
    incr count
  }
  return [expr { $total / $count }]
}

if { [info exists ::env(CLOCK_LATENCY_TARGET)] } {
  set target $::env(CLOCK_LATENCY_TARGET)
  set root_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                  BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  set start [slow_mean_latency]
  set mean $start
  set port_net [get_nets -of_objects [get_ports [get_name [lindex [all_clocks] 0]]]]
  set port_box [[[ord::get_db_block] findBTerm [get_name [lindex [all_clocks] 0]]] getBBox]
  set units [expr { double([$block getDbUnitsPerMicron]) }]
  set location [list [expr { [$port_box xMin] / $units + 1.0 }] [expr { [$port_box yMin] / $units }]]
  set index 0
  while { $target - $mean > 3.0 && $index < 8 } {
    set name clock_root_delay_$index
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net $port_net -location $location \
      -buffer_name $name -net_name ${name}_net
    # The new buffer is the port net's only load (its name may gain a number).
    set buffer ""
    foreach iterm [[[$block findBTerm [get_name [lindex [all_clocks] 0]]] getNet] getITerms] {
      set buffer [$iterm getInst]
    }
    if { $buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] } {
      error "cts_repair: no root buffer after insert_buffer"
    }
    set name [$buffer getName]
    # the size that brings the mean nearest the target
    set best_size ""
    set best_gap 1e9
    foreach size $root_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set gap [expr { abs($target - [slow_mean_latency]) }]
      if { $gap < $best_gap } {
        set best_gap $gap
        set best_size $size
      }
    }
    if { $best_gap >= $target - $mean } {
      # No size helps: the buffer comes out again, its loads back on its input.
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] ne $buffer } {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      puts "cts_repair: $name would bring the mean latency no nearer, and comes out"
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    estimate_parasitics -placement
    set previous $mean
    set mean [slow_mean_latency]
    puts [format "cts_repair: %s (%s) takes the slow mean latency from %.1f to %.1f ps" $name $best_size \
      $previous $mean]
    incr index
  }
  puts [format "cts_repair: slow mean latency %.1f ps, from %.1f ps, release 1.0's %.1f ps" $mean $start $target]
}

# ===========================================================================
# Clock gates on late enables
# ===========================================================================

# A clock gate sits a whole branch ahead of its registers, so a port that
# reaches its enable loses that branch's latency. Such a gate becomes an
# SLVT cell, which needs 25 ps less setup, and drives the leaves of its
# branch itself, in place of the branch's root buffer. Its clock pin then
# gets buffers until the enable meets the margin, or until its registers
# come as late after the mean arrival as port registers may: 5% of the clock
# period that the flow builds at, with 6 ps kept for routing (32.45 ps at
# 769 ps, 35.65 ps at 833 ps).
set clock_period [get_property [get_clocks clk] period]
if { $clock_period < 500.0 || $clock_period > 1000.0 } {
  error "cts_repair: clock period $clock_period ps is not a grade's"
}
set gate_bar    [expr { 0.05 * $clock_period - 6.0 }]
puts [format "cts_repair: clock-gate latency bar %.2f ps at a period of %.1f ps" $gate_bar $clock_period]
set gate_buffer BUFx2_ASAP7_75t_SL

proc gated_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pins {*}[gated_clock_pins [$output getNet]]
        }
      }
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Room after the mean arrival for the latest of these pins, at every corner.
proc gate_room { pins bar } {
  set room 1e9
  set pins [lmap pin $pins { get_full_name [get_pins $pin] }]
  dict for {corner latencies} [::clock_arrival::sinks [get_name [lindex [all_clocks] 0]]] {
    set mean 0.0
    set latest -1e9
    dict for {pin latency} $latencies {
      set mean [expr { $mean + $latency }]
      if { [get_full_name $pin] in $pins } {
        set latest [expr { max($latest, $latency) }]
      }
    }
    set mean [expr { $mean / [dict size $latencies] }]
    set room [expr { min($room, $mean + $bar - $latest) }]
  }
  return $room
}

# A gate whose branch starts with one buffer that drives only buffers
# drives those itself.
proc flatten_gate_root { gate } {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    return
  }
  set root [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$root getMaster] getName]] } {
    return
  }
  set root_net [[$root findITerm Y] getNet]
  set leaves {}
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] } {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        return
      }
      lappend leaves $iterm
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $gated_net
  }
  [$root findITerm A] disconnect
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  puts "cts_repair: [$gate getName] drives [llength $leaves] leaves itself"
}

set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

# The SRAMs' gates are placed above and are left out: a buffer ahead of one
# would clock its SRAM later.
set sram_gate_names [lmap sram $::sram_clock_gates { lindex $sram 1 }]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gate_names } {
    lappend gates $inst
  }
}
foreach inst $gates {
  set name [$inst getName]
  set slack [get_property [get_pins $name/ENA] slack_max]
  if { $slack >= $::env(SETUP_SLACK_MARGIN) } {
    continue
  }
  set pins [gated_clock_pins [[$inst findITerm GCLK] getNet]]
  flatten_gate_root $inst
  set best_room -1e9
  foreach size $gate_sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set room [gate_room $pins $gate_bar]
    if { $room > $best_room } {
      set best_room $room
      set best_size $size
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_size]
  estimate_parasitics -placement
  set room [gate_room $pins $gate_bar]
  set start $slack
  set slack [get_property [get_pins $name/ENA] slack_max]
  set shift 20.0
  set index 0
  set box [$inst getBBox]
  set location [list [expr { [$box xMin] / double([$block getDbUnitsPerMicron]) }] \
                     [expr { [$box yMin] / double([$block getDbUnitsPerMicron]) }]]
  while { $slack < $::env(SETUP_SLACK_MARGIN) && $shift <= $room && $index < 8 } {
    insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins $name/CLK] -location $location \
      -buffer_name clock_gate_delay_$index -net_name clock_gate_delay_$index
    estimate_parasitics -placement
    set slack [get_property [get_pins $name/ENA] slack_max]
    set previous $room
    set room [gate_room $pins $gate_bar]
    set shift [expr { max($previous - $room, 5.0) }]
    incr index
  }
  puts [format "cts_repair: %s (%s) enable %.1f ps, %.1f ps after %d buffers, %.1f ps of room left" \
    $name [[$inst getMaster] getName] $start $slack $index $room]
}

foreach name $sram_gate_names {
  puts [format "cts_repair: %-36s enable %.1f ps" $name [get_property [get_pins $name/ENA] slack_max]]
}

# ===========================================================================
# Repair
# ===========================================================================

repair_timing_helper

# Setup repair may take out an input port's buffer where the port's budget
# is tight; sign-off wants one at every switching port, so it comes back.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      incr logic
    }
  }
  if { $logic == 0 } {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_buffer
  puts "cts_repair: [$port getName] gets its buffer back"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "cts_repair: %-4s setup %8.1f ps, total %10.1f ps, hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_clock_skew
