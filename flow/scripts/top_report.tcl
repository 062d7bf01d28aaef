# ---------------------------------------------------------------------------
# top_report.tcl : placed timing, strips and channels of the top
# ---------------------------------------------------------------------------

# ===========================================================================
# Design at the slow corner
# ===========================================================================

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set report [open $::env(REPORT) w]

proc line { label value unit } {
  puts $::report [format "%-40s %10s %s" $label $value $unit]
}

# ===========================================================================
# Slack
# ===========================================================================

line "setup worst slack (slow)"     [format %.1f [worst_slack -max]] ps
line "setup total negative (slow)"  [format %.1f [total_negative_slack -max]] ps
line "hold worst slack (slow)"      [format %.1f [worst_slack -min]] ps

# The functional constraints also time the scan ports at the core clock;
# the worst path that neither starts nor ends at a scan port or a
# partition's scan pin is given apart.
set functional ""
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -sort_by_slack] {
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  if { ![regexp {(^|/)scan_(in|out)\[} $from] && ![regexp {(^|/)scan_(in|out)\[} $to] } {
    set functional $path
    break
  }
}
line "setup worst slack without scan ports" [expr { $functional eq "" ? "none" : [format %.1f [get_property $functional slack]] }] ps
if { $functional ne "" } {
  line "  from" [get_full_name [get_property $functional startpoint]] ""
  line "  to"   [get_full_name [get_property $functional endpoint]] ""
}

# Paths that enter or leave a partition, through its view.
# Scan pins are given apart.
proc partition_pins { partition direction scan } {
  set pins {}
  foreach pin [get_pins -quiet $partition/* -filter "direction == $direction"] {
    if { [string match scan_* [get_property $pin lib_pin_name]] == $scan } {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst { args } {
  set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  return [expr { $path eq "" ? "none" : [format %.1f [get_property $path slack]] }]
}

set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_update}
foreach partition $partitions {
  line "setup slack into $partition"       [worst -to [partition_pins $partition input 0]] ps
  line "setup slack out of $partition"     [worst -through [partition_pins $partition output 0]] ps
  line "  its scan pins in, out"           "[worst -to [partition_pins $partition input 1]] [worst -through [partition_pins $partition output 1]]" ps
}

# ===========================================================================
# Cells
# ===========================================================================

set counts [dict create R 0 L 0 SL 0]
set cells 0
set flops 0
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] } {
    dict incr counts $vt
  }
  if { [string match SDF* $name] } {
    incr flops
  }
  set box [$inst getBBox]
  lappend placed [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }] \
                       [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }] $area]
}
set die [$block getDieArea]
set core [$block getCoreArea]
line "die"                         [format "%.3f x %.3f" [expr { [$die dx] / $units }] [expr { [$die dy] / $units }]] um
line "cells (no taps)"             $cells ""
line "scan flops"                  $flops ""
line "cell area"                   [format %.1f $cell_area] um2
line "spare share of cell area"    [format %.2f [expr { 100.0 * $spare_area / max(1e-9, $cell_area - $spare_area) }]] %
line "partition area"              [format %.1f $macro_area] um2
line "utilization (cells, blocks)" [format %.1f [expr { 100.0 * ($cell_area + $macro_area) * $units * $units / [$core area] }]] %
foreach vt {R L SL} {
  line "share of ${vt}VT cells" [format %.1f [expr { 100.0 * [dict get $counts $vt] / max(1, $cells) }]] %
}
set slvt_share [expr { [dict get $counts SL] / double(max(1, $cells)) }]

# ===========================================================================
# Partitions, channels and strips
# ===========================================================================

set boxes [dict create]
foreach partition $partitions {
  set inst [$block findInst $partition]
  set box [$inst getBBox]
  dict set boxes $partition [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / $units } }]
  lassign [dict get $boxes $partition] x0 y0 x1 y1
  line "$partition at" [format "%.3f %.3f %s" $x0 $y0 [$inst getOrient]] "um"
}

set stack {u_lane3 u_lane2 u_update u_lane1 u_lane0}
for {set index 0} {$index < 4} {incr index} {
  set lower [lindex $stack $index]
  set upper [lindex $stack $index+1]
  line "channel $lower to $upper" [format %.3f [expr { [lindex [dict get $boxes $upper] 1] - [lindex [dict get $boxes $lower] 3] }]] um
}

# Row area and cell area of each strip; cells count where their centre is.
proc row_area { x0 y0 x1 y1 } {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set units $::units
    set dx [expr { min($x1, [$box xMax] / $units) - max($x0, [$box xMin] / $units) }]
    set dy [expr { min($y1, [$box yMax] / $units) - max($y0, [$box yMin] / $units) }]
    if { $dx > 0 && $dy > 0 } {
      set area [expr { $area + $dx * $dy }]
    }
  }
  return $area
}

set core_left   [expr { [$core xMin] / $units }]
set core_right  [expr { [$core xMax] / $units }]
set core_bottom [expr { [$core yMin] / $units }]
lassign [dict get $boxes u_lane0] lane_left - lane_right
lassign [dict get $boxes u_update] update_left update_bottom update_right update_top
lassign [dict get $boxes u_lane3] - lane3_bottom

set strips {}
foreach lane {0 1 2 3} {
  lassign [dict get $boxes u_lane$lane] - y0 - y1
  lappend strips [list "west strip, lane $lane" $core_left $y0 $lane_left $y1]
  lappend strips [list "east strip, lane $lane" $lane_right $y0 $core_right $y1]
}
lappend strips [list "west of the update partition" $core_left $update_bottom $update_left $update_top]
lappend strips [list "east of the update partition" $update_right $update_bottom $core_right $update_top]
lappend strips [list "south strip" $core_left $core_bottom $core_right $lane3_bottom]

puts $report ""
puts $report [format "%-32s %8s %8s %10s %10s %7s" strip width height "rows um2" "cells um2" "util"]
foreach strip $strips {
  lassign $strip name x0 y0 x1 y1
  set used 0.0
  foreach cell $placed {
    lassign $cell cx cy area
    if { $cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1 } {
      set used [expr { $used + $area }]
    }
  }
  set rows [row_area $x0 $y0 $x1 $y1]
  puts $report [format "%-32s %8.3f %8.3f %10.1f %10.1f %6.1f%%" $name [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] \
    $rows $used [expr { 100.0 * $used / max(1e-9, $rows) }]]
}
puts $report ""

# ===========================================================================
# Flow checks
# ===========================================================================

# Unconstrained endpoints and supply pins off the supply nets fail the run.
# The reset synchronizers' first stages count as constrained where a
# maximum delay bounds them.
set unconstrained_file [file rootname $::env(REPORT)]_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $unconstrained_file
set unconstrained 0
set listing [open $unconstrained_file]
while { [gets $listing text] >= 0 } {
  if { [string match "  *" $text] } {
    set pin [get_pins -quiet [string trim $text]]
    if { $pin ne "" && [llength [find_timing_paths -path_delay max -to $pin]] > 0 } {
      continue
    }
    incr unconstrained
  }
}
close $listing

set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr loose_supplies
    }
  }
}
line "unconstrained endpoints" $unconstrained ""
line "unconnected supply pins" $loose_supplies ""
puts $report ""
puts $report "Worst paths"
close $report

report_checks -path_delay max -group_path_count 20 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
foreach partition $partitions {
  report_checks -path_delay max -to [partition_pins $partition input 0] -fields {fanout cap} -digits 1 >> $::env(REPORT)
  report_checks -path_delay max -through [partition_pins $partition output 0] -fields {fanout cap} -digits 1 >> $::env(REPORT)
}
report_checks -path_delay min -format end -group_path_count 10 >> $::env(REPORT)

if { $unconstrained > 0 || $loose_supplies > 0 || $slvt_share > 0.25 } {
  error [format "top_report: %d unconstrained endpoints, %d unconnected supply pins, %.1f%% SLVT cells" \
    $unconstrained $loose_supplies [expr { 100.0 * $slvt_share }]]
}
