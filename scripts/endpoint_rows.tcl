# ---------------------------------------------------------------------------
# endpoint_rows.tcl : write the endpoints below a slack, one row each
# ---------------------------------------------------------------------------

# Sourced by endpoint_slack.tcl and flat_timing.tcl once the design is
# timed. Writes endpoint,startpoint,start clock,end clock,slack (ps) for the
# worst path to each endpoint whose slack is below limit, and returns the
# count of rows.
proc write_endpoint_rows { check limit file } {
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $limit]
  set out [open $file w]
  puts $out "endpoint,startpoint,start_clock,end_clock,slack_ps"
  set count 0
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set names {}
    foreach object [list $end_pin $start_pin] {
      lappend names [get_full_name $object]
    }
    set clocks {}
    foreach clock [list $start_clock $end_clock] {
      lappend clocks [expr { $clock eq "" ? "" : [get_name $clock] }]
    }
    puts $out [format "%s,%s,%s,%s,%.2f" {*}$names {*}$clocks [get_property $path slack]]
    incr count
  }
  close $out
  return $count
}

# One row for each port that matches pattern: the register at its other
# end, that register's clock latency in ps (from latencies, the signoff
# helper's dict clock -> pin -> corner -> latency) and the worst slack of
# check between the two. Ports without a timed path get "untimed". Returns
# the count of rows.
proc write_port_rows { check pattern latencies file } {
  set register_latency {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set cell [file dirname [string map {\\ {}} [sta::get_full_name $pin]]]
      dict set register_latency $cell [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  set out [open $file w]
  puts $out "port,direction,register,latency_ps,slack_ps"
  set count 0
  foreach port [get_ports $pattern] {
    set direction [get_property $port direction]
    set side [expr { $direction eq "input" ? "-from" : "-to" }]
    set path [lindex [find_timing_paths $side $port -path_delay $check] 0]
    set name [get_full_name $port]
    if { $path eq "" } {
      puts $out "$name,$direction,,,untimed"
      incr count
      continue
    }
    set pin [expr { $direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint] }]
    set cell [file dirname [string map {\\ {}} [get_full_name $pin]]]
    set latency [expr { [dict exists $register_latency $cell] ? [format %.2f [dict get $register_latency $cell]] : "" }]
    puts $out [format "%s,%s,%s,%s,%.2f" $name $direction $cell $latency [get_property $path slack]]
    incr count
  }
  close $out
  return $count
}
