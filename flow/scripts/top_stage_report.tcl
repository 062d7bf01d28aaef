# ---------------------------------------------------------------------------
# top_stage_report.tcl : one corner's timing of a stage of the top
# ---------------------------------------------------------------------------

# One corner a session, so that axi_clk, generated on its port, has that
# corner's latency alone. The functional constraints are read afresh, as
# sign-off reads them, so port delays follow this stage's tree. They are
# read after the wires, as there: the reference register of each port,
# the one nearest the mean clock arrival, is chosen on wired timing. Read
# before the wires, it stood 11 ps late of the mean on one tree. The final
# layout comes as DEF, with its LEFs, where the session cannot read the
# flow's database.
foreach library $::env(LIBS) {
  read_liberty $library
}
if { [info exists ::env(DEF)] && $::env(DEF) ne "" } {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} elseif { [string match 5_* $::env(STAGE)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
proc line { label value unit } {
  puts $::report [format "%-40s %10s %s" $label $value $unit]
}

# ===========================================================================
# Slack
# ===========================================================================

line "stage"                      $::env(STAGE) ""
line "corner"                     $::env(CORNER) ""
line "setup worst slack"          [format %.2f [worst_slack -max]] ps
line "setup total negative"       [format %.1f [total_negative_slack -max]] ps
line "hold worst slack"           [format %.2f [worst_slack -min]] ps
line "hold total negative"        [format %.1f [total_negative_slack -min]] ps

proc worst_to { check pins } {
  set path [lindex [find_timing_paths -path_delay $check -to $pins -sort_by_slack] 0]
  return [expr { $path eq "" ? "none" : [format %.1f [get_property $path slack]] }]
}
line "setup slack at scan outputs"  [worst_to max [get_ports {scan_out[*]}]] ps
line "setup slack into partitions' scan pins" [worst_to max [get_pins -quiet u_*/scan_in*]] ps

proc worst_from { check pins } {
  set path [lindex [find_timing_paths -path_delay $check -from $pins -sort_by_slack] 0]
  return [expr { $path eq "" ? "none" : [format %.2f [get_property $path slack]] }]
}
line "setup slack from request inputs" [worst_from max [get_ports {req*_valid req*_data*}]] ps
line "hold slack from request inputs"  [worst_from min [get_ports {req*_valid req*_data*}]] ps

# ===========================================================================
# Clocks
# ===========================================================================

# Port delays count from the register nearest the mean latency, at its late
# arrival for setup and its early arrival for hold.
proc clock_arrival { clock pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early] } {
    return {}
  }
  return [list $early $late]
}

# Clock gates and the partitions are no sinks of the top's tree.
proc tree_sink { pin } {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] in {l2mc_lane l2mc_update} } {
    return 0
  }
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $out] } {
      return 0
    }
  }
  return 1
}

foreach clock {clk axi_clk} {
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if { ![tree_sink $pin] } {
      continue
    }
    set arrival [clock_arrival $clock $pin]
    if { $arrival ne {} } {
      lappend latencies [expr { ([lindex $arrival 0] + [lindex $arrival 1]) / 2 }]
    }
  }
  if { ![llength $latencies] } {
    error "top_stage_report: no register clocked by $clock"
  }
  set reference [lindex [at_mean_arrival $clock] end]
  line "$clock mean register latency" [format %.1f [mean_clock_arrival $clock]] ps
  line "$clock register latency spread" [format "%.1f to %.1f" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]] ps
  line "$clock reference register" [get_full_name $reference] ""
  line "  its early and late arrival" [format "%.1f %.1f" {*}[clock_arrival $clock $reference]] ps
}
puts $report ""
puts $report "Worst paths"
close $report

report_clock_latency -include_internal_latency >> $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {cap slew fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay min -fields {cap slew fanout} -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
