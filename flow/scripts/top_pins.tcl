# ---------------------------------------------------------------------------
# top_pins.tcl : port sides of the top
# ---------------------------------------------------------------------------

# Hooks run inside a procedure; these are shared with the procedures below.
global units

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]

proc port_names { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if { $names eq "" } {
    error "top_pins: no port matches $args"
  }
  return $names
}

# The edge span of a lane, from its bottom to its top.
proc level_with { lane } {
  set inst [[ord::get_db_block] findInst u_lane$lane]
  set box [$inst getBBox]
  return [format "%.3f-%.3f" [expr { [$box yMin] / $::units }] [expr { [$box yMax] / $::units }]]
}

# A span of the bottom or top edge, as shares of the die's width.
proc edge_span { edge from to } {
  set die [[ord::get_db_block] getDieArea]
  set width [expr { [$die dx] / $::units }]
  return [format "%s:%.3f-%.3f" $edge [expr { $from * $width }] [expr { $to * $width }]]
}

# ===========================================================================
# Sides
# ===========================================================================

# Requests enter on the west edge and results leave on the east edge, each
# level with its lane. The register port, axi_clk and the resets face south,
# axi_clk near the middle where its registers are; scan faces north. The top's
# own chains run from the north-west corner down the west strip, along the
# south strip and up the east strip, so they enter west and leave east.
foreach lane {0 1 2 3} {
  set_io_pin_constraint -region left:[level_with $lane]  -pin_names [port_names req${lane}_*]
  set_io_pin_constraint -region right:[level_with $lane] -pin_names [port_names res${lane}_*]
}
set_io_pin_constraint -region [edge_span bottom 0.25 0.75] -pin_names [port_names s_axi_*]
set_io_pin_constraint -region [edge_span bottom 0.46 0.54] -pin_names [port_names axi_clk rst_n axi_rst_n]

# clk enters on the west edge level with the middle of the update partition.
# The partitions' clock pins stand on the die's north-south centre line, from
# 118 um to 441 um, and the tree reaches them all at one latency, to which
# the top's registers are balanced. From the south edge the tree first
# climbed to the die's centre; from mid-height the registers' mean latency
# fell from 596 to 534 ps at SS (routed, same partitions). Every port budget
# counts from that latency, and the 5% derates on the reference's and the
# register's clock paths, which share no credit, grow with it.
set update_box [[[ord::get_db_block] findInst u_update] getBBox]
set update_middle [expr { ([$update_box yMin] + [$update_box yMax]) / 2.0 / $units }]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr { $update_middle - 3.0 }] [expr { $update_middle + 3.0 }]] \
  -pin_names [port_names clk]

set own_chains {10 11}
set through_chains {0 1 2 3 4 5 6 7 8 9}
set_io_pin_constraint -region [edge_span top 0.00 0.06] -pin_names [port_names {*}[lmap chain $own_chains { format "scan_in\[%d\]" $chain }]]
set_io_pin_constraint -region [edge_span top 0.94 1.00] -pin_names [port_names {*}[lmap chain $own_chains { format "scan_out\[%d\]" $chain }]]
set_io_pin_constraint -region top:* -pin_names [port_names scan_en]

# ===========================================================================
# Scan ports of the partitions' chains
# ===========================================================================

# A partition's scan pins lie on its edge that faces a channel. Each of its
# chain ports stands on the north edge straight above the pin, so that the
# wire runs north on M7 over the partitions, with a buffer in each channel
# (top_scan_wires.tcl), and needs no run along the edge.
set pin_reach 4.0

# The partition pin on a port's net, through buffers.
proc partition_pin { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        return $iterm
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        foreach other [$inst getITerms] {
          if { [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net } {
            set next [$other getNet]
          }
        }
      }
    }
    if { $next eq "" } {
      break
    }
    set net $next
  }
  error "top_pins: no partition pin on $port_name"
}

foreach chain $through_chains {
  foreach kind {scan_in scan_out} {
    set port_name "$kind\[$chain\]"
    set box [[partition_pin $port_name] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr { $x - $pin_reach }] [expr { $x + $pin_reach }]] \
      -pin_names [port_names $port_name]
  }
}
