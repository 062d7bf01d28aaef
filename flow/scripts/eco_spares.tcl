# ---------------------------------------------------------------------------
# eco_spares.tcl : spare gates taken into a metal-only change
# ---------------------------------------------------------------------------

set ::eco_block   [ord::get_db_block]
set ::eco_dbu     [$::eco_block getDbUnitsPerMicron]
set ::eco_used    {}
set ::eco_touched {}
set ::eco_record  {}

# ===========================================================================
# Queries
# ===========================================================================

proc eco_inst { name } {
  set inst [$::eco_block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu }]]
}

# Names of registers hold brackets, which the database may keep escaped
proc eco_register { name } {
  set inst [$::eco_block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::eco_block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "eco: no register $name"
  }
  return $inst
}

proc eco_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# A load reached only through buffers and inverters that end on scan-in
# pins belongs to the chain, not to the function.
proc eco_scan_only { iterm } {
  if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
    return 1
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|INV|HB)} $master] } {
    return 0
  }
  set net [[eco_output_iterm $inst] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && ![eco_scan_only $load] } {
      return 0
    }
  }
  return 1
}

proc eco_function_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![eco_scan_only $iterm] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan-in pins behind a function load, reached through buffers and
# inverters, each with the number of inversions on the way (0 or 1)
proc eco_scan_pins_behind { iterm {parity 0} } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|INV|HB)} $master] } {
    return {}
  }
  if { [string match INV* $master] } {
    set parity [expr { 1 - $parity }]
  }
  set net [[eco_output_iterm $inst] getNet]
  if { $net eq "NULL" } {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    if { [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI" } {
      lappend found [list $load $parity]
    } else {
      lappend found {*}[eco_scan_pins_behind $load $parity]
    }
  }
  return $found
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driving cell"
}

# The net behind a chain of buffers and inverters
proc eco_source_net { net } {
  while { [regexp {^(BUF|INV|HB)} [[[eco_driver $net] getMaster] getName]] } {
    set net [[[eco_driver $net] findITerm A] getNet]
  }
  return $net
}

# The copy of a net, through its buffer tree, whose driver lies nearest
# the given place
proc eco_nearest_copy { net x y } {
  set best $net
  lassign [eco_centre [eco_driver $net]] best_x best_y
  set best_distance [expr { hypot($best_x - $x, $best_y - $y) }]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set copy [[eco_output_iterm $inst] getNet]
      if { $copy eq "NULL" } {
        continue
      }
      lappend queue $copy
      lassign [eco_centre $inst] copy_x copy_y
      set distance [expr { hypot($copy_x - $x, $copy_y - $y) }]
      if { $distance < $best_distance } {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# Spares still free: every data input on a tie cell, and a gate's output
# on no net. A flop's clock and chain pins stay connected.
proc eco_free { inst } {
  if { [lsearch -exact $::eco_used [$inst getName]] >= 0 } {
    return 0
  }
  set flop [regexp {^SDF} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && !$flop } {
      return 0
    }
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
      continue
    }
    if { $net eq "NULL" || ![regexp {^TIE} [[[eco_driver $net] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# Each logic kind, and the spare types that can make it with their pins
# taking the kind's inputs by position. An AOI21 or OAI21 with both A pins
# joined serves as a NOR2 or NAND2, at a cost in distance, so that the
# clusters' two-input gates stretch further.
set ::eco_kinds {
  INV   {{INV   {A 0}              0}}
  NOR2  {{NOR2  {A 0 B 1}          0} {AOI21 {A1 0 A2 0 B 1} 20}}
  NAND2 {{NAND2 {A 0 B 1}          0} {OAI21 {A1 0 A2 0 B 1} 20}}
  NOR3  {{NOR3  {A 0 B 1 C 2}      0}}
  NAND3 {{NAND3 {A 0 B 1 C 2}      0}}
  AOI21 {{AOI21 {A1 0 A2 1 B 2}    0}}
  SDFH  {{SDFH  {D 0}              0}}
}

proc eco_nearest_spare { kind x y clock } {
  set best ""
  set best_score 1e9
  foreach inst [$::eco_block getInsts] {
    if { ![string match spare_* [$inst getName]] || ![eco_free $inst] } {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach candidate [dict get $::eco_kinds $kind] {
      lassign $candidate stem pins penalty
      if { ![regexp "^${stem}x" $master] } {
        continue
      }
      if { $clock ne "" && ![string match $clock [[eco_pin_net $inst CLK] getName]] } {
        continue
      }
      lassign [eco_centre $inst] spare_x spare_y
      set distance [expr { hypot($spare_x - $x, $spare_y - $y) }]
      if { $distance + $penalty < $best_score } {
        set best [list $inst $pins $distance]
        set best_score [expr { $distance + $penalty }]
      }
    }
  }
  if { $best eq "" } {
    error "eco: no free spare for $kind"
  }
  return $best
}

# Mean place of the drivers of the given nets, and of the given instances
proc eco_mean_point { nets {insts {}} } {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend points [eco_centre [$iterm getInst]]
      }
    }
  }
  foreach inst $insts {
    lappend points [eco_centre $inst]
  }
  if { [llength $points] == 0 } {
    error "eco: no point to place by"
  }
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  return [list $x $y]
}

# ===========================================================================
# Edits
# ===========================================================================

proc eco_touch { net } {
  if { [lsearch -exact $::eco_touched [$net getName]] < 0 } {
    lappend ::eco_touched [$net getName]
  }
}

# The tie nets are don't-touch: each keeps that status once the spare's
# input has left it.
proc eco_connect { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    eco_touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  eco_touch $net
}

# Takes the free spare that makes the given kind nearest the site, moves
# its inputs off the tie net onto the given nets and drives a new net of
# the given name. The spare is don't-touch again once connected.
proc eco_gate { change kind output inputs x y {clock ""} } {
  lassign [eco_nearest_spare $kind $x $y $clock] inst pins distance
  lappend ::eco_used [$inst getName]
  $inst setDoNotTouch 0

  foreach {pin position} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "eco: [$inst getName] has no pin $pin"
    }
    eco_connect $iterm [lindex $inputs $position]
  }

  # A new net, or one made beforehand that has no driver yet; a flop
  # spare keeps its output on the chain.
  if { $output eq "" } {
    set net [[eco_output_iterm $inst] getNet]
    set output [$net getName]
  } else {
    set net [$::eco_block findNet $output]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $::eco_block $output]
    } elseif { [llength [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]] > 0 } {
      error "eco: net $output is driven already"
    }
    eco_connect [eco_output_iterm $inst] $net
  }

  $inst setDoNotTouch 1
  lappend ::eco_record [list $change [$inst getName] [[$inst getMaster] getName] $distance $output]
  return $net
}

# A gate placed by the drivers of its inputs, and of any further instances
proc eco_logic { change kind output inputs {insts {}} } {
  lassign [eco_mean_point $inputs $insts] x y
  return [eco_gate $change $kind $output $inputs $x $y]
}

proc eco_move_loads { loads net } {
  foreach iterm $loads {
    eco_connect $iterm $net
  }
}

# ===========================================================================
# Routing
# ===========================================================================

# Only the touched nets lose their wires and are routed again; every other
# wire, and everything below M1, stays as it was.
proc eco_route { report } {
  global_route -start_incremental
  foreach name $::eco_touched {
    set net [$::eco_block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}

proc eco_print_record { change } {
  set count 0
  foreach entry $::eco_record {
    lassign $entry entry_change name master distance output
    if { $entry_change == $change } {
      puts [format "eco: change %d  %-24s %-22s %6.1f um  drives %s" $change $name $master $distance $output]
      incr count
    }
  }
  puts "eco: change $change takes $count spare cells"
  if { $count > 30 } {
    error "eco: change $change takes more than 30 spare cells"
  }
}
