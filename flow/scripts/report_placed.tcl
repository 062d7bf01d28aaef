# ---------------------------------------------------------------------------
# report_placed.tcl : timing, area and threshold mix after placement
# ---------------------------------------------------------------------------

# ===========================================================================
# Design at both corners
# ===========================================================================

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]

# ===========================================================================
# Slack
# ===========================================================================

foreach corner {slow fast} {
  puts $report [format "%-34s %10.1f ps" "setup worst slack ($corner)" [worst_slack -max -corner $corner]]
  puts $report [format "%-34s %10.1f ps" "setup total negative ($corner)" [total_negative_slack -max -corner $corner]]
  puts $report [format "%-34s %10.1f ps" "hold worst slack ($corner)" [worst_slack -min -corner $corner]]
}

# ===========================================================================
# Cells
# ===========================================================================

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set counts [dict create R 0 L 0 SL 0]
set flops 0
set buffers 0
set cells 0
set cell_area 0.0
set macro_area 0.0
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
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] } {
    dict incr counts $vt
  }
  if { [string match SDF* $name] } {
    incr flops
  }
  if { [regexp {^(BUF|HB)} $name] } {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / $units / $units }]

puts $report [format "%-34s %10d" "cells (no taps)" $cells]
puts $report [format "%-34s %10d" "scan flops" $flops]
puts $report [format "%-34s %10d" "buffers" $buffers]
puts $report [format "%-34s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-34s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-34s %10.1f %%" "utilization (cells, macros)" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
foreach vt {R L SL} {
  puts $report [format "%-34s %10.1f %%" "share of ${vt}VT cells" [expr { 100.0 * [dict get $counts $vt] / max(1, $cells) }]]
}
set slvt_share [expr { [dict get $counts SL] / double(max(1, $cells)) }]

# ===========================================================================
# Worst paths
# ===========================================================================

# ===========================================================================
# Flow checks
# ===========================================================================

# Unconstrained endpoints and supply pins off the supply nets fail the run.
set unconstrained_file [file rootname $::env(REPORT)]_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $unconstrained_file
set unconstrained 0
set listing [open $unconstrained_file]
while { [gets $listing line] >= 0 } {
  if { [string match "  *" $line] } {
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
puts $report [format "%-34s %10d" "unconstrained endpoints" $unconstrained]
puts $report [format "%-34s %10d" "unconnected supply pins" $loose_supplies]

close $report
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -corner fast -path_delay min -format end -group_path_count 5 >> $::env(REPORT)

if { $unconstrained > 0 || $loose_supplies > 0 || $slvt_share > 0.25 } {
  error [format "report_placed: %d unconstrained endpoints, %d unconnected supply pins, %.1f%% SLVT cells" \
    $unconstrained $loose_supplies [expr { 100.0 * $slvt_share }]]
}
