# ---------------------------------------------------------------------------
# macro_place.tcl : SRAM columns and pin channels of a partition
# ---------------------------------------------------------------------------

# ===========================================================================
# Grid
# ===========================================================================

# Macro x snaps to the site and M5 pitch (0.054, 0.048), y to the row pair and
# the M4 track pitch (0.54, 0.048), so that every SRAM pin sits on a track.
set macro_x_grid 0.432
set macro_y_grid 2.160

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr { [$core xMin] / double($units) }]
set core_right  [expr { [$core xMax] / double($units) }]
set core_bottom [expr { [$core yMin] / double($units) }]
set core_top    [expr { [$core yMax] / double($units) }]

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

# ===========================================================================
# Macros by instance name
# ===========================================================================

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "^${pattern}\[./\]" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "macro_place: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macro_height { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Puts a stack of macros in one column, top down from the core's top edge.
# R0 has the pins on the left edge, MY on the right.
proc place_column { names left top orientation } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set y $top
  foreach name $names {
    set inst [find_macro $name]
    set y [snap_down [expr { $y - [macro_height $inst] }] $::macro_y_grid]
    $inst setOrient $orientation
    $inst setLocation [expr { round($left * $units) }] [expr { round($y * $units) }]
    $inst setPlacementStatus FIRM
    puts [format "macro %-8s %-22s %-2s at %8.3f %8.3f" $name [[$inst getMaster] getName] $orientation $left $y]
  }
}

# ===========================================================================
# Columns
# ===========================================================================

# Each entry is a column, west to east: its macros from the top down, its
# orientation and the kind of space east of it. Pairs face each other across
# a pin channel (MY then R0) and stand back to back between pairs.
switch $::env(DESIGN_NAME) {
  l2mc_lane {
    set columns {
      {{u_ip0}             MY channel}
      {{u_ip1}             R0 back}
      {{u_ip2}             MY channel}
      {{u_ip3}             R0 back}
      {{u_mac0 u_vlan0}    MY channel}
      {{u_mac1 u_vlan1}    R0 logic}
      {{u_mask0 u_mask1}   MY channel}
      {{u_mask2 u_mask3}   R0 strip}
    }
    set west_strip 15.552
    set east_strip 15.12
  }
  l2mc_update {
    # The engine sits between the two pairs of shadow ways, facing the alias
    # table; the east pair stands flush with the core's east edge.
    set columns {
      {{u_shadow0}         MY channel}
      {{u_shadow1}         R0 logic}
      {{u_alias}           R0 back}
      {{u_shadow2}         MY channel}
      {{u_shadow3}         R0 strip}
    }
    set west_strip 15.552
    set east_strip 0.0
    set channel_width 16.848
  }
  default {
    error "macro_place: no column plan for $::env(DESIGN_NAME)"
  }
}

# Back-to-back macros keep a gap inside their halos, which holds no row.
# Where a plan gives the pin channels a width, the logic gaps share the
# rest; otherwise all gaps share the remaining width equally.
set back_gap 0.432
set macro_total 0.0
set channel_count 0
set logic_count 0
set back_count 0
foreach column $columns {
  lassign $column names orientation east
  set macro_total [expr { $macro_total + [macro_width [find_macro [lindex $names 0]]] }]
  switch $east {
    channel { incr channel_count }
    logic   { incr logic_count }
    back    { incr back_count }
  }
}
set core_width [expr { $core_right - $core_left }]
set free_width [expr { $core_width - $west_strip - $east_strip - $macro_total - $back_count * $back_gap }]
if { [info exists channel_width] } {
  set gap [expr { ($free_width - $channel_count * $channel_width) / $logic_count }]
} else {
  set gap [expr { $free_width / ($channel_count + $logic_count) }]
  set channel_width $gap
}
puts [format "macro_place: %d columns, pin channels of %.2f um, logic gaps of %.2f um" \
  [llength $columns] $channel_width $gap]

# Each column snaps down from its exact place, so snapping never adds up
# along the row and a gap loses at most one grid step.
set x [expr { $core_left + $west_strip }]
foreach column $columns {
  lassign $column names orientation east
  place_column $names [snap_down $x $macro_x_grid] $core_top $orientation
  set x [expr { $x + [macro_width [find_macro [lindex $names 0]]] }]
  switch $east {
    channel { set x [expr { $x + $channel_width }] }
    logic   { set x [expr { $x + $gap }] }
    back    { set x [expr { $x + $back_gap }] }
  }
}
if { $x > $core_right - $east_strip + 1e-6 } {
  error "macro_place: columns end at $x, past the east strip"
}
