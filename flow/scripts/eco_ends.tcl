# ---------------------------------------------------------------------------
# eco_ends.tcl : short ends of one corner, timed as sign-off times them
# ---------------------------------------------------------------------------

# One corner in a session of OpenROAD's own, on OpenROAD's extraction and
# the functional constraints, as sign-off reads them. The route ECO takes
# its last delay cells from these lists (top_route_eco.tcl).
foreach library $::env(ENDS_LIBS) {
  read_liberty $library
}
foreach lef $::env(ENDS_LEFS) {
  read_lef $lef
}
read_def $::env(ENDS_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ENDS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ENDS_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ENDS_OUT) w]
foreach path [find_timing_paths -path_delay $::env(ENDS_CHECK) -slack_max $::env(ENDS_SLACK) \
                -group_path_count 5000 -endpoint_path_count 1] {
  puts $out [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts [format "eco_ends: %s worst %.2f ps" $::env(ENDS_CHECK) [worst_slack -$::env(ENDS_CHECK)]]
