# ---------------------------------------------------------------------------
# post_cts.tcl : spare cells become don't-touch once clocked
# ---------------------------------------------------------------------------

# The tree builder has to reach the spare flops first (ODB-0370 on a
# don't-touch sink), so the spares stay free until here. Their tie nets are
# held too, so that repair leaves them unbuffered.
set spare_cells [get_cells -quiet spare_*]
set spare_nets  [get_nets -quiet spare_*_tie]
if { [llength $spare_cells] == 0 } {
  error "post_cts: no spare cells"
}
set_dont_touch $spare_cells
set_dont_touch $spare_nets
puts "post_cts: [llength $spare_cells] spare cells and [llength $spare_nets] tie nets don't-touch"
