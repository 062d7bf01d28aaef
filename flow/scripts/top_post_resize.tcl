# ---------------------------------------------------------------------------
# top_post_resize.tcl : setup repair of the top before legalization
# ---------------------------------------------------------------------------

# The top's paths cross partitions over 100 to 450 um. Repair of slew and
# length alone strings weak buffers along them, so they are repaired for
# setup here, at the placement's wire estimate.
#
# The input buffers just put at the ports are held first: this repair once
# took those of request ports, which sign-off wants at every port that
# switches. Repair keeps its buffer removal everywhere else (without it the
# routed top missed setup by 92 ps).
# Port buffering leaves out some request inputs (req3_data[48] drove three
# AO gates directly), so every data input that still meets logic gets its
# buffer here. Clock and scan inputs are left as they are.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if { $name in $clock_ports || [string match scan_* $name] } {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]] } {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $port]] \
    -buffer_name port_input -net_name port_input_net
  puts "top_post_resize: input buffer added at $name"
}

set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [string match BUF* [get_property $cell ref_name]] } {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
puts "top_post_resize: [llength $port_buffers] input buffers held"

estimate_parasitics -placement
repair_timing -setup
report_worst_slack -max
