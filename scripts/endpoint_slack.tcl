# ---------------------------------------------------------------------------
# endpoint_slack.tcl : every failing endpoint of one level, one corner
# ---------------------------------------------------------------------------

# Reads a level's sign-off netlist and parasitics with its constraints, and
# writes each endpoint whose slack is below ES_SLACK_PS (default 0) as
# endpoint,startpoint,start clock,end clock,slack in ps. scripts/
# slack_classes.py groups the rows by class. The flat block is written by
# flat_timing.tcl (FLAT_ENDPOINTS), which keeps the top's reference
# registers.

proc fail { message } {
  puts "endpoint_slack: FAIL $message"
  exit 1
}

foreach name {ES_CHECK ES_LIBS ES_NETLIST ES_TOP ES_SPEF ES_SDC ES_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { $::env(ES_CHECK) ni {max min} } {
  fail "ES_CHECK is $::env(ES_CHECK), neither max nor min"
}
foreach file [concat $::env(ES_LIBS) $::env(ES_NETLIST) $::env(ES_SPEF) $::env(ES_SDC)] {
  if { ![file readable $file] } {
    fail "missing input $file"
  }
}
foreach library $::env(ES_LIBS) {
  read_liberty $library
}
read_verilog $::env(ES_NETLIST)
if { ![link_design $::env(ES_TOP)] } {
  fail "the netlist does not link"
}
read_spef $::env(ES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ES_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] endpoint_rows.tcl]
set limit [expr { [info exists ::env(ES_SLACK_PS)] ? double($::env(ES_SLACK_PS)) : 0.0 }]
set count [write_endpoint_rows $::env(ES_CHECK) $limit $::env(ES_OUT)]
puts [format "endpoint_slack: %s %s, %d endpoints below %.1f ps, worst %.1f ps" \
  $::env(ES_TOP) $::env(ES_CHECK) $count $limit [worst_slack -$::env(ES_CHECK)]]
exit 0
