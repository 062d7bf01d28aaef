# ---------------------------------------------------------------------------
# pins.tcl : port sides of the partitions
# ---------------------------------------------------------------------------

proc port_names { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if { $names eq "" } {
    error "pins: no port matches $args"
  }
  return $names
}

# A span of the bottom edge, as shares of the die's width.
proc bottom { from to } {
  set die [[ord::get_db_block] getDieArea]
  set width [expr { [$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  return [format "bottom:%.3f-%.3f" [expr { $from * $width }] [expr { $to * $width }]]
}

# ===========================================================================
# Sides
# ===========================================================================

# Requests come from the parser side (west) and results leave towards the
# replication side (east). Everything that comes from or goes to the update
# partition and the top's counters and status faces south, where the
# mirrored lanes (MX) also face the update partition. Clock, reset and scan
# enter there too, since the top distributes them from its centre row. Each
# chain starts at an outer end of that edge and comes back to the centre.
switch $::env(DESIGN_NAME) {
  l2mc_lane {
    set_io_pin_constraint -region left:*  -pin_names [port_names req_*]
    set_io_pin_constraint -region right:* -pin_names [port_names res_*]
    set_io_pin_constraint -region [bottom 0.06 0.78] -pin_names [port_names upd_*]
    set_io_pin_constraint -region [bottom 0.80 0.97] -pin_names [port_names evt_*]
    set_io_pin_constraint -region [bottom 0.46 0.54] -pin_names [port_names clk rst_n scan_en]
    set_io_pin_constraint -region [bottom 0.01 0.05] -pin_names [port_names scan_in[0]]
    set_io_pin_constraint -region [bottom 0.95 0.99] -pin_names [port_names scan_in[1]]
    set_io_pin_constraint -region [bottom 0.42 0.46] -pin_names [port_names scan_out[0]]
    set_io_pin_constraint -region [bottom 0.54 0.58] -pin_names [port_names scan_out[1]]
  }
  l2mc_update {
    # The broadcast leaves north, towards lanes 0 and 1; the top carries it
    # over the partition on M7 to lanes 2 and 3. Commands and status face
    # the top's command path beside the partition, on the west.
    set_io_pin_constraint -region top:*   -pin_names [port_names upd_*]
    set_io_pin_constraint -region left:*  -pin_names [port_names cmd_* sts_*]
    set_io_pin_constraint -region [bottom 0.46 0.54] -pin_names [port_names clk rst_n scan_en]
    set_io_pin_constraint -region [bottom 0.01 0.05] -pin_names [port_names scan_in[0]]
    set_io_pin_constraint -region [bottom 0.95 0.99] -pin_names [port_names scan_in[1]]
    set_io_pin_constraint -region [bottom 0.42 0.46] -pin_names [port_names scan_out[0]]
    set_io_pin_constraint -region [bottom 0.54 0.58] -pin_names [port_names scan_out[1]]
  }
  default {
    error "pins: no pin plan for $::env(DESIGN_NAME)"
  }
}
