# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after global placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set units [expr { double([$block getDbUnitsPerMicron]) }]

set column_width 20.0
set out_buffer   BUFx2_ASAP7_75t_R

# ===========================================================================
# Clock of each scan flop
# ===========================================================================

# Follows the clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_root { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return "none"
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return "cell:$master"
    }
  }
  return "none"
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }] $clock]
  }
}

set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
set clocks [lsort -unique [lmap flop $flops { lindex $flop 3 }]]
foreach clock $clocks {
  if { ![string match {[a-z]*} $clock] || [string match cell:* $clock] || $clock eq "none" } {
    error "scan_stitch: flops with no clock port ($clock)"
  }
}

# ===========================================================================
# Chains
# ===========================================================================

# One clock: the chains split the flops into west and east halves. Several
# clocks: one chain for each clock, in the order of the scan ports.
set groups {}
if { [llength $clocks] == 1 } {
  set sorted [lsort -real -index 1 $flops]
  set size [expr { int(ceil([llength $sorted] / double($chain_count))) }]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend groups [lrange $sorted [expr { $chain * $size }] [expr { ($chain + 1) * $size - 1 }]]
  }
} elseif { [llength $clocks] == $chain_count } {
  foreach clock [split $::env(SCAN_CLOCK_ORDER) " "] {
    lappend groups [lsearch -all -inline -index 3 $flops $clock]
  }
} else {
  error "scan_stitch: [llength $clocks] clocks for $chain_count chains"
}

# Within its group a chain runs up and down columns, away from its scan
# input; an even number of columns brings it back to the south edge.
proc serpentine { flops width from_east } {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set left  [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr { max(2, 2 * int(round(($right - $left) / $width / 2.0))) }]
  set step [expr { max(1e-3, ($right - $left) / $columns) }]
  set keyed {}
  foreach flop $flops {
    set column [expr { min($columns - 1, int(([lindex $flop 1] - $left) / $step)) }]
    if { $from_east } {
      set column [expr { $columns - 1 - $column }]
    }
    set y [lindex $flop 2]
    if { $column % 2 } {
      set y [expr { -$y }]
    }
    lappend keyed [list $column $y $flop]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $item 2 }]
}

proc net_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [lindex $groups $chain]
  if { [llength $group] == 0 } {
    error "scan_stitch: chain $chain is empty"
  }
  set from_east [expr { [llength $clocks] == 1 && $chain == $chain_count - 1 && $chain > 0 }]
  set ordered [serpentine $group $column_width $from_east]

  # A chain must not end on a synchronizer's first stage.
  set last [lindex $ordered end 0]
  if { [regexp {sync.*stage1} [$last getName]] && [llength $ordered] > 1 } {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if { $input_net eq "NULL" } {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  set previous $input_net
  set index 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
    puts $order [format "%d %5d %s %s" $chain $index [lindex $flop 3] [$inst getName]]
    incr index
  }

  # The RTL ties the scan output low: the tie cell gives way to a buffer
  # from the chain's last flop.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output_port getNet]
  if { $output_net eq "NULL" } {
    set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $output_port connect $output_net
  }
  foreach iterm [$output_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $out_buffer] "scan_out_buffer_$chain"]
  set last_box [[lindex $ordered end 0] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  puts "scan_stitch: chain $chain on [lindex $ordered 0 3], [llength $ordered] flops"
}
close $order
global_connect
