# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after global placement
# ---------------------------------------------------------------------------

# A partition with one clock splits its flops into west and east chains.
# The top's own flops form one chain for each clock (SCAN_CHAIN_CLOCKS,
# chain:clock); the partitions' chains pass through it in the netlist.

set block [ord::get_db_block]
set db    [ord::get_db]
set units [expr { double([$block getDbUnitsPerMicron]) }]

switch $::env(LEVEL_KIND) {
  partition { set top_level 0 }
  top       { set top_level 1 }
  default   { error "scan_stitch: LEVEL_KIND is $::env(LEVEL_KIND)" }
}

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

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }] $clock]
  }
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

# With a chain for each clock, the chains take their numbers from the
# list. Otherwise the flops share one clock and are cut into west to east
# groups, one for each scan input.
set chains [dict create]
set split_chains 0
if { [info exists ::env(SCAN_CHAIN_CLOCKS)] && $::env(SCAN_CHAIN_CLOCKS) ne "" } {
  foreach entry $::env(SCAN_CHAIN_CLOCKS) {
    lassign [split $entry :] chain clock
    dict set chains $chain [lsearch -all -inline -index 3 $flops $clock]
  }
  foreach clock $clocks {
    if { [lsearch -index 1 [lmap entry $::env(SCAN_CHAIN_CLOCKS) { split $entry : }] $clock] < 0 } {
      error "scan_stitch: [llength [lsearch -all -index 3 $flops $clock]] flops on $clock, which has no chain"
    }
  }
} else {
  set chain_count 0
  while { [$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
    incr chain_count
  }
  if { [llength $clocks] != 1 || $chain_count == 0 } {
    error "scan_stitch: [llength $clocks] clocks for $chain_count chains"
  }
  set split_chains 1
  set sorted [lsort -real -index 1 $flops]
  set size [expr { int(ceil([llength $sorted] / double($chain_count))) }]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set chains $chain [lrange $sorted [expr { $chain * $size }] [expr { ($chain + 1) * $size - 1 }]]
  }
}

# ===========================================================================
# Order
# ===========================================================================

# In a partition a chain runs up and down columns, away from its scan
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

# The top's flops lie in a ring of strips round the partitions, so each
# chain follows that ring: down the west side, along the south side and up
# the east side, each flop taken at its nearest side. Along the ring the
# flops are cut into sections, and within a section the chain runs in from
# the edge and back out in turn, so that it never crosses the die.
proc ring_order { flops section } {
  set core [[ord::get_db_block] getCoreArea]
  set units [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set left   [expr { [$core xMin] / $units }]
  set bottom [expr { [$core yMin] / $units }]
  set right  [expr { [$core xMax] / $units }]
  set top    [expr { [$core yMax] / $units }]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set depths [list [expr { $x - $left }] [expr { $y - $bottom }] [expr { $right - $x }]]
    set depth [tcl::mathfunc::min {*}$depths]
    switch [lsearch $depths $depth] {
      0 { set along [expr { $top - $y }] }
      1 { set along [expr { $top - $bottom + $x - $left }] }
      2 { set along [expr { $top - $bottom + $right - $left + $y - $bottom }] }
    }
    set column [expr { int($along / $section) }]
    lappend keyed [list $column [expr { $column % 2 ? -$depth : $depth }] $flop]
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
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# ===========================================================================
# Stitch
# ===========================================================================

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set last_chain [lindex [dict keys $chains] end]
dict for {chain group} $chains {
  if { [llength $group] == 0 } {
    error "scan_stitch: chain $chain is empty"
  }
  if { $top_level } {
    set ordered [ring_order $group $section]
  } else {
    set from_east [expr { $split_chains && $chain > 0 && $chain == $last_chain }]
    set ordered [serpentine $group $section $from_east]
  }

  # A chain must not end on a synchronizer's first stage.
  if { [regexp {sync.*stage1} [[lindex $ordered end 0] getName]] && [llength $ordered] > 1 } {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  set index 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
    puts $listing [format "%d %5d %s %s" $chain $index [lindex $flop 3] [$inst getName]]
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
  puts "scan_stitch: chain $chain on [lindex $ordered 0 3], [llength $ordered] flops"
}
close $listing
global_connect
