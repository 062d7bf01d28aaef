# ---------------------------------------------------------------------------
# top_stage_report.tcl : one corner's timing of a stage of the top
# ---------------------------------------------------------------------------

# One corner a session, so that axi_clk, generated on its port, has that
# corner's latency alone. The functional constraints are read afresh, as
# sign-off reads them, so port delays follow this stage's tree. They are
# read after the wires, as there: the reference register of each port,
# the one nearest the mean clock arrival, is chosen on wired timing. Read
# before the wires, it stood 11 ps late of the mean on one tree.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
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
line "setup worst slack"          [format %.1f [worst_slack -max]] ps
line "setup total negative"       [format %.1f [total_negative_slack -max]] ps
line "hold worst slack"           [format %.1f [worst_slack -min]] ps
line "hold total negative"        [format %.1f [total_negative_slack -min]] ps

proc worst_to { check pins } {
  set path [lindex [find_timing_paths -path_delay $check -to $pins -sort_by_slack] 0]
  return [expr { $path eq "" ? "none" : [format %.1f [get_property $path slack]] }]
}
line "setup slack at scan outputs"  [worst_to max [get_ports {scan_out[*]}]] ps
line "setup slack into partitions' scan pins" [worst_to max [get_pins -quiet u_*/scan_in*]] ps

# ===========================================================================
# Clocks
# ===========================================================================

# mean latency of the top's registers
foreach clock {clk axi_clk} {
  set found [::clock_arrival::sinks $clock]
  dict for {scene pins} $found {
    set values [dict values $pins]
    line "$clock mean register latency" [format %.1f [::clock_arrival::mean $pins]] ps
    line "$clock register latency spread" [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] ps
  }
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
