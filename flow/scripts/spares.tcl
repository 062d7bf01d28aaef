# ---------------------------------------------------------------------------
# spares.tcl : spare clusters on a grid after global placement
# ---------------------------------------------------------------------------

# Each cluster holds small gates with their inputs tied low and two scan
# flops on the core clock; the flops join the chains at the stitch. Clusters
# are FIRM from here on; don't-touch comes after the clock tree.

set block [ord::get_db_block]
set db    [ord::get_db]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set core  [$block getCoreArea]

# Sites are planned 1 um inside the 25 um reach, which legalization may
# use up when it moves the cells.
set spare_share      0.02
set spare_reach      24.0
set spare_flop       SDFHx1_ASAP7_75t_R
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_gates      {NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 XOR2x1 BUFx2 NAND2x1 NOR2x1 INVx1}
set spare_clock_port clk

# ===========================================================================
# Cells and free places
# ===========================================================================

proc master_area { name } {
  set master [[ord::get_db] findMaster $name]
  set units [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  return [expr { [$master getWidth] * [$master getHeight] / $units / $units }]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / $units } }]
  }
}

# Global placement leaves a few cells over the macros; legalization moves them
# sideways, so they count at the nearer macro edge.
proc legal_centre { x y macros } {
  foreach macro $macros {
    lassign $macro left bottom right top
    if { $x > $left - 1.0 && $x < $right + 1.0 && $y > $bottom - 1.0 && $y < $top + 1.0 } {
      set x [expr { $x - $left < $right - $x ? $left - 1.0 : $right + 1.0 }]
    }
  }
  return [list $x $y]
}

set cell_area 0.0
set centres {}
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / $units / $units }]
  lappend centres [legal_centre [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }] \
                                [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }] $macros]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [$row getSite]]
}

# Finds the free span of a row nearest to x for a cluster of the given width,
# away from taps and the clusters already placed.
proc free_place { row x width taken } {
  lassign $row left bottom right orientation site
  set step [$site getWidth]
  set start [expr { $left + round(($x - $width / 2.0 - $left) / double($step)) * $step }]
  set best {}
  foreach direction {0 1 -1} {
    for {set shift 0} {$shift < 2000} {incr shift} {
      set x0 [expr { $start + $direction * $shift * $step }]
      set x1 [expr { $x0 + $width }]
      if { $x0 < $left || $x1 > $right } {
        break
      }
      set clear 1
      set spans [expr { [dict exists $taken $bottom] ? [dict get $taken $bottom] : {} }]
      foreach span $spans {
        lassign $span t0 t1
        if { $t0 < $x1 && $t1 > $x0 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        if { $best eq "" || abs($x0 - $start) < abs([lindex $best 0] - $start) } {
          set best [list $x0 $bottom]
        }
        break
      }
      if { $direction == 0 } {
        break
      }
    }
  }
  return $best
}

# ===========================================================================
# Cluster sites
# ===========================================================================

set cluster_masters [list $spare_tie $spare_flop $spare_flop]
foreach gate $spare_gates {
  lappend cluster_masters ${gate}_ASAP7_75t_R
}
set cluster_width 0
foreach name $cluster_masters {
  incr cluster_width [[$db findMaster $name] getWidth]
}

# Candidate sites lie on a grid of 5.4 um, each at the free row place
# nearest its grid point. Cells are counted in bins of the grid, and sites
# are taken one by one where they reach the most cells still out of reach.
# A bin counts as reached when the far corner of its cells' extent is.
set grid [expr { 5.4 * $units }]
set columns [expr { int(ceil([$core dx] / $grid)) }]
set lines   [expr { int(ceil([$core dy] / $grid)) }]

set rows_at [dict create]
foreach row $rows {
  dict lappend rows_at [lindex $row 1] $row
}

set bins [dict create]
set bounds [dict create]
foreach centre $centres {
  lassign $centre cx cy
  set i [expr { min($columns - 1, max(0, int(($cx * $units - [$core xMin]) / $grid))) }]
  set j [expr { min($lines - 1, max(0, int(($cy * $units - [$core yMin]) / $grid))) }]
  dict incr bins "$i $j"
  if { [dict exists $bounds "$i $j"] } {
    lassign [dict get $bounds "$i $j"] x0 y0 x1 y1
    dict set bounds "$i $j" [list [expr { min($x0, $cx) }] [expr { min($y0, $cy) }] [expr { max($x1, $cx) }] [expr { max($y1, $cy) }]]
  } else {
    dict set bounds "$i $j" [list $cx $cy $cx $cy]
  }
}

set candidates {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    set x [expr { [$core xMin] + ($i + 0.5) * $grid }]
    set y [expr { [$core yMin] + ($j + 0.5) * $grid }]
    set best {}
    set best_distance [expr { $grid / 2.0 }]
    dict for {row_y row_list} $rows_at {
      if { abs($row_y - $y) > $grid / 2.0 } {
        continue
      }
      foreach row $row_list {
        set place [free_place $row $x $cluster_width $taken]
        if { $place eq "" } {
          continue
        }
        set distance [expr { hypot([lindex $place 0] + $cluster_width / 2.0 - $x, $row_y - $y) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best $place
        }
      }
    }
    if { $best eq "" } {
      continue
    }
    set sx [expr { ([lindex $best 0] + $cluster_width / 2.0) / $units }]
    set sy [expr { [lindex $best 1] / $units }]
    set reached {}
    dict for {bin box} $bounds {
      lassign $box x0 y0 x1 y1
      set dx [expr { max(abs($x0 - $sx), abs($x1 - $sx)) }]
      set dy [expr { max(abs($y0 - $sy), abs($y1 - $sy)) }]
      if { hypot($dx, $dy) <= $spare_reach } {
        lappend reached $bin
      }
    }
    lappend candidates [list $best $reached]
  }
}

set sites {}
set open_bins $bins
while { [dict size $open_bins] > 0 } {
  set best_gain 0
  set best_index -1
  set index 0
  foreach candidate $candidates {
    set gain 0
    foreach bin [lindex $candidate 1] {
      if { [dict exists $open_bins $bin] } {
        incr gain [dict get $open_bins $bin]
      }
    }
    if { $gain > $best_gain } {
      set best_gain $gain
      set best_index $index
    }
    incr index
  }
  if { $best_index < 0 } {
    puts "spares: [dict size $open_bins] bins of cells are out of reach of every free row place"
    break
  }
  set chosen [lindex $candidates $best_index]
  # Neighbouring candidates may share a place, so it is taken again.
  lassign [lindex $chosen 0] x0 y0
  foreach row [dict get $rows_at $y0] {
    if { [lindex $row 0] <= $x0 && [lindex $row 2] >= $x0 + $cluster_width } {
      lassign [free_place $row [expr { $x0 + $cluster_width / 2.0 }] $cluster_width $taken] x0 y0
    }
  }
  lappend sites [list $x0 $y0 [expr { $x0 + $cluster_width }]]
  dict lappend taken $y0 [list $x0 [expr { $x0 + $cluster_width }]]
  foreach bin [lindex $chosen 1] {
    dict unset open_bins $bin
  }
  set candidates [lreplace $candidates $best_index $best_index]
}

set farthest 0.0
foreach centre $centres {
  lassign $centre cx cy
  set nearest 1e18
  foreach site $sites {
    set distance [expr { hypot($cx - ([lindex $site 0] + $cluster_width / 2.0) / $units, $cy - [lindex $site 1] / $units - 0.135) }]
    set nearest [expr { min($nearest, $distance) }]
  }
  set farthest [expr { max($farthest, $nearest) }]
}

# Gates per cluster are trimmed to the area share; the two flops and the tie
# cell stay in every cluster.
set fixed_area [expr { [master_area $spare_tie] + 2 * [master_area $spare_flop] }]
set budget [expr { $spare_share * $cell_area / [llength $sites] - $fixed_area }]
set gates {}
foreach gate $spare_gates {
  set area [master_area ${gate}_ASAP7_75t_R]
  if { $budget >= $area || [llength $gates] < 3 } {
    lappend gates ${gate}_ASAP7_75t_R
    set budget [expr { $budget - $area }]
  }
}

# ===========================================================================
# Cells
# ===========================================================================

set enable_net [[$block findBTerm scan_en] getNet]
set clock_net  [[$block findBTerm $spare_clock_port] getNet]
set spare_area 0.0
set cluster 0
foreach site $sites {
  lassign $site x y
  set orientation R0
  foreach row $rows {
    if { [lindex $row 1] == $y && [lindex $row 0] <= $x && [lindex $row 2] > $x } {
      set orientation [lindex $row 3]
    }
  }
  set prefix [format "spare_%02d" $cluster]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]

  set members [list tielo $spare_tie flop0 $spare_flop flop1 $spare_flop]
  set index 0
  foreach gate $gates {
    lappend members [string tolower [regsub {_ASAP7.*} $gate {}]]_$index $gate
    incr index
  }
  foreach {role master_name} $members {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr { $x + [[$inst getMaster] getWidth] }]
    set spare_area [expr { $spare_area + [master_area $master_name] }]
    if { $role eq "tielo" } {
      [$inst findITerm L] connect $tie_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock_net }
        SE      { $iterm connect $enable_net }
        SI      { }
        default { $iterm connect $tie_net }
      }
    }
  }

  # Repair would give every tied pin a tie cell of its own, so the shared
  # tie net is held from here; the cells are held only after the tree.
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect

# ===========================================================================
# Report
# ===========================================================================

set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%-28s %10s" "clusters"               $cluster]
puts $report [format "%-28s %10.1f" "site grid (um)"        [expr { $grid / $units }]]
puts $report [format "%-28s %10s" "gates per cluster"      [llength $gates]]
puts $report [format "%-28s %10.2f" "cell area (um2)"       $cell_area]
puts $report [format "%-28s %10.2f" "spare area (um2)"      $spare_area]
puts $report [format "%-28s %10.2f" "spare share (%)"       [expr { 100.0 * $spare_area / $cell_area }]]
puts $report [format "%-28s %10.2f" "farthest cell (um)"    $farthest]
close $report
puts "spares: $cluster clusters, [format %.2f [expr { 100.0 * $spare_area / $cell_area }]]% of cell area, farthest cell [format %.1f $farthest] um"
