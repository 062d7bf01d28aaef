# ---------------------------------------------------------------------------
# hand_off_views.tcl : one corner's timing model, and the abstract
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The constraints carry no driving cell, which the model would count into
# every arc through the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

puts [format "hand_off_views: %s setup %.1f ps, hold %.1f ps" $::env(VIEW_CORNER) \
  [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name $::env(VIEW_LEVEL)_$::env(VIEW_CORNER) \
  -cell_name $::env(VIEW_LEVEL) $::env(VIEW_LIB)

if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
