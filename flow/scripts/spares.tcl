# ---------------------------------------------------------------------------
# spares.tcl : spare clusters after global placement
# ---------------------------------------------------------------------------

# Each cluster holds small gates with their inputs tied low. In a partition
# every cluster adds two scan flops on the core clock. In the top, whose
# cells lie in thin strips, only the cluster next to each group of status
# registers does, on that group's clock. The flops join the chains at the
# stitch. Clusters are FIRM from here on; don't-touch comes after the tree.

# Hooks run inside a procedure; these are shared with the procedures below.
global units macros closed taken rows_at row_height top_level core_bottom
global spare_rows spare_gates spare_fill spare_tie spare_flop

set block [ord::get_db_block]
set db    [ord::get_db]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set core  [$block getCoreArea]

switch $::env(LEVEL_KIND) {
  partition { set top_level 0 }
  top       { set top_level 1 }
  default   { error "spares: LEVEL_KIND is $::env(LEVEL_KIND)" }
}

# The share is of the final cell area, which the tree, repair and hold
# buffers make SPARE_GROWTH times the other cells' area here. Sites are
# planned 1 um inside the 25 um reach, which legalization may use up. A
# cluster takes two rows, so that it fits the pin channels between the
# SRAM columns.
set spare_share  0.02
set spare_growth $::env(SPARE_GROWTH)
set spare_reach  24.0
set spare_rows   2
set spare_flop   SDFHx1_ASAP7_75t_R
set spare_tie    TIELOx1_ASAP7_75t_R
set spare_clock  clk

# The list starts with the gates of the two planned metal changes: the top's
# sticky status bit and its read (the first eleven) and the lanes' mask
# select gated with the aliased flag (NOR2, or INV and AND2, and a BUF for
# the mask's fan-out). The top's clusters hold six or seven gates each, and
# the status registers' flop cluster and the next in rank share the status
# bit's set between them; the top also gets a neighbour cluster holding the
# whole set after the tree (spare_neighbour.tcl). The fill gates then repeat
# until the budget is spent.
set spare_gates {NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 NAND3x1 NOR3x1 AO21x1
                 INVx1 NAND2x1 NOR2x1 BUFx2 AND2x2 OR2x2 XOR2x1 BUFx4}
set spare_fill  {NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 BUFx2}

# status register groups of the top: pattern of their flops and clock port
set flop_groups {}
if { [info exists ::env(SPARE_FLOP_GROUPS)] } {
  foreach entry $::env(SPARE_FLOP_GROUPS) {
    lappend flop_groups [split $entry :]
  }
}
if { $top_level && [llength $flop_groups] == 0 } {
  error "spares: the top needs SPARE_FLOP_GROUPS"
}

proc master_area { name } {
  set master [[ord::get_db] findMaster $name]
  return [expr { [$master getWidth] * [$master getHeight] / $::units / $::units }]
}

proc master_width { name } {
  return [[[ord::get_db] findMaster $name] getWidth]
}

# ===========================================================================
# Cells, macros and closed areas
# ===========================================================================

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / $units } }]
  }
}

# Soft blockages (the top's channels) keep only global placement out, and
# repair puts its repeaters there, so clusters may stand in them.
set closed {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Global placement leaves a few cells over the macros, and legalization
# moves them out: sideways off a partition's SRAM columns, and to the
# nearest edge of a partition in the top.
proc legal_centre { x y } {
  foreach macro $::macros {
    lassign $macro left bottom right top
    if { $x > $left - 1.0 && $x < $right + 1.0 && $y > $bottom - 1.0 && $y < $top + 1.0 } {
      set distances [list [expr { $x - $left }] [expr { $right - $x }] [expr { $y - $bottom }] [expr { $top - $y }]]
      if { !$::top_level } {
        set distances [lrange $distances 0 1]
      }
      switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr { $left - 1.0 }] }
        1 { set x [expr { $right + 1.0 }] }
        2 { set y [expr { $bottom - 1.0 }] }
        3 { set y [expr { $top + 1.0 }] }
      }
    }
  }
  return [list $x $y]
}

proc over_macro { x y } {
  foreach macro $::macros {
    lassign $macro left bottom right top
    if { $x > $left - 1.0 && $x < $right + 1.0 && $y > $bottom - 1.0 && $y < $top + 1.0 } {
      return 1
    }
  }
  return 0
}

set cell_area 0.0
set centres {}
set over 0
set tap_spans [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / $units / $units }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
  if { [over_macro $x $y] } {
    incr over
  }
  set centre [legal_centre $x $y]
  lappend centres $centre
}

set rows_at [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [$row getSite]]
}

# Whether a cluster's rows are free between x0 and x1: inside a row, away
# from taps, closed areas and clusters already placed.
proc span_free { bottom x0 x1 } {
  for {set line 0} {$line < $::spare_rows} {incr line} {
    set y0 [expr { $bottom + $line * $::row_height }]
    set y1 [expr { $y0 + $::row_height }]
    if { ![dict exists $::rows_at $y0] } {
      return 0
    }
    set inside 0
    foreach row [dict get $::rows_at $y0] {
      if { [lindex $row 0] <= $x0 && [lindex $row 2] >= $x1 } {
        set inside 1
      }
    }
    if { !$inside } {
      return 0
    }
    if { [dict exists $::taken $y0] } {
      foreach span [dict get $::taken $y0] {
        lassign $span t0 t1
        if { $t0 < $x1 && $t1 > $x0 } {
          return 0
        }
      }
    }
    foreach box $::closed {
      lassign $box b0 c0 b1 c1
      if { $b0 < $x1 && $b1 > $x0 && $c0 < $y1 && $c1 > $y0 } {
        return 0
      }
    }
  }
  return 1
}

# Free place nearest to x for a cluster of the given width whose lowest row
# is the given one, within the given number of sites.
proc free_place { row x width limit } {
  lassign $row left bottom right orientation site
  set step [$site getWidth]
  set start [expr { $left + round(($x - $width / 2.0 - $left) / double($step)) * $step }]
  set best {}
  foreach direction {1 -1} {
    for {set shift 0} {$shift < $limit} {incr shift} {
      set x0 [expr { $start + $direction * $shift * $step }]
      set x1 [expr { $x0 + $width }]
      if { $x0 < $left || $x1 > $right } {
        break
      }
      if { [span_free $bottom $x0 $x1] } {
        if { $best eq "" || abs($x0 - $start) < abs([lindex $best 0] - $start) } {
          set best [list $x0 $bottom]
        }
        break
      }
    }
  }
  return $best
}

# ===========================================================================
# Gates per cluster
# ===========================================================================

# The listed gates come first, then the fill gates over and over.
proc gate_at { index } {
  set count [llength $::spare_gates]
  if { $index < $count } {
    return [lindex $::spare_gates $index]_ASAP7_75t_R
  }
  return [lindex $::spare_fill [expr { ($index - $count) % [llength $::spare_fill] }]]_ASAP7_75t_R
}

# Gates of the cluster of a given rank. In the top each cluster takes the
# next stretch of the sequence, one gate longer than its count so that it
# can take one more; a partition's clusters all take its head.
proc window { rank count { extra 0 } } {
  set start [expr { $::top_level ? $rank * ($count + 1) : 0 }]
  set gates {}
  for {set index $start} {$index < $start + $count + $extra} {incr index} {
    lappend gates [gate_at $index]
  }
  return $gates
}

proc windows_area { clusters count } {
  set area 0.0
  for {set rank 0} {$rank < $clusters} {incr rank} {
    foreach gate [window $rank $count] {
      set area [expr { $area + [master_area $gate] }]
    }
  }
  return $area
}

# Each cell goes to the row of the cluster that ends first. Returns the
# cluster's width and the row and offset of each cell.
proc cluster_layout { masters } {
  set ends [lrepeat $::spare_rows 0]
  set layout {}
  foreach name $masters {
    set line [lsearch $ends [tcl::mathfunc::min {*}$ends]]
    lappend layout [list $line [lindex $ends $line]]
    lset ends $line [expr { [lindex $ends $line] + [master_width $name] }]
  }
  return [list [tcl::mathfunc::max {*}$ends] $layout]
}

# Every site has room for the two flops, so that any cluster could take
# them; the top's other clusters leave that room empty.
proc cluster_span { gates } {
  return [lindex [cluster_layout [concat [list $::spare_tie $::spare_flop $::spare_flop] $gates]] 0]
}

set flop_area [expr { 2 * [master_area $spare_flop] }]
set target_area [expr { $spare_share / (1.0 - $spare_share) * $spare_growth * $cell_area }]

# ===========================================================================
# Cluster sites
# ===========================================================================

# Cells are counted in bins of a 5.4 um grid. Candidate sites lie on the
# same grid, each at the free row place nearest its grid point, and are
# taken one by one where they reach the most cells still out of reach. A
# bin counts as reached when the far corner of its cells' extent is.
set grid [expr { 5.4 * $units }]
set columns [expr { int(ceil([$core dx] / $grid)) }]
set lines   [expr { int(ceil([$core dy] / $grid)) }]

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

# Repair and the tree put cells wherever a row is free: in the top's
# channels and next to the pins, where global placement left none. So every
# free row place counts as a cell to reach, sampled every 1.8 um, at a
# weight of one against the bins' cell counts.
proc open_point { x y } {
  set y_units [expr { $y * $::units }]
  set bottom [expr { $::core_bottom + int(($y_units - $::core_bottom) / $::row_height) * $::row_height }]
  if { ![dict exists $::rows_at $bottom] || [over_macro $x $y] } {
    return 0
  }
  set x_units [expr { $x * $::units }]
  set inside 0
  foreach row [dict get $::rows_at $bottom] {
    if { [lindex $row 0] <= $x_units && [lindex $row 2] >= $x_units } {
      set inside 1
    }
  }
  foreach box $::closed {
    lassign $box b0 c0 b1 c1
    if { $x_units > $b0 && $x_units < $b1 && $y_units > $c0 && $y_units < $c1 } {
      set inside 0
    }
  }
  return $inside
}

set core_bottom [$core yMin]
set open_points {}
set step [expr { $grid / 3.0 / $units }]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    foreach u {0.5 1.5 2.5} {
      foreach v {0.5 1.5 2.5} {
        set px [expr { [$core xMin] / $units + $i * $grid / $units + $u * $step }]
        set py [expr { [$core yMin] / $units + $j * $grid / $units + $v * $step }]
        if { ![open_point $px $py] } {
          continue
        }
        lappend open_points [list $px $py]
        if { ![dict exists $bins "$i $j"] } {
          dict set bins "$i $j" 1
          dict set bounds "$i $j" [list $px $py $px $py]
          continue
        }
        lassign [dict get $bounds "$i $j"] x0 y0 x1 y1
        dict set bounds "$i $j" [list [expr { min($x0, $px) }] [expr { min($y0, $py) }] [expr { max($x1, $px) }] [expr { max($y1, $py) }]]
      }
    }
  }
}
puts "spares: [llength $open_points] free row places sampled"
set reach_bins [expr { int(ceil($spare_reach * $units / $grid)) + 1 }]

# The gates per cluster follow from the number of sites, and the sites
# from the cluster's width, so the sites are planned again until the
# gates fit the width planned for them.
set cluster_width [cluster_span [lmap gate $spare_gates { string cat $gate _ASAP7_75t_R }]]
for {set pass 0} {$pass < 4} {incr pass} {
  set taken $tap_spans
  set candidates {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set near 0
      for {set di -$reach_bins} {$di <= $reach_bins && !$near} {incr di} {
        for {set dj -$reach_bins} {$dj <= $reach_bins} {incr dj} {
          if { [dict exists $bins "[expr { $i + $di }] [expr { $j + $dj }]"] } {
            set near 1
            break
          }
        }
      }
      if { !$near } {
        continue
      }
      set x [expr { [$core xMin] + ($i + 0.5) * $grid }]
      set y [expr { [$core yMin] + ($j + 0.5) * $grid }]
      set best {}
      set best_distance [expr { $grid / 2.0 }]
      dict for {row_y row_list} $rows_at {
        if { abs($row_y - $y) > $grid / 2.0 } {
          continue
        }
        foreach row $row_list {
          set place [free_place $row $x $cluster_width 100]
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
      set sy [expr { ([lindex $best 1] + $spare_rows * $row_height / 2.0) / $units }]
      set reached {}
      dict for {bin box} $bounds {
        lassign $box x0 y0 x1 y1
        set dx [expr { max(abs($x0 - $sx), abs($x1 - $sx)) }]
        set dy [expr { max(abs($y0 - $sy), abs($y1 - $sy)) }]
        if { hypot($dx, $dy) <= $spare_reach } {
          lappend reached $bin
        }
      }
      if { $reached ne "" } {
        lappend candidates [list $best $reached]
      }
    }
  }

  set sites {}
  set site_bins {}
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
    set candidates [lreplace $candidates $best_index $best_index]
    # Neighbouring candidates may share a place, so it is looked up again.
    lassign [lindex $chosen 0] x0 y0
    set place {}
    foreach row [dict get $rows_at $y0] {
      if { [lindex $row 0] <= $x0 && [lindex $row 2] >= $x0 + $cluster_width } {
        set place [free_place $row [expr { $x0 + $cluster_width / 2.0 }] $cluster_width 2000]
      }
    }
    if { $place eq "" } {
      continue
    }
    lassign $place x0 y0
    lappend sites [list $x0 $y0]
    lappend site_bins [lindex $chosen 1]
    for {set line 0} {$line < $spare_rows} {incr line} {
      dict lappend taken [expr { $y0 + $line * $row_height }] [list $x0 [expr { $x0 + $cluster_width }]]
    }
    foreach bin [lindex $chosen 1] {
      dict unset open_bins $bin
    }
  }
  if { [llength $sites] == 0 } {
    error "spares: no free row place for a cluster"
  }

  # Sites taken later can leave an earlier one with no bin of its own;
  # such a site is dropped, the latest first, rather than kept thin.
  set cover [dict create]
  foreach reached $site_bins {
    foreach bin $reached {
      dict incr cover $bin
    }
  }
  for {set index [expr { [llength $sites] - 1 }]} {$index >= 0} {incr index -1} {
    set needed 0
    foreach bin [lindex $site_bins $index] {
      if { [dict get $cover $bin] == 1 } {
        set needed 1
        break
      }
    }
    if { !$needed } {
      foreach bin [lindex $site_bins $index] {
        dict incr cover $bin -1
      }
      set sites [lreplace $sites $index $index]
      set site_bins [lreplace $site_bins $index $index]
    }
  }

  set flop_clusters [expr { $top_level ? [llength $flop_groups] : [llength $sites] }]
  set budget [expr { $target_area - $flop_clusters * $flop_area - [llength $sites] * [master_area $spare_tie] }]
  set count 0
  while { [windows_area [llength $sites] [expr { $count + 1 }]] <= $budget } {
    incr count
  }
  set gates [window 0 $count]
  set width 0
  for {set rank 0} {$rank < ($top_level ? [llength $sites] : 1)} {incr rank} {
    set width [expr { max($width, [cluster_span [window $rank $count 1]]) }]
  }
  puts [format "spares: pass %d, %d sites of %.2f um, %d gates a cluster" $pass [llength $sites] \
    [expr { $cluster_width / $units }] [llength $gates]]
  if { $width == $cluster_width || ($pass > 0 && $width < $cluster_width) } {
    break
  }
  set cluster_width $width
}
if { $width > $cluster_width } {
  error "spares: the clusters outgrow their sites"
}

# Clusters start at the west end of their sites.
proc site_centre { site width } {
  lassign $site x y
  return [list [expr { ($x + $width / 2.0) / $::units }] [expr { ($y + $::spare_rows * $::row_height / 2.0) / $::units }]]
}

# The reach is judged on the cells and the free row places alike.
set judged [concat $centres $open_points]
set farthest 0.0
foreach centre $judged {
  lassign $centre cx cy
  set nearest 1e18
  foreach site $sites {
    lassign [site_centre $site $width] sx sy
    set nearest [expr { min($nearest, hypot($cx - $sx, $cy - $sy)) }]
  }
  set farthest [expr { max($farthest, $nearest) }]
}

# ===========================================================================
# Flop clusters
# ===========================================================================

# In the top, the cluster nearest the centre of each status register group
# takes the flops, clocked like that group.
set flop_clock [dict create]
set flop_sites {}
if { !$top_level } {
  for {set index 0} {$index < [llength $sites]} {incr index} {
    dict set flop_clock $index $spare_clock
  }
}
foreach group $flop_groups {
  lassign $group pattern clock_port
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend xs [expr { [$box xMin] / $units }]
      lappend ys [expr { [$box yMin] / $units }]
    }
  }
  if { $xs eq "" } {
    error "spares: no status register matches $pattern"
  }
  set gx [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set gy [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set nearest -1
  set nearest_distance 1e18
  set index 0
  foreach site $sites {
    lassign [site_centre $site $width] sx sy
    set distance [expr { hypot($sx - $gx, $sy - $gy) }]
    if { $distance < $nearest_distance && ![dict exists $flop_clock $index] } {
      set nearest_distance $distance
      set nearest $index
    }
    incr index
  }
  dict set flop_clock $nearest $clock_port
  lappend flop_sites $nearest
  puts [format "spares: cluster %d holds the %s flops, %.1f um from %s" $nearest $clock_port $nearest_distance $pattern]
}

# ===========================================================================
# Gates of each cluster
# ===========================================================================

# Clusters are ranked by their distance from the first status register
# group's flop cluster in the top, and by their order in a partition. In the
# top each cluster takes the next stretch of the gate sequence, so that the
# few clusters next to the status registers hold the status bit's gates
# between them; a partition's clusters all start at the head of the list.
# The area that is left over then goes to clusters in rank order as one
# more gate each, so that the share lands on its target.
set order {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  set distance 0.0
  if { $top_level } {
    lassign [site_centre [lindex $sites $index] $width] sx sy
    lassign [site_centre [lindex $sites [lindex $flop_sites 0]] $width] fx fy
    set distance [expr { hypot($sx - $fx, $sy - $fy) }]
  }
  lappend order [list $index $distance]
}
set count [llength $gates]
set cluster_gates [dict create]
set left_over [expr { $target_area - [dict size $flop_clock] * $flop_area - [llength $sites] * [master_area $spare_tie] }]
set rank 0
foreach entry [lsort -real -index 1 $order] {
  set list [window $rank $count]
  foreach gate $list {
    set left_over [expr { $left_over - [master_area $gate] }]
  }
  dict set cluster_gates [lindex $entry 0] [list $list [lindex [window $rank $count 1] end]]
  incr rank
}
set extra_count 0
foreach entry [lsort -real -index 1 $order] {
  lassign [dict get $cluster_gates [lindex $entry 0]] list extra
  if { $left_over < [master_area $extra] / 2.0 } {
    break
  }
  dict set cluster_gates [lindex $entry 0] [list [concat $list [list $extra]] {}]
  set left_over [expr { $left_over - [master_area $extra] }]
  incr extra_count
}
dict for {index entry} $cluster_gates {
  if { [cluster_span [lindex $entry 0]] > $width } {
    error "spares: cluster $index outgrows its site"
  }
}

# ===========================================================================
# Cells
# ===========================================================================

set enable_net [[$block findBTerm scan_en] getNet]
set spare_area 0.0
set cluster 0
foreach site $sites {
  lassign $site x0 y0
  set orientations {}
  for {set line 0} {$line < $spare_rows} {incr line} {
    foreach row [dict get $rows_at [expr { $y0 + $line * $row_height }]] {
      if { [lindex $row 0] <= $x0 && [lindex $row 2] > $x0 } {
        lappend orientations [lindex $row 3]
      }
    }
  }
  set prefix [format "spare_%02d" $cluster]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]

  set members [list tielo $spare_tie]
  set clock_net NULL
  if { [dict exists $flop_clock $cluster] } {
    lappend members flop0 $spare_flop flop1 $spare_flop
    set clock_net [[$block findBTerm [dict get $flop_clock $cluster]] getNet]
  }
  set index 0
  foreach gate [lindex [dict get $cluster_gates $cluster] 0] {
    lappend members [string tolower [regsub {_ASAP7.*} $gate {}]]_$index $gate
    incr index
  }
  set layout [lindex [cluster_layout [dict values $members]] 1]
  foreach {role master_name} $members place $layout {
    lassign $place line offset
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
    $inst setOrient [lindex $orientations $line]
    $inst setLocation [expr { $x0 + $offset }] [expr { $y0 + $line * $row_height }]
    $inst setPlacementStatus FIRM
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

set final_area [expr { $spare_growth * $cell_area + $spare_area }]
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%-28s %10s"   "clusters"                  $cluster]
puts $report [format "%-28s %10s"   "clusters with flops"       [dict size $flop_clock]]
puts $report [format "%-28s %10.1f" "site grid (um)"            [expr { $grid / $units }]]
puts $report [format "%-28s %10s"   "gates per cluster"         [llength $gates]]
puts $report [format "%-28s %10s"   "clusters with one more"    $extra_count]
puts $report [format "%-28s %10.2f" "cell area (um2)"           $cell_area]
puts $report [format "%-28s %10.2f" "spare area (um2)"          $spare_area]
puts $report [format "%-28s %10.2f" "spare share (%)"           [expr { 100.0 * $spare_area / $cell_area }]]
puts $report [format "%-28s %10.3f" "growth to final"           $spare_growth]
puts $report [format "%-28s %10.2f" "final cell area (um2)"     $final_area]
puts $report [format "%-28s %10.2f" "final spare share (%)"     [expr { 100.0 * $spare_area / $final_area }]]
puts $report [format "%-28s %10.2f" "farthest cell or place (um)" $farthest]
if { $top_level } {
  puts $report [format "%-28s %10s" "cells over partitions"     $over]
}
close $report
puts [format "spares: %d clusters of %d gates, %.2f%% of cell area, %.2f%% of the projected final area, farthest cell %.1f um" \
  $cluster [llength $gates] [expr { 100.0 * $spare_area / $cell_area }] [expr { 100.0 * $spare_area / $final_area }] $farthest]
