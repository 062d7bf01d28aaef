# ---------------------------------------------------------------------------
# top_route_eco.tcl : own cells for request input ends left short
# ---------------------------------------------------------------------------

# The rounds leave a few request input ends a few ps short, whose other
# check has 20 ps or more in hand: a skid register misses hold where the
# hold cells on the port's net went to its lane register's setup, or the
# reverse. The routed repair only resizes for hold there, and undoes
# rounds that cost total slack elsewhere. Each such end gets its own cell
# here: a delay cell in front of a register that misses hold, or a faster
# threshold for the cells in front of one that misses setup (same
# footprint, so no wire moves). The delay cells are routed incrementally.
# Ends within 5 ps are taken too, for what sign-off's own extraction may
# differ by.
set eco_hold_cell BUFx2_ASAP7_75t_SL
set eco_hold_cost 22.0
set eco_margin    5.0

proc eco_slack { pin check corner } {
  set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner] 0]
  return [expr { $path eq "" ? 1e9 : [get_property $path slack] }]
}

proc eco_register_pin { pin } {
  return [regexp {^[^/]*/(D|SI)$} [get_full_name $pin]]
}

set block [ord::get_db_block]
set db    [ord::get_db]

# setup: faster threshold on single-load cells of the path, from its end
set swapped 0
foreach end [find_timing_paths -path_delay max -corner slow -slack_max $eco_margin -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if { ![eco_register_pin $pin] || [eco_slack $pin min fast] < 8.0 } {
    continue
  }
  foreach point [lreverse [get_property $end points]] {
    if { [eco_slack $pin max slow] >= $eco_margin } {
      break
    }
    set iterm [$block findITerm [get_full_name [get_property $point pin]]]
    if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isInputSignal] } {
        incr loads
      }
    }
    if { $loads != 1 } {
      break
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] } {
      continue
    }
    set faster [$db findMaster ${stem}SL]
    if { $faster eq "NULL" } {
      continue
    }
    $inst swapMaster $faster
    incr swapped
    if { [eco_slack $pin min fast] < 3.0 } {
      $inst swapMaster [$db findMaster $name]
      incr swapped -1
      break
    }
  }
}

# hold: a delay cell at the register's input where setup has room for it,
# else a slower threshold on single-load cells of the path, from its end
set ends {}
set slowed 0
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $eco_margin -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if { ![eco_register_pin $pin] } {
    continue
  }
  if { [eco_slack $pin max slow] >= $eco_hold_cost + $eco_margin } {
    lappend ends [get_full_name $pin]
    continue
  }
  foreach point [lreverse [get_property $end points]] {
    if { [eco_slack $pin min fast] >= $eco_margin } {
      break
    }
    set iterm [$block findITerm [get_full_name [get_property $point pin]]]
    if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isInputSignal] } {
        incr loads
      }
    }
    if { $loads != 1 } {
      break
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour] } {
      continue
    }
    set slower [$db findMaster ${stem}[expr { $flavour eq "SL" ? "L" : "R" }]]
    if { $slower eq "NULL" } {
      continue
    }
    set before [eco_slack $pin min fast]
    $inst swapMaster $slower
    if { [eco_slack $pin max slow] < $eco_margin || [eco_slack $pin min fast] <= $before } {
      $inst swapMaster [$db findMaster $name]
      break
    }
    incr slowed
  }
}
if { [llength $ends] > 0 } {
  global_route -start_incremental
  set index 0
  foreach name $ends {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $name] \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
      -buffer_name hold_end_$index -net_name hold_end_$index
    incr index
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
foreach corner {slow fast} {
  puts [format "top_route_repair: %-4s setup %8.1f ps, hold %8.1f ps, %d faster and %d slower cells, %d delay cells" \
    $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $swapped $slowed [llength $ends]]
}
