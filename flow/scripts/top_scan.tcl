# ---------------------------------------------------------------------------
# top_scan.tcl : the top's own scan chains, one for each clock
# ---------------------------------------------------------------------------

# The partitions' chains pass through the top in the netlist. The top's own
# flops form one chain for each clock (TOP_SCAN_CHAINS, chain:clock).

set block [ord::get_db_block]
set db    [ord::get_db]
set units [expr { double([$block getDbUnitsPerMicron]) }]

set section    20.0
set out_buffer BUFx2_ASAP7_75t_R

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

set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }]]
}

set chain_clocks [dict create]
foreach entry $::env(TOP_SCAN_CHAINS) {
  lassign [split $entry :] chain clock
  dict set chain_clocks $chain $clock
}
foreach clock [dict keys $flops] {
  if { $clock ni [dict values $chain_clocks] } {
    error "top_scan: [llength [dict get $flops $clock]] flops on $clock, which has no chain"
  }
}

# ===========================================================================
# Order
# ===========================================================================

# The top's flops lie in a ring of strips round the partitions, so each
# chain follows that ring: down the west side, along the south side and up
# the east side, each flop taken at its nearest side. Along the ring the
# flops are cut into sections, and within a section the chain runs in from
# the edge and back out in turn, so that it never crosses the die.
proc ring_order { members section } {
  set core [[ord::get_db_block] getCoreArea]
  set units [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set left   [expr { [$core xMin] / $units }]
  set bottom [expr { [$core yMin] / $units }]
  set right  [expr { [$core xMax] / $units }]
  set top    [expr { [$core yMax] / $units }]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set depths [list [expr { $x - $left }] [expr { $y - $bottom }] [expr { $right - $x }]]
    set depth [tcl::mathfunc::min {*}$depths]
    switch [lsearch $depths $depth] {
      0 { set along [expr { $top - $y }] }
      1 { set along [expr { $top - $bottom + $x - $left }] }
      2 { set along [expr { $top - $bottom + $right - $left + $y - $bottom }] }
    }
    set column [expr { int($along / $section) }]
    lappend keyed [list $column [expr { $column % 2 ? -$depth : $depth }] $member]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $item 2 }]
}

proc net_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set port [[ord::get_db_block] findBTerm $name]
  if { $port eq "NULL" } {
    error "top_scan: no port $name"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# ===========================================================================
# Chains
# ===========================================================================

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain clock} $chain_clocks {
  if { ![dict exists $flops $clock] } {
    error "top_scan: no flop on $clock for chain $chain"
  }
  set input_name "scan_in\[$chain\]"
  set ordered [ring_order [dict get $flops $clock] $section]

  # A chain must not end on a synchronizer's first stage.
  if { [regexp {sync.*stage1} [[lindex $ordered end 0] getName]] && [llength $ordered] > 1 } {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }

  set previous [port_net $input_name]
  set index 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
    puts $listing [format "%d %5d %s %s" $chain $index $clock [$inst getName]]
    incr index
  }

  # The RTL ties the scan output low: the tie cell gives way to a buffer
  # from the chain's last flop.
  set output_net [port_net "scan_out\[$chain\]"]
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
  puts "top_scan: chain $chain on $clock, [llength $ordered] flops"
}
close $listing
global_connect
