# ---------------------------------------------------------------------------
# eco_report.tcl : slack of the paths through a B0 change
# ---------------------------------------------------------------------------

# One corner a session, as sign-off times them
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# The changed paths run through the spares' output nets and the loads moved
# onto them, whose nets carry the eco_b0 prefix.
set pins {}
foreach net [get_nets eco_b0_*] {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    lappend pins $pin
  }
}
if { [llength $pins] == 0 } {
  error "eco_report: no changed net"
}

set check [expr { $::env(REPORT_CORNER) eq "slow" ? "max" : "min" }]
set report [open $::env(REPORT_FILE) w]
foreach pin $pins {
  set path [lindex [find_timing_paths -through $pin -path_delay $check] 0]
  if { $path eq "" } {
    puts $report [format "%-40s unconstrained" [get_full_name $pin]]
    continue
  }
  puts $report [format "%-40s %s %8.1f ps  %s -> %s" [get_full_name $pin] $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

puts [format "eco_report: %s worst %s slack through the change %.1f ps" $::env(REPORT_CORNER) $check \
  [get_property [lindex [find_timing_paths -through $pins -path_delay $check] 0] slack]]
report_checks -through $pins -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 1
