# ---------------------------------------------------------------------------
# top_global_route.tcl : layers of the scan port wires
# ---------------------------------------------------------------------------

# The chain ports' wires cross the partitions, which leave only M7 free;
# top_scan_wires.tcl built them for M6 and M7, and the router keeps them
# there. The layer choice lives in the session, so it is given again here.
set scan_wire_nets {}
foreach cell [get_cells -quiet scan_wire_*] {
  foreach pin [get_pins -of_objects $cell] {
    lappend scan_wire_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set scan_wire_nets [lsort -unique $scan_wire_nets]
if { [llength [get_cells -quiet scan_wire_*]] == 0 } {
  error "top_global_route: no scan wire buffers"
}
set_net_routing -layers M6-M7 [get_nets $scan_wire_nets]
puts "top_global_route: [llength $scan_wire_nets] scan wire nets on M6 and M7"
