# ---------------------------------------------------------------------------
# placement_checks.tcl : fixed cells, channel density, ties and scan chains
# ---------------------------------------------------------------------------

# Cards L-03, L-04, L-06 and L-08 of "Placement and post-placement
# qualification", as far as sign-off does not make them. A session that has
# already loaded a database, and perhaps changed it, runs the checks on it
# as it stands.
if { [ord::get_db_block] eq "NULL" } {
  if { ![file exists $::env(CHECK_ODB)] } {
    error "placement_checks: no database at $::env(CHECK_ODB)"
  }
  read_db $::env(CHECK_ODB)
}

set block  [ord::get_db_block]
set units  [expr { double([$block getDbUnitsPerMicron]) }]
set level  $::env(LEVEL)
set stage  $::env(CHECK_STAGE)
set failed 0
set report [open $::env(CHECK_REPORT) w]
puts $report "Placement checks of $level $stage ([$block getName])"

proc result { check failures summary } {
  set verdict [expr { $failures ? "FAIL" : "PASS" }]
  set line [format "placement_checks: %-5s %-12s %-4s %-10s %s" $verdict $::level $::stage $check $summary]
  puts $line
  puts $::report "\n$line"
  if { $failures } {
    set ::failed 1
  }
}

proc listing { title items { limit 40 } } {
  puts $::report "  $title: [llength $items]"
  foreach item [lrange $items 0 [expr { $limit - 1 }]] {
    puts $::report "    $item"
  }
  if { [llength $items] > $limit } {
    puts $::report "    ... [expr { [llength $items] - $limit }] more"
  }
}

proc microns { value } {
  return [format %.3f [expr { $value / $::units }]]
}

proc is_spare { inst } {
  return [regexp {^spare_\d+_} [$inst getName]]
}

proc is_buffer { master } {
  return [expr { ![$master isBlock] && [regexp {^(BUF|INV|HB|CKINV|DLY)} [$master getName]] }]
}

# a storage cell: a clock input and a Q or QN output
proc is_register { master } {
  if { [$master isBlock] } {
    return 0
  }
  set clock 0
  set output 0
  foreach mterm [$master getMTerms] {
    switch [$mterm getName] {
      CLK     { set clock 1 }
      Q - QN  { set output 1 }
    }
  }
  return [expr { $clock && $output }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" || [$bterm getIoType] eq "INOUT" } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Follows a net back through buffers and inverters to what drives it.
proc source_of { net } {
  for {set depth 0} {$depth < 200} {incr depth} {
    if { $net eq "NULL" } {
      return [list none {}]
    }
    lassign [driver_of $net] kind object
    if { $kind ne "pin" } {
      return [list $kind $object]
    }
    set inst [$object getInst]
    set input [$inst findITerm A]
    if { ![is_buffer [$inst getMaster]] || $input eq "NULL" } {
      return [list $kind $object]
    }
    set net [$input getNet]
  }
  return [list none {}]
}

proc crosses_macro { x0 y0 x1 y1 } {
  foreach macro $::macro_boxes {
    lassign $macro name left bottom right top
    if { $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0 } {
      return 1
    }
  }
  return 0
}

# Adds the part of a box that falls in each bin of a channel's grid.
proc add_area { channel grid box kind } {
  global bin_area
  lassign $grid x0 y0 x1 y1 columns lines width height
  lassign $box bx0 by0 bx1 by1
  set first_column [expr { max(0, int(floor(($bx0 - $x0) / $width))) }]
  set last_column  [expr { min($columns - 1, int(floor(($bx1 - $x0) / $width))) }]
  set first_line   [expr { max(0, int(floor(($by0 - $y0) / $height))) }]
  set last_line    [expr { min($lines - 1, int(floor(($by1 - $y0) / $height))) }]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set left  [expr { max($bx0, $x0 + $column * $width) }]
    set right [expr { min($bx1, $x0 + ($column + 1) * $width) }]
    if { $right <= $left } {
      continue
    }
    for {set line $first_line} {$line <= $last_line} {incr line} {
      set bottom [expr { max($by0, $y0 + $line * $height) }]
      set top    [expr { min($by1, $y0 + ($line + 1) * $height) }]
      if { $top > $bottom } {
        set key $channel,$column,$line,$kind
        if { ![info exists bin_area($key)] } {
          set bin_area($key) 0.0
        }
        set bin_area($key) [expr { $bin_area($key) + ($right - $left) * ($top - $bottom) }]
      }
    }
  }
}

proc bin_value { key } {
  global bin_area
  return [expr { [info exists bin_area($key)] ? $bin_area($key) : 0.0 }]
}

# a load reached only through buffers and inverters that end on scan inputs
proc scan_only { iterm } {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    return 1
  }
  set inst [$iterm getInst]
  if { ![is_buffer [$inst getMaster]] } {
    return 0
  }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] } {
      continue
    }
    set net [$output getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![scan_only $load] } {
        return 0
      }
    }
  }
  return 1
}

# ===========================================================================
# L-03 fixed and don't-touch status
# ===========================================================================

# Every spare and every macro must be fixed (FIRM, LOCKED or COVER in the
# database, FIXED in DEF), and every spare don't-touch; the flow leaves the
# macros without that status, which nothing ever resizes. Every instance that is fixed or
# don't-touch goes into the stage's list, and B0 must keep A0's: the same
# master, place and orientation, still fixed where it was, still
# don't-touch where it was, and no more fixed cells than before.
if { [catch {
  set spares {}
  set macros {}
  set loose {}
  set preserved {}
  set fixed_count 0
  foreach inst [$block getInsts] {
    set fixed [$inst isFixed]
    set dont_touch [$inst isDoNotTouch]
    set master [$inst getMaster]
    set location [$inst getLocation]
    set entry [list [$inst getName] [$master getName] [$inst getPlacementStatus] $dont_touch \
                 [lindex $location 0] [lindex $location 1] [$inst getOrient]]
    if { $fixed || $dont_touch } {
      lappend preserved $entry
    }
    incr fixed_count $fixed
    if { [$master isBlock] } {
      lappend macros $entry
    } elseif { [is_spare $inst] } {
      lappend spares $entry
    } else {
      continue
    }
    if { !$fixed || (!$dont_touch && ![$master isBlock]) } {
      lappend loose "[$inst getName] [$inst getPlacementStatus] dont_touch=$dont_touch"
    }
  }
  if { [llength $spares] == 0 || [llength $macros] == 0 } {
    error "[llength $spares] spares and [llength $macros] macros found"
  }

  set list_file [open $::env(CHECK_PRESERVED) w]
  foreach entry [lsort -index 0 $preserved] {
    puts $list_file [join $entry " "]
  }
  close $list_file

  set changed {}
  set gained {}
  if { [info exists ::env(CHECK_BASELINE)] && $::env(CHECK_BASELINE) ne "" } {
    if { ![file exists $::env(CHECK_BASELINE)] } {
      error "no A0 list at $::env(CHECK_BASELINE)"
    }
    set baseline_file [open $::env(CHECK_BASELINE)]
    set baseline [split [string trim [read $baseline_file]] "\n"]
    close $baseline_file
    set baseline_fixed 0
    set listed [dict create]
    foreach line $baseline {
      if { [llength $line] != 7 } {
        error "unreadable A0 list line: $line"
      }
      lassign $line name master status dont_touch x y orient
      dict set listed $name 1
      set was_fixed [expr { $status in {FIRM LOCKED COVER} }]
      incr baseline_fixed $was_fixed
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        lappend changed "$name removed"
        continue
      }
      if { [[$inst getMaster] getName] ne $master } {
        lappend changed "$name $master became [[$inst getMaster] getName]"
      }
      if { $was_fixed && ![$inst isFixed] } {
        lappend changed "$name $status became [$inst getPlacementStatus]"
      }
      if { $dont_touch && ![$inst isDoNotTouch] } {
        lappend changed "$name lost don't-touch"
      }
      if { !$dont_touch && [$inst isDoNotTouch] } {
        lappend gained "$name don't-touch"
      }
      if { !$was_fixed && [$inst isFixed] } {
        lappend gained "$name fixed"
      }
      if { [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient } {
        lappend changed "$name moved from ($x $y) $orient to ([join [$inst getLocation]]) [$inst getOrient]"
      }
    }
    foreach entry $preserved {
      if { ![dict exists $listed [lindex $entry 0]] } {
        lappend gained "[lindex $entry 0] [lindex $entry 2] dont_touch=[lindex $entry 3]"
      }
    }
    if { $fixed_count != $baseline_fixed } {
      lappend changed "$fixed_count fixed instances against $baseline_fixed in A0"
    }
    set baseline_note ", [llength $baseline] listed in A0, [llength $changed] changed, [llength $gained] gained"
  } else {
    set baseline_note ""
  }

  set fixed_spares [llength [lsearch -all -inline -regexp -index 2 $spares {^(FIRM|LOCKED|COVER)$}]]
  set held_spares  [llength [lsearch -all -inline -exact -index 3 $spares 1]]
  set fixed_macros [llength [lsearch -all -inline -regexp -index 2 $macros {^(FIRM|LOCKED|COVER)$}]]
  set held_macros  [llength [lsearch -all -inline -exact -index 3 $macros 1]]
  result fixed [expr { [llength $loose] + [llength $changed] }] \
    "spares $fixed_spares fixed and $held_spares don't-touch of [llength $spares], macros $fixed_macros and $held_macros of [llength $macros]$baseline_note"
  listing "spares or macros not fixed or not don't-touch" $loose
  listing "changed since A0" $changed
  listing "gained in B0" $gained
  listing "macros (name master status dont_touch x y orientation)" [lmap entry $macros { join $entry " " }] 100
  listing "spares (name master status dont_touch x y orientation)" [lmap entry $spares { join $entry " " }] 2000
} message] } {
  result fixed 1 "could not run: $message"
}

# ===========================================================================
# L-04 density in the macro channels
# ===========================================================================

# A channel is the space between two facing macro edges with no macro in
# it, or between a macro and the core edge where that is narrower than
# CHANNEL_WIDTH. Each is cut evenly into bins of about DENSITY_BIN, and a
# bin's density is its standard-cell area (no fill, tap or decap) over its
# free row area (rows less taps). Soft blockages don't count against the
# free area, because repair places its buffers in them.
if { [catch {
  set bin_size [expr { $::env(DENSITY_BIN) * $units }]
  set edge_limit [expr { $::env(CHANNEL_WIDTH) * $units }]
  set limit $::env(PLACE_DENSITY)
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  array unset bin_area
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # channels between macros
  set channels {}
  foreach first $macro_boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    foreach second $macro_boxes {
      lassign $second name_b bx0 by0 bx1 by1
      set y0 [expr { max($ay0, $by0) }]
      set y1 [expr { min($ay1, $by1) }]
      if { $ax1 < $bx0 && $y0 < $y1 && ![crosses_macro $ax1 $y0 $bx0 $y1] } {
        lappend channels [list "$name_a to $name_b" $ax1 $y0 $bx0 $y1]
      }
      set x0 [expr { max($ax0, $bx0) }]
      set x1 [expr { min($ax1, $bx1) }]
      if { $ay1 < $by0 && $x0 < $x1 && ![crosses_macro $x0 $ay1 $x1 $by0] } {
        lappend channels [list "$name_a to $name_b" $x0 $ay1 $x1 $by0]
      }
    }
  }

  # channels between a macro and the core edge
  lassign $core_box cx0 cy0 cx1 cy1
  foreach macro $macro_boxes {
    lassign $macro name mx0 my0 mx1 my1
    foreach {side x0 y0 x1 y1} [list \
        west  $cx0 $my0 $mx0 $my1  east  $mx1 $my0 $cx1 $my1 \
        south $mx0 $cy0 $mx1 $my0  north $mx0 $my1 $mx1 $cy1] {
      set x0 [expr { max($x0, $cx0) }]
      set y0 [expr { max($y0, $cy0) }]
      set x1 [expr { min($x1, $cx1) }]
      set y1 [expr { min($y1, $cy1) }]
      set width [expr { $side in {west east} ? $x1 - $x0 : $y1 - $y0 }]
      if { $width > 0 && $width < $edge_limit && $x0 < $x1 && $y0 < $y1 && ![crosses_macro $x0 $y0 $x1 $y1] } {
        lappend channels [list "$name to the $side core edge" $x0 $y0 $x1 $y1]
      }
    }
  }
  if { [llength $channels] == 0 } {
    error "no macro channel found"
  }

  # bins of each channel
  set grids {}
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set columns [expr { max(1, round(($x1 - $x0) / $bin_size)) }]
    set lines   [expr { max(1, round(($y1 - $y0) / $bin_size)) }]
    lappend grids [list $x0 $y0 $x1 $y1 $columns $lines [expr { ($x1 - $x0) / double($columns) }] \
                     [expr { ($y1 - $y0) / double($lines) }]]
  }

  set boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend boxes [list row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set type [$master getType]
    set name [$master getName]
    if { $type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name] } {
      continue
    }
    set kind [expr { $type eq "CORE_WELLTAP" || [string match TAPCELL* $name] ? "tap" : "cell" }]
    set box [$inst getBBox]
    lappend boxes [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channel_index 0
  foreach grid $grids {
    lassign $grid x0 y0 x1 y1
    foreach box $boxes {
      lassign $box kind bx0 by0 bx1 by1
      if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
        add_area $channel_index $grid [lrange $box 1 4] $kind
      }
    }
    incr channel_index
  }

  set measured {}
  set over {}
  set rowless 0
  set bin_count 0
  set channel_index 0
  foreach channel $channels grid $grids {
    lassign $grid x0 y0 x1 y1 columns lines width height
    for {set column 0} {$column < $columns} {incr column} {
      for {set line 0} {$line < $lines} {incr line} {
        incr bin_count
        set row_area  [bin_value $channel_index,$column,$line,row]
        set tap_area  [bin_value $channel_index,$column,$line,tap]
        set cell_area [bin_value $channel_index,$column,$line,cell]
        set free [expr { $row_area - $tap_area }]
        set where [format "(%s %s) to (%s %s) in %s" \
          [microns [expr { $x0 + $column * $width }]] [microns [expr { $y0 + $line * $height }]] \
          [microns [expr { $x0 + ($column + 1) * $width }]] [microns [expr { $y0 + ($line + 1) * $height }]] \
          [lindex $channel 0]]
        if { $free <= 0.0 } {
          if { $cell_area > 0.0 } {
            lappend over "cells of [format %.3f [expr { $cell_area / $units / $units }]] um2 without free rows, $where"
          }
          incr rowless
          continue
        }
        set density [expr { $cell_area / $free }]
        lappend measured [list $density $where [expr { $cell_area / $units / $units }] [expr { $free / $units / $units }]]
        if { $density > $limit } {
          lappend over [format "%.3f %s" $density $where]
        }
      }
    }
    incr channel_index
  }
  set measured [lsort -real -decreasing -index 0 $measured]
  set densest [lindex $measured 0]
  set total_cells [tcl::mathop::+ 0.0 {*}[lmap item $measured { lindex $item 2 }]]
  set total_free  [tcl::mathop::+ 0.0 {*}[lmap item $measured { lindex $item 3 }]]
  result density [llength $over] [format \
    "%d channels, %d bins of %.2f um (%d without rows), densest %.3f, mean %.3f, %d over %.2f" \
    [llength $channels] $bin_count $::env(DENSITY_BIN) $rowless [lindex $densest 0] \
    [expr { $total_free > 0 ? $total_cells / $total_free : 0.0 }] [llength $over] $limit]
  puts $report "  bin $::env(DENSITY_BIN) um, channel edge limit $::env(CHANNEL_WIDTH) um, density limit $limit"
  listing "bins over the limit" $over
  listing "densest bins (density, place, cell um2, free um2)" [lmap item [lrange $measured 0 9] {
    format "%.3f %s, %.2f of %.2f" [lindex $item 0] [lindex $item 1] [lindex $item 2] [lindex $item 3] }]
  listing "channels" [lmap channel $channels {
    format "%s: (%s %s) to (%s %s)" [lindex $channel 0] [microns [lindex $channel 1]] [microns [lindex $channel 2]] \
      [microns [lindex $channel 3]] [microns [lindex $channel 4]] }] 200
} message] } {
  result density 1 "could not run: $message"
}

# ===========================================================================
# L-06 tie connections
# ===========================================================================

# Every input of every standard cell is on a net with a driver. A spare
# whose output feeds nothing but scan inputs is unused, and its inputs
# other than clock, scan enable and scan input must still be on a tie
# cell's net. Every tie cell must have a load.

if { [catch {
  set floating {}
  set untied {}
  set idle_ties {}
  set ties 0
  set tie_loads 0
  set most_loads 0
  set unused 0
  set used 0
  set tied_inputs 0
  set inputs 0
  set macro_inputs 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          incr macro_inputs
          set net [$iterm getNet]
          if { $net eq "NULL" } {
            lappend floating "[pin_name $iterm] on no net"
          } elseif { [lindex [driver_of $net] 0] eq "none" } {
            lappend floating "[pin_name $iterm] on [$net getName], which has no driver"
          }
        }
      }
      continue
    }
    if { [string match CORE_TIE* [$master getType]] } {
      incr ties
      set loads 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          set net [$iterm getNet]
          incr loads [llength [lsearch -all [lmap load [$net getITerms] { $load isInputSignal }] 1]]
          incr loads [llength [$net getBTerms]]
        }
      }
      if { $loads == 0 } {
        lappend idle_ties [$inst getName]
      }
      incr tie_loads $loads
      set most_loads [expr { max($most_loads, $loads) }]
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr inputs
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        lappend floating "[pin_name $iterm] on no net"
      } elseif { [lindex [driver_of $net] 0] eq "none" } {
        lappend floating "[pin_name $iterm] on [$net getName], which has no driver"
      }
    }
    if { ![is_spare $inst] } {
      continue
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        if { [llength [$net getBTerms]] > 0 } {
          set in_use 1
        }
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && ![scan_only $load] } {
            set in_use 1
          }
        }
      }
    }
    if { $in_use } {
      incr used
      continue
    }
    incr unused
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if { $net ne "NULL" } {
        lassign [driver_of $net] kind driver
        set tied [expr { $kind eq "pin" && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]] }]
      }
      if { $tied } {
        incr tied_inputs
      } else {
        lappend untied "[pin_name $iterm] on [expr { $net eq "NULL" ? "no net" : [$net getName] }]"
      }
    }
  }
  if { $ties == 0 || $unused == 0 } {
    error "$ties tie cells and $unused unused spares found"
  }
  result ties [expr { [llength $floating] + [llength $untied] + [llength $idle_ties] }] \
    "$inputs cell and $macro_inputs macro inputs, [llength $floating] floating; $ties tie cells with $tie_loads loads (at most $most_loads); spares $unused unused, $used in use; $tied_inputs unused spare inputs tied, [llength $untied] not"
  listing "floating inputs" $floating
  listing "unused spare inputs off a tie net" $untied
  listing "tie cells without a load" $idle_ties
} message] } {
  result ties 1 "could not run: $message"
}

# ===========================================================================
# L-08 untested endpoints
# ===========================================================================

# Each chain is followed back from its scan_out port, through buffers and
# inverters, from register output to scan input, to its scan_in port. In
# the top a chain may pass through a partition, from its scan_out pin to
# its scan_in pin of the same index. Every register must lie on exactly
# one chain, with its scan enable driven from the scan_en port, and each
# chain's length must be the one that the scan flush simulation takes
# (SCAN_LENGTHS, +lengthN=FLOPS). SCAN_CHAINS maps each chain of this
# level to the flush's (chain=flush) and SCAN_PASSES names the partition
# pin each passing chain goes through (chain=instance:index).
if { [catch {
  set flush_lengths [dict create]
  foreach word $::env(SCAN_LENGTHS) {
    if { ![regexp {^\+length(\d+)=(\d+)$} $word -> chain length] } {
      error "unreadable chain length $word"
    }
    dict set flush_lengths $chain $length
  }
  set own_chains [dict create]
  foreach pair $::env(SCAN_CHAINS) {
    lassign [split $pair =] chain flush
    if { ![dict exists $flush_lengths $flush] } {
      error "the flush has no length for chain $flush"
    }
    dict set own_chains $chain [dict get $flush_lengths $flush]
  }
  set passes [dict create]
  if { [info exists ::env(SCAN_PASSES)] } {
    foreach pair $::env(SCAN_PASSES) {
      lassign [split $pair =] chain target
      dict set passes $chain [split $target :]
    }
  }

  set registers [dict create]
  set enable_faults {}
  foreach inst [$block getInsts] {
    if { [is_register [$inst getMaster]] } {
      dict set registers [$inst getName] 0
      set enable [$inst findITerm SE]
      if { $enable eq "NULL" || [$inst findITerm SI] eq "NULL" } {
        lappend enable_faults "[$inst getName] ([[$inst getMaster] getName]) has no scan pins"
        continue
      }
    } elseif { [[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL" } {
      set enable [$inst findITerm scan_en]
    } else {
      continue
    }
    lassign [source_of [$enable getNet]] kind source
    if { $kind ne "port" || [$source getName] ne "scan_en" } {
      lappend enable_faults "[pin_name $enable] is not driven from scan_en"
    }
  }

  set chain_faults {}
  set chain_notes {}
  set chain_counts {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && \
         ![dict exists $own_chains $index] && ![dict exists $passes $index] } {
      lappend chain_faults "scan_out\[$index\] belongs to no chain of the flush"
    }
  }
  foreach index [lsort -integer -unique [concat [dict keys $own_chains] [dict keys $passes]]] {
    set port [$block findBTerm "scan_out\[$index\]"]
    if { $port eq "NULL" } {
      lappend chain_faults "chain $index has no scan_out port"
      continue
    }
    set net [$port getNet]
    set count 0
    set through {}
    set end ""
    while { 1 } {
      lassign [source_of $net] kind object
      if { $kind eq "port" } {
        set end [$object getName]
        break
      }
      if { $kind eq "none" } {
        set end "no driver"
        break
      }
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if { [dict exists $registers [$inst getName]] } {
        if { [dict get $registers [$inst getName]] } {
          set end "a loop at [$inst getName]"
          break
        }
        dict set registers [$inst getName] [expr { $index + 1 }]
        incr count
        set net [[$inst findITerm SI] getNet]
      } elseif { [[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner] } {
        lappend through "[$inst getName]:$inner"
        set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      } else {
        set end "[pin_name $object]"
        break
      }
    }
    if { [dict exists $own_chains $index] } {
      set expected [dict get $own_chains $index]
      set pass ""
      set note "chain $index: $count flops, flush $expected, from $end"
    } else {
      set expected 0
      set pass [join [dict get $passes $index] :]
      set note "chain $index: $count flops, flush [dict get $flush_lengths $index] in [lindex [dict get $passes $index] 0], from $end through [join $through]"
    }
    lappend chain_notes $note
    lappend chain_counts $count
    if { $end ne "scan_in\[$index\]" || $count != $expected || [join $through] ne $pass } {
      lappend chain_faults $note
    }
  }
  set off_chain [dict keys [dict filter $registers value 0]]
  if { [dict size $registers] == 0 } {
    error "no register found"
  }
  set spare_flops [llength [lsearch -all -regexp [dict keys $registers] {^spare_\d+_}]]
  result scan [expr { [llength $chain_faults] + [llength $off_chain] + [llength $enable_faults] }] \
    "[dict size $registers] registers ($spare_flops spare), [llength $off_chain] off the chains, [llength $chain_notes] chains of [join $chain_counts /] flops, [llength $enable_faults] scan enable faults"
  listing "chains" $chain_notes
  listing "chain faults" $chain_faults
  listing "registers on no chain" $off_chain
  listing "scan enable faults" $enable_faults
} message] } {
  result scan 1 "could not run: $message"
}

close $report
exit $failed
