# ---------------------------------------------------------------------------
# top_floorplan.tcl : partition stack, channels and strips of the top
# ---------------------------------------------------------------------------

# Hooks may run inside a procedure; these are shared with the procedures below.
global block tech units core_bottom m4_origin m4_step row_pair

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set core  [$block getCoreArea]

set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

proc dbu { microns } {
  return [expr { round($microns * $::units) }]
}

proc um { dbu } {
  return [expr { $dbu / $::units }]
}

lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y
set halo_x [dbu $halo_x]
set halo_y [dbu $halo_y]

# ===========================================================================
# Track grids
# ===========================================================================

# Partition pins lie on M4 (west and east edges) and M5 (north and south
# edges) at the partition's own track offsets. A partition therefore keeps
# its pins on the top's tracks where its x is a multiple of the M5 pitch and
# its y a multiple of the M4 pitch (R0), or y plus height sits twice the M4
# offset above such a multiple (MX). x also follows the site, y the row pair.
proc track_pattern { layer_name axis } {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if { $axis eq "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

lassign [track_pattern M4 y] m4_origin m4_step
lassign [track_pattern M5 x] m5_origin m5_step
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pair   [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc gcd { a b } {
  while { $b } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

set x_grid [expr { $site_width * $m5_step / [gcd $site_width $m5_step] }]

# Lowest y at or above the given one, on the row pair grid, that puts the
# partition's M4 pins on the top's M4 tracks.
proc on_track_y { y height orientation } {
  set y [expr { $::core_bottom + int(ceil(double($y - $::core_bottom) / $::row_pair)) * $::row_pair }]
  for {set step 0} {$step < 64} {incr step} {
    if { $orientation eq "R0" } {
      set pin_offset [expr { $y % $::m4_step }]
    } else {
      set pin_offset [expr { ($y + $height - 2 * $::m4_origin) % $::m4_step }]
    }
    if { $pin_offset == 0 } {
      return $y
    }
    incr y $::row_pair
  }
  error "top_floorplan: no on-track y for a $orientation partition"
}

# ===========================================================================
# Partitions
# ===========================================================================

proc partition { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
    error "top_floorplan: no partition $name"
  }
  return $inst
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

# The stack from south to north, with the channel above each partition.
set stack {
  {u_lane3  MX}
  {u_lane2  MX}
  {u_update R0}
  {u_lane1  R0}
  {u_lane0  R0}
}
set channels [lmap width $::env(TOP_CHANNELS) { dbu $width }]
lappend channels [dbu $::env(TOP_NORTH_MARGIN)]

lassign [master_size [partition u_lane0]] lane_width lane_height
set lane_left  [expr { int(ceil(double($core_left + [dbu $::env(TOP_WEST_STRIP)]) / $x_grid)) * $x_grid }]
set lane_right [expr { $lane_left + $lane_width }]

set y [expr { $core_bottom + [dbu $::env(TOP_SOUTH_STRIP)] }]
set boxes [dict create]
set index 0
foreach entry $stack {
  lassign $entry name orientation
  set inst [partition $name]
  lassign [master_size $inst] width height
  set x [expr { round(($lane_left + $lane_right - $width) / 2.0 / $x_grid) * $x_grid }]
  set y [on_track_y $y $height $orientation]
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation } {
    error "top_floorplan: $name went to [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
  }
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "top_floorplan: %-9s %-2s at %8.3f %8.3f, %7.3f x %7.3f um" \
    $name $orientation [um $x] [um $y] [um $width] [um $height]]
  set y [expr { [$box yMax] + [lindex $channels $index] }]
  incr index
}

if { $y > $core_top } {
  error "top_floorplan: the stack ends at [um $y], above the core ([um $core_top])"
}

# ===========================================================================
# Channels
# ===========================================================================

# Channels between stacked partitions hold only the top's wires and the
# buffers of repair: soft blockages keep global placement out of them, and
# let repair and legalization use them. The margin above lane 0 carries the
# scan wires alike.
set blockages {}
set names [lmap entry $stack { lindex $entry 0 }]
for {set index 0} {$index < [llength $names] - 1} {incr index} {
  lassign [dict get $boxes [lindex $names $index]] x0 y0 x1 y1
  lassign [dict get $boxes [lindex $names $index+1]] u0 v0 u1 v1
  set left  [expr { max($x0, $u0) }]
  set right [expr { min($x1, $u1) }]
  lappend blockages [list $left $y1 $right $v0]
  puts [format "top_floorplan: channel %-8s to %-8s %6.3f um" [lindex $names $index] [lindex $names $index+1] [um [expr { $v0 - $y1 }]]]
}
lassign [dict get $boxes u_lane0] x0 y0 x1 y1
lappend blockages [list $x0 $y1 $x1 $core_top]
foreach box $blockages {
  [odb::dbBlockage_create $block {*}$box] setSoft
}

# ===========================================================================
# Regions
# ===========================================================================

# The port registers of each lane stand in the strips level with that lane,
# with the reset register of each port. The command path (the command
# registers of the register port and the command handshake) stands west
# and the counters east of the update partition, and the rest of the
# register port and the reset synchronizers in the middle of the south
# strip, where the register port's pins are. The core reset stage, which
# feeds the reset registers of every port and partition, stays free. An
# instance joins the first region whose pattern it matches. The regions
# guide global placement only and are released after it.
lassign [dict get $boxes u_update] update_left update_bottom update_right update_top
lassign [dict get $boxes u_lane3] - lane3_bottom

set regions {}
foreach lane {0 1 2 3} {
  lassign [dict get $boxes u_lane$lane] x0 y0 x1 y1
  lappend regions [list request$lane [list u_request$lane.* u_reset.request_reset_n\\\[$lane\\\]*] \
    [list $core_left $y0 [expr { $x0 - $halo_x }] $y1]]
  lappend regions [list result$lane [list u_result$lane.* u_reset.result_reset_n\\\[$lane\\\]*] \
    [list [expr { $x1 + $halo_x }] $y0 $core_right $y1]]
}
lappend regions [list command {u_command.* u_axi_regs.command_* u_axi_regs.hold_* u_axi_regs.u_hold_gate.* u_reset.command_reset_n*} \
  [list $core_left $update_bottom [expr { $update_left - $halo_x }] $update_top]]
lappend regions [list counters {u_counters.* u_reset.counter_reset_n*} \
  [list [expr { $update_right + $halo_x }] $update_bottom $core_right $update_top]]
set register_half [dbu [expr { $::env(TOP_REGISTER_WIDTH) / 2.0 }]]
set core_centre   [expr { ($core_left + $core_right) / 2 }]
lappend regions [list register {u_axi_regs.* u_reset.u_*_sync.* u_reset.axi_reset_n*} \
  [list [expr { $core_centre - $register_half }] $core_bottom [expr { $core_centre + $register_half }] \
        [expr { $lane3_bottom - $halo_y }]]]

set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach region $regions {
    set matched 0
    foreach pattern [lindex $region 1] {
      if { [string match $pattern $name] } {
        set matched 1
        break
      }
    }
    if { $matched } {
      dict lappend members [lindex $region 0] $inst
      break
    }
  }
}

# The logic in front of the registers of the strips and of the counters
# (skid and result muxes, incrementers) joins their regions, so that long
# wires to the register port do not pull it apart. Cones stop at registers,
# clock gates, ports and partitions, and at logic already in a region.
proc sequential { inst } {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

set assigned [dict create]
dict for {name list} $members {
  foreach inst $list {
    dict set assigned [$inst getName] $name
  }
}
foreach name {request0 request1 request2 request3 result0 result1 result2 result3 counters} {
  set queue [dict get $members $name]
  while { [llength $queue] > 0 } {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        if { [[$source getMaster] isBlock] || [sequential $source] || [dict exists $assigned [$source getName]] } {
          continue
        }
        dict set assigned [$source getName] $name
        dict lappend members $name $source
        lappend queue $source
      }
    }
  }
}

foreach region $regions {
  lassign $region name patterns box
  if { ![dict exists $members $name] } {
    error "top_floorplan: no instance matches $patterns"
  }
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region {*}$box
  set group [odb::dbGroup_create $db_region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  puts [format "top_floorplan: region %-9s %5d cells in %7.3f x %7.3f um at %7.3f %7.3f" \
    $name [llength [dict get $members $name]] [um [expr { $x1 - $x0 }]] [um [expr { $y1 - $y0 }]] [um $x0] [um $y0]]
}
