# ---------------------------------------------------------------------------
# top_scan_wires.tcl : buffered M7 wires of the partitions' chain ports
# ---------------------------------------------------------------------------

# Each chain port of a partition is a point-to-point wire of up to 440 um
# from the partition's pin to the north edge. Placement repair leads it
# round the partitions through the west strip, since no buffer may stand on
# a partition. Here it runs straight north on M6 and M7 instead, over the
# partitions, with one buffer in each channel that it crosses, and one in
# the margin under the port.

# Shared with the procedures below; hooks run inside a procedure.
global scan_wire_block scan_wire_units

set scan_wire_block      [ord::get_db_block]
set scan_wire_units      [expr { double([$scan_wire_block getDbUnitsPerMicron]) }]
set scan_wire_buffer     BUFx12f_ASAP7_75t_SL
set scan_wire_layers     M6-M7
set scan_wire_delay_cell BUFx2_ASAP7_75t_R
set scan_wire_delays     3
set scan_wire_chains     {0 1 2 3 4 5 6 7 8 9}

proc scan_wire_um { dbu } {
  return [expr { $dbu / $::scan_wire_units }]
}

proc scan_wire_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::scan_wire_units }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::scan_wire_units }]]
}

# ===========================================================================
# Ends and buffers of a port's wire
# ===========================================================================

# Walks from the port through buffers to the partition pin. Returns the
# pin and the buffers passed.
proc scan_wire_trace { port_name } {
  set net [[$::scan_wire_block findBTerm $port_name] getNet]
  set buffers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        return [list $iterm $buffers]
      }
      if { [string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $buffers [$inst getName]] < 0 } {
        lappend buffers [$inst getName]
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
  error "top_scan_wires: no partition pin on $port_name"
}

# ===========================================================================
# Channels
# ===========================================================================

# Gaps free of partitions along x = the given one, from y upward to the
# core's top, as {bottom top} in microns.
proc scan_wire_gaps { x y } {
  set spans {}
  foreach inst [$::scan_wire_block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [scan_wire_um [$box xMin]] < $x && [scan_wire_um [$box xMax]] > $x } {
      lappend spans [list [scan_wire_um [$box yMin]] [scan_wire_um [$box yMax]]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set core_top [scan_wire_um [[$::scan_wire_block getCoreArea] yMax]]
  set gaps {}
  set bottom -1e9
  foreach span $spans {
    lassign $span low high
    if { $low > $bottom && $low > $y - 1e-3 } {
      lappend gaps [list $bottom $low]
    }
    set bottom [expr { max($bottom, $high) }]
  }
  lappend gaps [list $bottom $core_top]
  return $gaps
}

# ===========================================================================
# Rebuild
# ===========================================================================

set scan_wire_nets {}
set scan_wire_count 0
foreach chain $scan_wire_chains {
  foreach kind {scan_out scan_in} {
    set port_name "$kind\[$chain\]"
    lassign [scan_wire_trace $port_name] pin buffers
    if { [llength $buffers] > 0 } {
      remove_buffers [get_cells $buffers]
    }
    set port [$scan_wire_block findBTerm $port_name]
    set net [$port getNet]
    if { [$pin getNet] ne $net } {
      error "top_scan_wires: $port_name still has buffers"
    }

    # One buffer in the gap at the pin, then one in each channel above it
    # and in the margin under the north edge, at the pin's x.
    lassign [scan_wire_centre [$pin getBBox]] pin_x pin_y
    set sites {}
    foreach gap [scan_wire_gaps $pin_x [expr { $pin_y - 1.0 }]] {
      lassign $gap low high
      if { $high < $pin_y - 1.0 } {
        continue
      }
      if { $low < -1e8 } {
        set low [expr { $high - 5.0 }]
      }
      lappend sites [list $pin_x [expr { ($low + $high) / 2.0 }]]
    }

    # Buffers go in after the driver, so the one nearest the load comes
    # first: for an output port that is the top one, for an input the one
    # at the pin.
    if { $kind eq "scan_out" } {
      set sites [lreverse $sites]
    }

    # The partitions' constraints count on at least 60 ps at FF from the
    # north edge to a chain input. A wire that crosses no partition (lane
    # 0's) gives about 35 ps, so delay cells at its pin add about 35 ps,
    # which take about 110 ps of its 150 to 180 ps of setup slack at SS.
    if { $kind eq "scan_in" && [llength $sites] <= 2 } {
      for {set delay 0} {$delay < $scan_wire_delays} {incr delay} {
        set name scan_wire_${chain}_${kind}_delay_$delay
        set buffer [insert_buffer -buffer_cell $scan_wire_delay_cell -net [get_nets [$net getName]] \
          -location [lindex $sites 0] -buffer_name $name -net_name $name]
        set net [$scan_wire_block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]]
        incr scan_wire_count
      }
    }
    set index 0
    foreach site $sites {
      set name scan_wire_${chain}_${kind}_$index
      set buffer [insert_buffer -buffer_cell $scan_wire_buffer -net [get_nets [$net getName]] \
        -location $site -buffer_name $name -net_name $name]
      set net [$scan_wire_block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]]
      incr index
      incr scan_wire_count
    }

    # Every net of the wire keeps to the upper layers.
    set wire_nets [get_nets -of_objects [get_ports $port_name]]
    foreach cell [get_cells scan_wire_${chain}_${kind}_*] {
      lappend wire_nets {*}[get_nets -of_objects [get_pins [get_full_name $cell]/*]]
    }
    set wire_nets [lsort -unique [lmap item $wire_nets { get_full_name $item }]]
    lappend scan_wire_nets {*}$wire_nets
    puts [format "top_scan_wires: %-12s %2d buffers removed, %d placed, pin at %.1f %.1f" \
      $port_name [llength $buffers] [llength $sites] $pin_x $pin_y]
  }
}

set_net_routing -layers $scan_wire_layers [get_nets $scan_wire_nets]
puts "top_scan_wires: $scan_wire_count buffers on [llength $scan_wire_nets] nets"

# Repair on estimated wires leads these wires round the partitions and
# buffers them in the strips, which zigzags them and cost one run 100 ps on
# a 440 um wire. The buffers and wires are held as built: routed on M7,
# each channel's buffer drives its 110 um in about 40 ps at SS.
set_dont_touch [get_cells scan_wire_*]
set_dont_touch [get_nets $scan_wire_nets]
