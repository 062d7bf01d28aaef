# ---------------------------------------------------------------------------
# top_route_eco.tcl : own cells for the port ends left short
# ---------------------------------------------------------------------------

# The routed repair leaves request input ends a few ps short at one corner
# while the other check has room. The repair's hold cells sit on the port's
# net ahead of the input buffer, where they serve the lane register (setup
# bound) and the skid register (hold bound) alike, and the repair only
# resizes for hold there. Here each short end is traded against its other
# check, cell by cell, from the end back to the port:
# - setup short: a cell of the path takes the faster threshold (same
#   footprint, so no wire moves) if every hold path through it keeps its
#   margin, or loses none where it had less;
# - hold short: a cell takes the slower threshold under the same rule for
#   the setup paths through it; where that is not enough and the end's setup
#   has room, a delay cell goes in front of the register, routed
#   incrementally.
#
# The windows there are about 15 ps wide, and the router's own extraction
# read 6.5% more capacitance than sign-off's, which put setup at the request
# inputs 6 ps better than sign-off found it. So the trades are timed on
# parasitics extracted in a session of OpenROAD's own (rc_extract.tcl),
# which equalled sign-off's, and the constraints are read again on them, so
# that the reference registers are chosen on those wires. The reference
# registers' offsets from sign-off's are added to the base margins, which
# cover only this timer's own optimism against sign-off's at a register
# end: up to 0.4 ps, one corner a session, on the layout of top run 25.
set ::eco_script_dir [file dirname [info script]]
set ::eco_base_setup_margin 1.0
set ::eco_base_hold_margin  1.0
set ::eco_hold_cell    BUFx2_ASAP7_75t_SL
set ::eco_hold_cost    22.0

proc eco_read_parasitics { tag } {
  set base [file join $::env(OBJECTS_DIR) eco_$tag]
  write_def $base.def
  set ::env(RC_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(RC_DEF)  $base.def
  set ::env(RC_SPEF) $base.spef
  set ::env(RC_UNITS_LIB) [lindex $::env(SLOW_LIB_FILES) 0]
  exec $::env(ECO_RC_EXE) -no_splash -threads $::env(NUM_CORES) \
    -exit [file join $::eco_script_dir rc_extract.tcl] > $base.log 2>@1
  read_spef $base.spef
  set ::clock_tree_built 1
  read_sdc $::env(TOP_FLOW_SDC)
  set_propagated_clock [all_clocks]
  eco_reference_margins
  foreach corner {slow fast} {
    puts [format "top_route_eco: %-4s setup %8.1f ps, hold %8.1f ps on the %s parasitics" \
      $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $tag]
  }
}

# Sign-off, one corner a session, counts each clock's port delays from the
# register nearest that corner's mean clock arrival. This session, with
# both corners, takes one register for both, and a port end follows that
# register's late arrival at SS (setup) and its early arrival at FF (hold),
# not its mean. On top run 25 the session's register stood 0.7 ps early of
# the mean at SS but, with 5.5 ps less spread from early to late, 3.4 ps
# early of sign-off's in late arrival, and the request inputs read 3.3 ps
# of setup and 1.2 ps of hold better than at sign-off. The margins grow by
# exactly those arrivals.
proc eco_clock_arrival { clock pin corner side } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] ||
       ![string is double -strict $early] || ![string is double -strict $late] } {
    error "top_route_eco: no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr { $side eq "early" ? $early : $late }]
}

proc eco_nearest_register { sinks corner } {
  set pins [dict get $sinks $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr { abs($time - $mean) }] [get_full_name $pin] $pin }]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc eco_reference_margins {} {
  set setup_offset 0.0
  set hold_offset  0.0
  foreach clock {clk axi_clk} {
    set session [lindex [at_mean_arrival $clock] end]
    set sinks [::clock_arrival::sinks $clock]
    set slow [eco_nearest_register $sinks slow]
    set fast [eco_nearest_register $sinks fast]
    set setup [expr { [eco_clock_arrival $clock $slow slow late] - [eco_clock_arrival $clock $session slow late] }]
    set hold  [expr { [eco_clock_arrival $clock $session fast early] - [eco_clock_arrival $clock $fast fast early] }]
    puts [format "top_route_eco: %s reference %s, nearest the mean %s at SS and %s at FF; ports read %+.1f ps of setup and %+.1f ps of hold" \
      $clock [get_full_name $session] [get_full_name $slow] [get_full_name $fast] $setup $hold]
    dict set ::eco_offsets $clock [list $setup $hold]
    set setup_offset [expr { max($setup_offset, $setup) }]
    set hold_offset  [expr { max($hold_offset, $hold) }]
  }
  set ::eco_setup_margin [expr { $::eco_base_setup_margin + $setup_offset }]
  set ::eco_hold_margin  [expr { $::eco_base_hold_margin + $hold_offset }]
  puts [format "top_route_eco: margins %.1f ps of setup and %.1f ps of hold" $::eco_setup_margin $::eco_hold_margin]
}

proc eco_end_slack { pin check corner } {
  set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner] 0]
  return [expr { $path eq "" ? 1e9 : [get_property $path slack] }]
}

proc eco_through_slack { pin check corner } {
  set path [lindex [find_timing_paths -through $pin -path_delay $check -corner $corner] 0]
  return [expr { $path eq "" ? 1e9 : [get_property $path slack] }]
}

proc eco_register_pin { pin } {
  return [regexp {^[^/]*/(D|SI)$} [get_full_name $pin]]
}

# The cell that drives a path point, with its master's stem and threshold,
# or nothing for ports, macros and partitions.
proc eco_cell { point } {
  set pin [get_property $point pin]
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
    return {}
  }
  set inst [$iterm getInst]
  if { [$inst isDoNotTouch] } {
    return {}
  }
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour] } {
    return {}
  }
  return [list $inst $pin $stem $flavour]
}

# Swaps the cell to the next threshold in a direction; keeps it if the
# end gains and the other check through the cell keeps its margin or loses
# nothing. Returns 1 if kept.
proc eco_try_swap { cell end check other other_corner other_margin corner direction } {
  lassign $cell inst pin stem flavour
  set order {R L SL}
  set index [expr { [lsearch $order $flavour] + $direction }]
  if { $index < 0 || $index >= [llength $order] } {
    return 0
  }
  set master [[ord::get_db] findMaster ${stem}[lindex $order $index]]
  if { $master eq "NULL" } {
    return 0
  }
  set original [$inst getMaster]
  set end_before   [eco_end_slack $end $check $corner]
  set other_before [eco_through_slack $pin $other $other_corner]
  $inst swapMaster $master
  set end_after   [eco_end_slack $end $check $corner]
  set other_after [eco_through_slack $pin $other $other_corner]
  if { $end_after > $end_before && $other_after >= min($other_margin, $other_before) } {
    return 1
  }
  $inst swapMaster $original
  return 0
}

# Walks the path of each short end from the end back, swapping cells until
# the end meets its margin. Returns the number of swaps kept.
proc eco_trade { check corner margin other other_corner other_margin direction } {
  set kept 0
  foreach path [find_timing_paths -path_delay $check -corner $corner -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if { ![eco_register_pin $end] } {
      continue
    }
    foreach point [lreverse [get_property $path points]] {
      if { [eco_end_slack $end $check $corner] >= $margin } {
        break
      }
      set cell [eco_cell $point]
      if { $cell eq {} } {
        continue
      }
      # a cell may take two steps (R to L to SL, or back)
      while { [eco_end_slack $end $check $corner] < $margin &&
              [eco_try_swap $cell $end $check $other $other_corner $other_margin $corner $direction] } {
        incr kept
        lset cell 3 [regsub {^.*_ASAP7_75t_} [[[lindex $cell 0] getMaster] getName] {}]
      }
    }
  }
  return $kept
}

# The register at a short end may take another flavour or size of its scan
# flop: the fast threshold's setup time is some 9 ps shorter at the same
# hold time, and the x4 sizes' hold time some 3 ps longer. Of the variants,
# the one with the most room at the end, counting a ps of hold as 2.5 of
# setup (the corners' delay ratio), is kept if every path from its output
# and its scan input keep their margins or lose none where they had less.
# Other sizes are only tried where the placement and routing are taken up
# afterwards.
proc eco_flop_room { pin } {
  return [expr { min([eco_end_slack $pin max slow] - $::eco_setup_margin,
                     2.5 * ([eco_end_slack $pin min fast] - $::eco_hold_margin)) }]
}

proc eco_flops { any_size } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set kept 0
  set ends {}
  foreach check {max min} corner {slow fast} margin [list $::eco_setup_margin $::eco_hold_margin] {
    foreach path [find_timing_paths -path_delay $check -corner $corner -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { [regexp {^([^/]*)/D$} [get_full_name $pin] -> name] && $name ni $ends } {
        lappend ends $name
      }
    }
  }
  foreach name $ends {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [$inst isDoNotTouch] } {
      continue
    }
    set original [$inst getMaster]
    if { ![regexp {^SDFHx([1-4])_ASAP7_75t_(R|L|SL)$} [$original getName] -> size flavour] } {
      continue
    }
    set pin [get_pins $name/D]
    set out [get_pins $name/QN]
    set scan [get_pins $name/SI]
    set out_setup  [eco_through_slack $out max slow]
    set out_hold   [eco_through_slack $out min fast]
    set scan_setup [eco_end_slack $scan max slow]
    set scan_hold  [eco_end_slack $scan min fast]
    set best $original
    set best_room [eco_flop_room $pin]
    foreach other_size [expr { $any_size ? {1 2 3 4} : [list $size] }] {
      foreach other_flavour {R L SL} {
        set master [$db findMaster SDFHx${other_size}_ASAP7_75t_${other_flavour}]
        if { $master eq "NULL" || $master eq $original } {
          continue
        }
        $inst swapMaster $master
        set room [eco_flop_room $pin]
        if { $room > $best_room &&
             [eco_through_slack $out max slow] >= min($::eco_setup_margin, $out_setup) &&
             [eco_through_slack $out min fast] >= min($::eco_hold_margin, $out_hold) &&
             [eco_end_slack $scan max slow] >= min($::eco_setup_margin, $scan_setup) &&
             [eco_end_slack $scan min fast] >= min($::eco_hold_margin, $scan_hold) } {
          set best $master
          set best_room $room
        }
      }
    }
    $inst swapMaster $best
    if { $best ne $original } {
      incr kept
    }
  }
  return $kept
}

# Hold ends still short whose setup can pay for a delay cell.
proc eco_delay_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::eco_hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [eco_register_pin $pin] && [eco_end_slack $pin max slow] >= $::eco_hold_cost + $::eco_setup_margin } {
      lappend ends [get_full_name $pin]
    }
  }
  return $ends
}

# The same, timed as sign-off times them: hold at FF and setup at SS, one
# corner a session in OpenROAD, on this round's extraction. The router's
# own timer read some request ends over a picosecond apart from sign-off,
# either way.
proc eco_signoff_list { tag corner check slack } {
  set base [file join $::env(OBJECTS_DIR) eco_$tag]
  set libs [expr { $corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
  set ::env(ENDS_LIBS)  $libs
  set ::env(ENDS_LEFS)  [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(ENDS_DEF)   $base.trades.def
  set ::env(ENDS_SPEF)  $base.spef
  set ::env(ENDS_SDC)   $::env(TOP_FUNC_SDC)
  set ::env(ENDS_CHECK) $check
  set ::env(ENDS_SLACK) $slack
  set ::env(ENDS_OUT)   $base.$corner.ends
  exec $::env(ECO_RC_EXE) -no_splash -no_init -threads $::env(NUM_CORES) \
    -exit [file join $::eco_script_dir eco_ends.tcl] > $base.$corner.log 2>@1
  puts "top_route_eco: [exec grep {^eco_ends:} $base.$corner.log] at $corner on the $tag parasitics"
  set ends [dict create]
  set file [open $base.$corner.ends]
  foreach line [split [read $file] \n] {
    if { [llength $line] == 2 } {
      dict set ends [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  return $ends
}

# The trades of the round swap masters of the same footprint, so the
# round's extraction still holds for the layout after them.
proc eco_signoff_delay_ends { tag } {
  write_def [file join $::env(OBJECTS_DIR) eco_$tag.trades.def]
  set short [eco_signoff_list $tag fast min $::eco_hold_margin]
  set tight [eco_signoff_list $tag slow max [expr { $::eco_hold_cost + $::eco_setup_margin }]]
  set ::eco_short $short
  set ::eco_tight $tight
  set ends {}
  dict for {name slack} $short {
    if { [regexp {^[^/]*/(D|SI)$} $name] && ![dict exists $tight $name] } {
      lappend ends $name
    }
  }
  return $ends
}

# Hold ends still short whose setup cannot pay for a delay cell take their
# clock from a neighbouring leaf net that arrives earlier. The leaves near
# the request registers stand some 14 ps apart at FF and 16 ps at SS, more
# than such an end's setup can give, so the cell that drives D alone may
# take the fast threshold to pay it back. A move is kept only where the
# end's setup and hold and the register's outputs keep their margins, and
# both clock nets are routed again.
proc eco_pin_of { cell pin } {
  return [get_pins [string map {[ \\[ ] \\]} $cell]/$pin]
}

# A leaf's clock and gating: the clock port its tree comes from and the
# clock gates on the way, found by walking up from the net through its
# buffers, inverters and gates. A register may only move to a leaf with the
# same signature: another clock, or a gate that the register's own leaf
# does not pass, would change its function.
proc eco_clock_signature { net } {
  set gates {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      lappend gates [$driver getName]
      set input [$driver findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set input [$driver findITerm A]
    } else {
      return {}
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc eco_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {
      expr { [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue] }
    }]
    if { [llength $sinks] > 0 } {
      lappend leaves [list $net [lindex $sinks 0] [eco_clock_signature $net]]
    }
  }
  return $leaves
}

proc eco_clock_moves { short tight } {
  set block [ord::get_db_block]
  set units [expr { double([$block getDbUnitsPerMicron]) }]
  set leaves {}
  set moved {}
  dict for {name hold} $short {
    if { ![regexp {^(.*)/D$} $name -> cell] || ![dict exists $tight $name] } {
      continue
    }
    if { $leaves eq "" } {
      set leaves [eco_leaf_nets]
    }
    set inst [$block findInst $cell]
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    set end [eco_pin_of $cell D]
    set out_hold [eco_through_slack [eco_pin_of $cell QN] min fast]
    lassign [$inst getLocation] x y

    # the cell that drives D alone may take a faster threshold to pay back setup
    set driver {}
    set driver_net [[$inst findITerm D] getNet]
    foreach iterm [$driver_net getITerms] {
      if { [$iterm isOutputSignal] && [llength [$driver_net getITerms]] == 2 && ![[$iterm getInst] isDoNotTouch] } {
        set driver [$iterm getInst]
      }
    }

    # leaves of the same clock and gating, by distance, nearest first
    set signature [eco_clock_signature $current]
    if { $signature eq "" } {
      error "top_route_eco: the clock of $cell does not trace back to a clock port"
    }
    set near {}
    foreach leaf $leaves {
      lassign $leaf net sink leaf_signature
      lassign [[$sink getInst] getLocation] sx sy
      set distance [expr { hypot($sx - $x, $sy - $y) / $units }]
      if { $net ne $current && $leaf_signature eq $signature && $distance <= 30.0 } {
        lappend near [list $distance $net]
      }
    }
    set kept 0
    foreach entry [lsort -real -index 0 $near] {
      set net [lindex $entry 1]
      $clock_pin disconnect
      $clock_pin connect $net
      set original {}
      if { $driver ne "" && [eco_end_slack $end max slow] < $::eco_setup_margin &&
           [regexp {^(.*_ASAP7_75t_)(R|L)$} [[$driver getMaster] getName] -> stem flavour] } {
        set original [$driver getMaster]
        set faster [[ord::get_db] findMaster ${stem}SL]
        if { $faster ne "NULL" } {
          $driver swapMaster $faster
        }
      }
      set setup [eco_end_slack $end max slow]
      set hold_after [eco_end_slack $end min fast]
      set out_after [eco_through_slack [eco_pin_of $cell QN] min fast]
      if { $setup >= $::eco_setup_margin && $hold_after >= $::eco_hold_margin &&
           $out_after >= min($::eco_hold_margin, $out_hold) } {
        puts [format "top_route_eco: %s clocked from %s%s: setup %.2f ps at SS, hold %.2f ps at FF" \
          $cell [$net getName] [expr { $original ne "" ? ", its D driver faster" : "" }] $setup $hold_after]
        foreach changed [list $current $net] {
          if { [$changed getWire] ne "NULL" } {
            odb::dbWire_destroy [$changed getWire]
          }
        }
        lappend moved $cell
        set kept 1
        break
      }
      if { $original ne "" } {
        $driver swapMaster $original
      }
      $clock_pin disconnect
      $clock_pin connect $current
    }
    if { !$kept } {
      puts [format "top_route_eco: no earlier leaf serves %s (hold %.2f ps)" $cell $hold]
    }
  }
  return $moved
}

proc eco_delay_cells { ends } {
  set block [ord::get_db_block]
  set units [expr { double([$block getDbUnitsPerMicron]) }]
  foreach name $ends {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::eco_hold_cell -load_pins $pin \
      -location [list [expr { $x / $units }] [expr { $y / $units }]] \
      -buffer_name hold_end_$::eco_delay_count -net_name hold_end_$::eco_delay_count
    incr ::eco_delay_count
  }
  return [llength $ends]
}

# The ports' input buffers, held through the repairs (top_post_resize.tcl),
# may change threshold here like any other cell of a path: each stays a
# buffer of the same footprint.
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [string match BUF* [get_property $cell ref_name]] } {
      lappend port_buffers $cell
    }
  }
}
unset_dont_touch $port_buffers

# The first round, on the extracted wires: registers of any size,
# threshold trades, and delay cells where those were not enough; the
# changed cells are then placed and routed incrementally. Later rounds, on
# the wires extracted again: registers of the same footprint and threshold
# trades, which move no wire, then delay cells at the hold ends still short
# (their wires moved in the round before), routed incrementally again. At
# most three rounds.
set ::eco_faster 0
set ::eco_slower 0
set ::eco_flop_count 0
set ::eco_delay_count 0
proc eco_trades {} {
  foreach pass {1 2} {
    incr ::eco_faster [eco_trade max slow $::eco_setup_margin min fast $::eco_hold_margin  1]
    incr ::eco_slower [eco_trade min fast $::eco_hold_margin  max slow $::eco_setup_margin -1]
  }
}

eco_read_parasitics round1
global_route -start_incremental
incr ::eco_flop_count [eco_flops 1]
eco_trades
eco_delay_cells [eco_delay_ends]
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

foreach round {2 3} {
  eco_read_parasitics round$round
  incr ::eco_flop_count [eco_flops 0]
  eco_trades
  set ends [lsort -unique [concat [eco_delay_ends] [eco_signoff_delay_ends round$round]]]
  set moves [lmap {name hold} $::eco_short { expr { $name in $ends ? [continue] : [list $name $hold] } }]
  if { $round == 3 || [llength $ends] + [llength $moves] == 0 } {
    break
  }
  puts "top_route_eco: round $round, [llength $ends] hold ends take delay cells"
  global_route -start_incremental
  eco_delay_cells $ends
  eco_clock_moves [concat {*}$moves] $::eco_tight
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
foreach corner {slow fast} {
  puts [format "top_route_eco: %-4s setup %8.1f ps, hold %8.1f ps, %d registers changed, %d faster and %d slower cells, %d delay cells" \
    $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $::eco_flop_count $::eco_faster $::eco_slower $::eco_delay_count]
}

# request inputs as sign-off reads them, one corner a session
set request_inputs [get_ports {req*_valid req*_data*}]
lassign [dict get $::eco_offsets clk] setup_offset hold_offset
set setup_path [lindex [find_timing_paths -from $request_inputs -path_delay max -corner slow] 0]
set hold_path  [lindex [find_timing_paths -from $request_inputs -path_delay min -corner fast] 0]
puts [format "top_route_eco: request inputs at sign-off: setup %.1f ps at SS, hold %.1f ps at FF" \
  [expr { [get_property $setup_path slack] - $setup_offset }] [expr { [get_property $hold_path slack] - $hold_offset }]]
