# ---------------------------------------------------------------------------
# flat_timing.tcl : timing of the top and partitions as one netlist
# ---------------------------------------------------------------------------

# One corner a session, so that the generated clock's latency is that
# corner's alone: setup is judged at the slow corner, hold at the fast one.

proc fail { message } {
  puts "flat_timing: FAIL $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_SPEFS FLAT_SDC FLAT_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
if { $corner ni {slow fast} } {
  fail "corner $corner is neither slow nor fast"
}

# ===========================================================================
# Inputs
# ===========================================================================

set spefs [list [list "" $::env(FLAT_TOP_SPEF)]]
foreach pair $::env(FLAT_SPEFS) {
  lassign [split $pair =] instance file
  lappend spefs [list $instance $file]
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) [lmap item $spefs { lindex $item 1 }] $::env(FLAT_SDC)] {
  if { ![file readable $file] } {
    fail "missing input $file"
  }
}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if { ![link_design $::env(FLAT_TOP)] } {
  fail "the netlists do not link"
}

foreach item $spefs {
  lassign $item instance file
  if { $instance eq "" } {
    read_spef $file
  } else {
    if { [llength [get_cells -quiet $instance]] != 1 } {
      fail "no instance $instance for $file"
    }
    read_spef -path $instance $file
  }
}

# ===========================================================================
# Reference registers
# ===========================================================================

# The top's port budgets count from the mean clock arrival at the top's own
# registers: at the top's sign-off the partitions are blocks, which that
# mean leaves out. Flat, their registers would outnumber the top's ten to
# one and take the reference of every top port with them, 9 to 23 ps early
# of the top's own mean in two layouts. The helper that the constraints
# source is wrapped, each time they source it, so that it leaves the
# partitions' registers out.
set partition_prefixes [lmap item [lrange $spefs 1 end] { string cat [lindex $item 0] / }]

proc in_partition { name } {
  foreach prefix $::partition_prefixes {
    if { [string first $prefix $name] == 0 } {
      return 1
    }
  }
  return 0
}

proc top_registers_only { command code result operation } {
  if { ![string match */signoff/sdc.tcl [lindex $command end]] } {
    return
  }
  if { [info commands ::clock_arrival::all_latencies] ne "" } {
    rename ::clock_arrival::all_latencies ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies { {skip {}} } {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if { ![in_partition [sta::get_full_name $pin]] } {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if { [info commands ::clock_arrival::all_latencies] eq "" } {
  fail "the constraints did not source the signoff helper, so the reference registers are unknown"
}

# ===========================================================================
# Annotation
# ===========================================================================

# Every net with a load must have parasitics. The timer also lists drivers
# whose nets have no load and so no wire (spare gates, unused adder
# carries, the register port's unread address bits); those are counted
# apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
proc has_load { net } {
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical] } {
      return 1
    }
  }
  return [expr { [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 }]
}
set unannotated 0
set unloaded 0
set listed {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { ![string match " *" $line] || $name eq "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    # a top port drives the net of its own name
    set net [get_nets -quiet $name]
  }
  if { $net ne "" && ![has_load $net] } {
    incr unloaded
  } else {
    incr unannotated
    lappend listed $name
  }
}

# ===========================================================================
# Slack
# ===========================================================================

# mean clock arrival at the top's registers and at all registers
foreach clock {clk axi_clk} {
  set top_mean [mean_clock_arrival $clock]
  set all [::clock_arrival::all_latencies]
  set values {}
  if { [dict exists $all $clock] } {
    dict for {pin corners} [dict get $all $clock] {
      lappend values {*}[dict values $corners]
    }
  }
  set all_mean [expr { [llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0 }]
  puts [format "flat_timing: %s %s mean arrival %.1f ps at the top's registers, %.1f ps at all %d" \
    $corner $clock $top_mean [sta::time_sta_ui $all_mean] [llength $values]]
}

set check [expr { $corner eq "slow" ? "max" : "min" }]
set label [expr { $corner eq "slow" ? "setup" : "hold" }]
set worst [worst_slack -$check]
set total [total_negative_slack -$check]

set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-28s %s" corner $corner]
puts $report [format "%-28s %10.1f ps" "$label worst slack" $worst]
puts $report [format "%-28s %10.1f ps" "$label total negative" $total]
puts $report [format "%-28s %10d" "unannotated nets" $unannotated]
puts $report [format "%-28s %10d" "nets without load" $unloaded]
puts $report ""
foreach name $listed {
  puts $report "unannotated driver $name"
}
close $report
report_checks -path_delay $check -group_path_count 10 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay $check -group_path_count 3 -fields {cap slew fanout} -digits 1 >> $::env(FLAT_REPORT)

# every endpoint below zero, for scripts/slack_classes.py
if { [info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne "" } {
  source [file join [file dirname [info script]] endpoint_rows.tcl]
  write_endpoint_rows $check 0.0 $::env(FLAT_ENDPOINTS)
}

# each west request port's register, its clock latency and its slack
if { [info exists ::env(FLAT_PORT_ROWS)] && $::env(FLAT_PORT_ROWS) ne "" } {
  source [file join [file dirname [info script]] endpoint_rows.tcl]
  write_port_rows $check {req*} [::clock_arrival::latencies] $::env(FLAT_PORT_ROWS)
  report_checks -from [get_ports -quiet {req*}] -path_delay $check -format full_clock_expanded \
    -fields {fanout} -digits 1 >> $::env(FLAT_REPORT)
  report_checks -to [get_ports -quiet {req*}] -path_delay $check -format full_clock_expanded \
    -fields {fanout} -digits 1 >> $::env(FLAT_REPORT)
}

puts [format "flat_timing: %s %s worst %.1f ps, total %.1f ps, %d unannotated nets" \
  $corner $label $worst $total $unannotated]

# ===========================================================================
# Paths between the top's registers and the partitions
# ===========================================================================

# The top's registers and the partitions' come from separate trees (the
# partitions on a trunk of their own), so the worst slack of the paths
# between them is reported for each pair, at this corner's check.
proc worst_between { from to } {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay $::check] 0]
  if { $path eq "" } {
    return "untimed"
  }
  return [format "%.1f ps (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach lane {0 1 2 3} {
  set lane_clocks [get_pins -quiet u_lane$lane/*/CLK]
  set lane_data   [get_pins -quiet u_lane$lane/*/D]
  foreach {between from to} [list \
      "request port $lane to lane $lane" [get_cells -quiet u_request$lane.*] $lane_data \
      "result buffer $lane to lane $lane" [get_cells -quiet u_result$lane.*] $lane_data \
      "lane $lane to request port $lane" $lane_clocks [get_cells -quiet u_request$lane.*] \
      "lane $lane to result buffer $lane" $lane_clocks [get_cells -quiet u_result$lane.*] \
      "lane $lane to counters" $lane_clocks [get_cells -quiet u_counters.*]] {
    if { [llength $from] == 0 || [llength $to] == 0 } {
      fail "no registers for the paths $between"
    }
    puts [format "flat_timing: %s %s, %s worst %s" $corner $between $label [worst_between $from $to]]
  }
}

# ===========================================================================
# Reserve for the B0 changes
# ===========================================================================

# Each spare gate of a metal-only change can cost 90 to 140 ps at SS, so the
# lanes' merge stage (from its edge-9 registers into the result queue) and
# the register port's status read path keep 200 ps of setup slack in A0
# (FLAT_RESERVE_PS, default 200). B0 spends that reserve, so its run sets 0:
# the changed paths are reported and need only non-negative slack.
set reserve 200.0
if { [info exists ::env(FLAT_RESERVE_PS)] && $::env(FLAT_RESERVE_PS) ne "" } {
  if { ![string is double -strict $::env(FLAT_RESERVE_PS)] } {
    fail "FLAT_RESERVE_PS is not a number: $::env(FLAT_RESERVE_PS)"
  }
  set reserve [expr { double($::env(FLAT_RESERVE_PS)) }]
}
set reserve_short {}
if { $corner eq "slow" } {
  set sites [list \
    merge  [get_cells -quiet -hierarchical {u_merge.group_mask* u_merge.use_group* u_merge.merge_base* u_merge.merge_aliased*}] {} \
    status [get_cells -quiet {u_axi_regs.status_result* u_command.active* u_command.result*}] \
           [get_cells -quiet {u_axi_regs.s_axi_rdata*}]]
  foreach {site from to} $sites {
    if { [llength $from] == 0 || ($to ne "" && [llength $to] == 0) } {
      fail "no registers found for the $site path"
    }
    set options [list -from $from -path_delay max]
    if { $to ne "" } {
      lappend options -to $to
    }
    set path [lindex [find_timing_paths {*}$options] 0]
    if { $path eq "" } {
      fail "no timed path for the $site path"
    }
    set slack [get_property $path slack]
    puts [format "flat_timing: B0 %s path setup slack %.1f ps (at least %.0f)" $site $slack $reserve]
    report_checks {*}$options -fields {fanout} -digits 1 >> $::env(FLAT_REPORT)
    if { $slack < $reserve } {
      lappend reserve_short $site
    }
  }
}

if { $unannotated > 0 } {
  fail "$unannotated nets have no parasitics"
}
if { $worst < 0.0 } {
  fail [format "%s slack %.1f ps" $label $worst]
}
if { [llength $reserve_short] > 0 } {
  fail [format "the B0 reserve of %.0f ps is short on the %s path" $reserve [join $reserve_short { and }]]
}
puts "flat_timing: PASS $corner $label"
exit 0
