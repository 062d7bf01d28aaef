# ---------------------------------------------------------------------------
# spare_neighbour.tcl : one more spare cluster beside the status registers,
#                       put into the routed top
# ---------------------------------------------------------------------------

# B0 change 2 (the sticky insert failure flag) takes ten gates next to the
# status registers: two NAND2, two NOR2, a NAND3, a NOR3, an AOI21, an
# OAI21 and two INV, besides the spare flop of the registers' own cluster.
# The top's clusters stand some 40 um apart in its thin strips, and on the
# release 1.2 top the second cluster that the gates took stood 33.5 um from
# the registers, beyond the 25 um reach. A neighbour cluster put in at
# global placement (run 020) moved the placement that the tree starts from,
# and the top missed 1.3 GHz. This cluster goes in after the routed repair
# and its ECO, into free row space only, before the fill: no cell moves, no
# wire of the design is changed on purpose, and only the cluster's tie net
# is routed, incrementally. It holds the status bit's ten gates and a tie
# cell, no flop, so no clock or chain changes.
#
# SPARE_NEIGHBOUR: 1 puts the cluster in, 0 leaves it out.

set spare_neighbour [expr { [info exists ::env(SPARE_NEIGHBOUR)] ? $::env(SPARE_NEIGHBOUR) : 0 }]
if { $spare_neighbour ni {0 1} } {
  error "spare_neighbour: SPARE_NEIGHBOUR is $spare_neighbour, not 0 or 1"
}

if { $spare_neighbour } {
  # Hooks run inside a procedure; these are shared with nb_free below.
  global nb_rows_at nb_taken
  set nb_block [ord::get_db_block]
  set nb_db    [ord::get_db]
  set nb_units [expr { double([$nb_block getDbUnitsPerMicron]) }]

  set nb_gates {NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 NAND3x1 NOR3x1 INVx1 NAND2x1 NOR2x1}
  set nb_tie   TIELOx1_ASAP7_75t_R
  set nb_rows  2
  set nb_reach 25.0
  # free sites kept on each side of the cluster
  set nb_margin 1

  # ---------------------------------------------------------------------
  # Where: the centre of the first status register group's flops
  # ---------------------------------------------------------------------

  if { ![info exists ::env(SPARE_FLOP_GROUPS)] || [llength $::env(SPARE_FLOP_GROUPS)] == 0 } {
    error "spare_neighbour: SPARE_FLOP_GROUPS is not set"
  }
  set nb_pattern [lindex [split [lindex $::env(SPARE_FLOP_GROUPS) 0] :] 0]
  set nb_xs {}
  set nb_ys {}
  foreach inst [$nb_block getInsts] {
    if { [string match $nb_pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend nb_xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      lappend nb_ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    }
  }
  if { [llength $nb_xs] == 0 } {
    error "spare_neighbour: no status register matches $nb_pattern"
  }
  set nb_gx [expr { [tcl::mathop::+ {*}$nb_xs] / [llength $nb_xs] }]
  set nb_gy [expr { [tcl::mathop::+ {*}$nb_ys] / [llength $nb_ys] }]

  # ---------------------------------------------------------------------
  # Cells of the cluster, in rows: each cell to the row that ends first
  # ---------------------------------------------------------------------

  # the next cluster number after those of spares.tcl
  set nb_number -1
  foreach inst [$nb_block getInsts] {
    if { [regexp {^spare_(\d+)_} [$inst getName] -> number] } {
      set nb_number [expr { max($nb_number, [scan $number %d]) }]
    }
  }
  if { $nb_number < 0 } {
    error "spare_neighbour: no spare cluster in the design"
  }
  incr nb_number
  set nb_prefix [format "spare_%02d" $nb_number]

  set nb_members [list tielo $nb_tie]
  set index 0
  foreach gate $nb_gates {
    lappend nb_members [string tolower $gate]_$index ${gate}_ASAP7_75t_R
    incr index
  }
  set nb_ends [lrepeat $nb_rows 0]
  set nb_layout {}
  foreach {role master_name} $nb_members {
    set master [$nb_db findMaster $master_name]
    if { $master eq "NULL" } {
      error "spare_neighbour: no master $master_name"
    }
    set line [lsearch $nb_ends [tcl::mathfunc::min {*}$nb_ends]]
    lappend nb_layout [list $line [lindex $nb_ends $line]]
    lset nb_ends $line [expr { [lindex $nb_ends $line] + [$master getWidth] }]
  }
  set nb_width [tcl::mathfunc::max {*}$nb_ends]

  # ---------------------------------------------------------------------
  # Free row space near the registers
  # ---------------------------------------------------------------------

  # rows by their bottom edge, and what occupies them
  set nb_row_height [[[lindex [$nb_block getRows] 0] getSite] getHeight]
  set nb_site_width [[[lindex [$nb_block getRows] 0] getSite] getWidth]
  set nb_rows_at [dict create]
  foreach row [$nb_block getRows] {
    set box [$row getBBox]
    if { abs([$box yMin] - $nb_gy) > ($nb_reach + 5.0) * $nb_units } {
      continue
    }
    dict lappend nb_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set nb_taken [dict create]
  foreach inst [$nb_block getInsts] {
    set box [$inst getBBox]
    if { [$box yMax] < $nb_gy - ($nb_reach + 10.0) * $nb_units || [$box yMin] > $nb_gy + ($nb_reach + 10.0) * $nb_units } {
      continue
    }
    dict for {row_y rows} $nb_rows_at {
      if { [$box yMin] < $row_y + $nb_row_height && [$box yMax] > $row_y } {
        dict lappend nb_taken $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$nb_block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    dict for {row_y rows} $nb_rows_at {
      if { [$box yMin] < $row_y + $nb_row_height && [$box yMax] > $row_y } {
        dict lappend nb_taken $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # whether [x0, x1) lies in a row at row_y and clear of what occupies it
  proc nb_free { row_y x0 x1 } {
    if { ![dict exists $::nb_rows_at $row_y] } {
      return 0
    }
    set inside 0
    foreach row [dict get $::nb_rows_at $row_y] {
      if { [lindex $row 0] <= $x0 && [lindex $row 1] >= $x1 } {
        set inside 1
      }
    }
    if { !$inside } {
      return 0
    }
    if { [dict exists $::nb_taken $row_y] } {
      foreach span [dict get $::nb_taken $row_y] {
        if { [lindex $span 0] < $x1 && [lindex $span 1] > $x0 } {
          return 0
        }
      }
    }
    return 1
  }

  set nb_best {}
  set nb_best_distance 1e18
  set nb_span [expr { $nb_width + 2 * $nb_margin * $nb_site_width }]
  dict for {row_y rows} $nb_rows_at {
    foreach row $rows {
      lassign $row left right
      # sites on the row's grid, outward from the registers' centre
      set start [expr { $left + round(($nb_gx - $nb_width / 2.0 - $left) / double($nb_site_width)) * $nb_site_width }]
      set limit [expr { int($nb_reach * $nb_units / $nb_site_width) }]
      foreach direction {1 -1} {
        for {set shift 0} {$shift < $limit} {incr shift} {
          set x0 [expr { $start + $direction * $shift * $nb_site_width }]
          set s0 [expr { $x0 - $nb_margin * $nb_site_width }]
          set s1 [expr { $s0 + $nb_span }]
          set free 1
          for {set line 0} {$line < $nb_rows} {incr line} {
            if { ![nb_free [expr { $row_y + $line * $nb_row_height }] $s0 $s1] } {
              set free 0
              break
            }
          }
          if { !$free } {
            continue
          }
          set cx [expr { $x0 + $nb_width / 2.0 }]
          set cy [expr { $row_y + $nb_rows * $nb_row_height / 2.0 }]
          set distance [expr { hypot($cx - $nb_gx, $cy - $nb_gy) / $nb_units }]
          if { $distance < $nb_best_distance } {
            set nb_best_distance $distance
            set nb_best [list $x0 $row_y]
          }
          break
        }
      }
    }
  }
  if { $nb_best eq "" || $nb_best_distance > $nb_reach } {
    error [format "spare_neighbour: no free row place within %.0f um of %s" $nb_reach $nb_pattern]
  }

  # ---------------------------------------------------------------------
  # Cells, tie net and hold
  # ---------------------------------------------------------------------

  lassign $nb_best x0 y0
  global_route -start_incremental
  set nb_orientations {}
  for {set line 0} {$line < $nb_rows} {incr line} {
    set row_y [expr { $y0 + $line * $nb_row_height }]
    foreach row [dict get $nb_rows_at $row_y] {
      if { [lindex $row 0] <= $x0 && [lindex $row 1] > $x0 } {
        lappend nb_orientations [lindex $row 2]
      }
    }
  }
  # The tie net takes the name the held tie nets of spares.tcl end with.
  set nb_tie_net [odb::dbNet_create $nb_block ${nb_prefix}_low]
  set nb_names {}
  foreach {role master_name} $nb_members place $nb_layout {
    lassign $place line offset
    set inst [odb::dbInst_create $nb_block [$nb_db findMaster $master_name] ${nb_prefix}_$role]
    $inst setOrient [lindex $nb_orientations $line]
    $inst setLocation [expr { $x0 + $offset }] [expr { $y0 + $line * $nb_row_height }]
    $inst setPlacementStatus FIRM
    lappend nb_names ${nb_prefix}_$role
    if { $role eq "tielo" } {
      [$inst findITerm L] connect $nb_tie_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $nb_tie_net
      }
    }
  }
  global_connect
  $nb_tie_net setDoNotTouch 1
  set_dont_touch [get_cells ${nb_prefix}_*]
  set_dont_touch [get_nets ${nb_prefix}_low]
  check_placement -verbose
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts [format "spare_neighbour: cluster %s of %d gates at (%.2f, %.2f), %.1f um from %s" $nb_prefix \
    [llength $nb_gates] [expr { $x0 / $nb_units }] [expr { $y0 / $nb_units }] $nb_best_distance $nb_pattern]
}
